# ECO 1 build

# Release 1.0's layout stays in build/shamal_pcc and is only read. The patched RTL, its synthesis and the
# ECO layout go to build/eco1.
ECO := build/eco1
ECO1_CONFIG := signoff/shamal_pcc_eco1.toml
ECO_RELEASE := build/shamal_pcc
ECO_PLATFORM := build/flow/platform
ECO_STAMPS := $(ECO)/stamps
ECO_SDC := constraints/shamal_pcc.sdc
ECO_RTL = $(shell python3 flow/scripts/design_files.py --design eco/design.json)
ECO_SOURCES := $(shell find rtl tb -type f | sort)
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/wire_rc.tcl flow/eco1_settings.tcl
ECO_SLOW_LIB := $(ECO_PLATFORM)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_MACRO_LIBS := $(ECO_PLATFORM)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  $(ECO_PLATFORM)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
ECO_LEFS := $(ECO_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(ECO_PLATFORM)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
  $(ECO_PLATFORM)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
ECO_CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
ECO_STAMP = python3 flow/scripts/stamp.py
ECO_ENV = FLOW_PLATFORM=$(ECO_PLATFORM) FLOW_RESULTS=$(ECO) FLOW_SDC=$(ECO_SDC) FLOW_PLACE_HOOK=$(PLACE_HOOK) \
  FLOW_CTS_HOOK=$(CTS_HOOK) FLOW_ROUTE_HOOK=$(ROUTE_HOOK) FLOW_ECO_HOOK=$(ECO_HOOK)

.PHONY: eco-rtl eco-synth eco-layout eco-gds eco-equiv eco-equiv-synth eco-equiv-routed

# Content stamps
$(ECO_STAMPS)/rtl: FORCE
	@$(ECO_STAMP) $@ $(ECO_SOURCES) $(ECO_PATCHES)

$(ECO_STAMPS)/synth: $(ECO)/patched $(ECO_PLATFORM)/rules.json FORCE
	@$(ECO_STAMP) $@ $(ECO_RTL) eco/design.json tools/synth.tcl $(wildcard constraints/*.sdc) $(ECO_PLATFORM)/rules.json

$(ECO_STAMPS)/cones: $(ECO)/synth/synth.v $(ECO_RELEASE)/6_final.def FORCE
	@$(ECO_STAMP) $@ $(ECO)/synth/synth.v $(ECO_RELEASE)/6_final.v flow/scripts/eco_cones.py flow/eco1_settings.tcl $(ECO_LEFS)

$(ECO_STAMPS)/patch: $(ECO)/eco_patch.tcl FORCE
	@$(ECO_STAMP) $@ $(ECO)/eco_patch.tcl $(ECO_RELEASE)/6_final.odb $(ECO_SCRIPTS) flow/eco1.tcl

$(ECO_STAMPS)/place: $(ECO)/eco_1_patch.odb FORCE
	@$(ECO_STAMP) $@ $(ECO)/eco_1_patch.odb $(ECO_SCRIPTS) flow/eco1_place.tcl flow/eco1_scan.tcl $(ECO_SDC) $(CTS_HOOK)

$(ECO_STAMPS)/route: $(ECO)/eco_2_place.odb FORCE
	@$(ECO_STAMP) $@ $(ECO)/eco_2_place.odb $(ECO_SCRIPTS) flow/eco1_route.tcl flow/clock_nets.tcl flow/clock_stubs.tcl \
	  flow/extraction.tcl $(ECO_SDC) $(PLACE_HOOK) $(ROUTE_HOOK) $(ECO_HOOK)

$(ECO_STAMPS)/finish: $(ECO)/eco_3_route.odb FORCE
	@$(ECO_STAMP) $@ $(ECO)/eco_3_route.odb flow/settings.tcl flow/setup.tcl flow/wire_rc.tcl flow/finish.tcl \
	  flow/extraction.tcl flow/report.tcl $(ECO_SDC)

$(ECO_STAMPS)/gds: $(ECO)/6_final.def FORCE
	@$(ECO_STAMP) $@ $(ECO)/6_final.def flow/scripts/merge_gds.py $(ECO_CELL_GDS)

$(ECO_STAMPS)/equiv: $(ECO)/synth/synth.v FORCE
	@$(ECO_STAMP) $@ $(ECO)/synth/synth.v $(ECO_RTL) tools/equiv.yaml.in

$(ECO_STAMPS)/equiv-routed: $(ECO)/6_final.def FORCE
	@$(ECO_STAMP) $@ $(ECO)/6_final.v $(ECO)/synth/synth.v tools/equiv_routed.yaml.in tools/equiv_drop_ports.py

# Patched copy of the RTL and the bench
eco-rtl: $(ECO)/patched
$(ECO)/patched: $(ECO_STAMPS)/rtl
	rm -rf $(ECO)/rtl $(ECO)/tb && mkdir -p $(ECO)
	cp -r rtl tb $(ECO)/
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO) -p1 --forward --batch < $(patch) &&) true
	touch $@

# Synthesis of the patched RTL, as release 1.0's
eco-synth: $(ECO)/synth/synth.v
$(ECO)/synth/synth.v: $(ECO_STAMPS)/synth
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth
	$(call synth_run,$(ECO)/synth,$(ECO_PLATFORM),$(ECO_SDC),$(ECO_RTL))
	grep -E "FLOW-040|Error" $(ECO)/synth/synth.log || true

# Fan-in cones of the new and changed registers, as a patch of the release database
$(ECO)/eco_patch.tcl: $(ECO_STAMPS)/cones
	python3 flow/scripts/eco_cones.py --netlist $(ECO)/synth/synth.v --database $(ECO_RELEASE)/6_final.v \
	  $(foreach lef,$(ECO_LEFS),--lef $(lef)) --settings flow/eco1_settings.tcl --out $@.part
	mv $@.part $@

# Patch, placement and scan, routing and repair, fill and final reports
# Each step saves its database, so that a step can be run again from the last.
$(ECO)/eco_1_patch.odb: $(ECO_STAMPS)/patch
	$(ECO_ENV) FLOW_DB=$(ECO_RELEASE)/6_final.odb FLOW_ECO_PATCH=$(ECO)/eco_patch.tcl \
	  $(call pnr_run,flow/eco1.tcl,$(ECO)/eco_1_patch.log)
	tail -3 $(ECO)/eco_1_patch.log

$(ECO)/eco_2_place.odb: $(ECO_STAMPS)/place
	$(ECO_ENV) FLOW_DB=$(ECO)/eco_1_patch.odb $(call pnr_run,flow/eco1_place.tcl,$(ECO)/eco_2_place.log)
	tail -3 $(ECO)/eco_2_place.log

$(ECO)/eco_3_route.odb: $(ECO_STAMPS)/route
	$(ECO_ENV) FLOW_DB=$(ECO)/eco_2_place.odb $(call pnr_run,flow/eco1_route.tcl,$(ECO)/eco_3_route.log)
	tail -3 $(ECO)/eco_3_route.log

$(ECO)/6_final.def: $(ECO_STAMPS)/finish
	$(ECO_ENV) FLOW_DB=$(ECO)/eco_3_route.odb $(call pnr_run,flow/finish.tcl,$(ECO)/6_final.log)
	tail -3 $(ECO)/6_final.log

eco-layout: $(ECO)/6_final.def

# GDS merged from the kit's cell and SRAM layouts
eco-gds: $(ECO)/6_final.gds
$(ECO)/6_final.gds: $(ECO_STAMPS)/gds
	klayout -zz -rd def_file=$(ECO)/6_final.def -rd out=$@.part -rd platform_dir=$(ECO_PLATFORM) -rd top=shamal_pcc \
	  -rd cell_files="$(ECO_CELL_GDS)" -r flow/scripts/merge_gds.py > $(ECO)/6_gds.log 2>&1 || (tail -5 $(ECO)/6_gds.log; exit 1)
	mv $@.part $@
	tail -2 $(ECO)/6_gds.log

# Equivalence of the ECO's synthesis with the patched RTL, and of the ECO layout's netlist with that synthesis
# Both run, and the target fails if either fails or ends without an answer.
eco-equiv:
	status=0; $(MAKE) --no-print-directory eco-equiv-synth || status=1; \
	$(MAKE) --no-print-directory eco-equiv-routed || status=1; \
	exit $$status

eco-equiv-synth: $(ECO)/equiv/passed
$(ECO)/equiv/passed: $(ECO_STAMPS)/equiv
	$(call equiv_run,$(ECO)/equiv,$(ECO)/synth/synth.v,$(ECO)/synth/hints,$(ECO_SLOW_LIB),$(ECO_MACRO_LIBS),$(ECO_RTL))
	touch $@

eco-equiv-routed: $(ECO)/equiv_routed/passed
$(ECO)/equiv_routed/passed: $(ECO_STAMPS)/equiv-routed
	$(call equiv_routed_run,$(ECO)/equiv_routed,$(ECO)/6_final.v,$(ECO)/synth/synth.v,$(ECO_SLOW_LIB),$(ECO_MACRO_LIBS))
	touch $@
