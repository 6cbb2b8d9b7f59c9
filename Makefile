# Shamal-PCC build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all

FLOW := build/flow
STAGES := build/shamal_pcc
PLATFORM := $(FLOW)/platform
STAMPS := $(FLOW)/stamps
RTL := $(shell python3 flow/scripts/design_files.py)
SDC := constraints/shamal_pcc.sdc
SDC_ALL := $(wildcard constraints/*.sdc)
SLOW_LIB := $(PLATFORM)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MACRO_LIBS := $(PLATFORM)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  $(PLATFORM)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
FLOW_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/wire_rc.tcl
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
SIGNOFF_OUT := build/signoff/full
STAMP = python3 flow/scripts/stamp.py
LAYOUT_ENV = FLOW_PLATFORM=$(PLATFORM) FLOW_RESULTS=$(STAGES) FLOW_SDC=$(SDC) FLOW_PLACE_HOOK=$(PLACE_HOOK) \
  FLOW_CTS_HOOK=$(CTS_HOOK) FLOW_ROUTE_HOOK=$(ROUTE_HOOK) FLOW_ECO_HOOK=$(ECO_HOOK)

.PHONY: all platform synth equiv equiv-routed floorplan place cts route eco finish gds views image early check-floorplan check-place \
  signoff check-rules check-clocks check-utilization check-scan check-reset check-spares image-spares power-monitor \
  mutant-proofs clean FORCE

all: gds equiv equiv-routed check-floorplan check-place early

# Content stamps
$(STAMPS)/platform: FORCE
	@$(STAMP) $@ flow/scripts/make_platform.py

$(STAMPS)/synth: $(PLATFORM)/rules.json FORCE
	@$(STAMP) $@ $(RTL) design.json tools/synth.tcl $(SDC_ALL) $(PLATFORM)/rules.json

$(STAMPS)/equiv: $(STAGES)/synth/synth.v FORCE
	@$(STAMP) $@ $(STAGES)/synth/synth.v $(RTL) tools/equiv.yaml.in

$(STAMPS)/equiv-routed: $(STAGES)/6_final.def FORCE
	@$(STAMP) $@ $(STAGES)/6_final.v $(STAGES)/synth/synth.v tools/equiv_routed.yaml.in tools/equiv_drop_ports.py

$(STAMPS)/floorplan: $(STAGES)/synth/synth.v FORCE
	@$(STAMP) $@ $(STAGES)/synth/synth.v $(PLATFORM)/rules.json $(FLOW_SCRIPTS) flow/floorplan.tcl flow/pins_release_1_1.tcl flow/scan_swap.tcl flow/pdn.tcl flow/macro_power.tcl $(SDC_ALL)

$(STAMPS)/place: $(STAGES)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(STAGES)/2_floorplan.odb $(FLOW_SCRIPTS) flow/place.tcl flow/reset_trees.tcl flow/reset_slew.tcl \
	  flow/spares.tcl flow/scan_stitch.tcl flow/density.tcl flow/reset_report.tcl $(PLACE_HOOK)

$(STAMPS)/cts: $(STAGES)/3_place.odb FORCE
	@$(STAMP) $@ $(STAGES)/3_place.odb $(FLOW_SCRIPTS) flow/cts.tcl flow/clock_trunk.tcl flow/report.tcl flow/reset_report.tcl $(SDC_ALL) $(CTS_HOOK)

$(STAMPS)/route: $(STAGES)/4_cts.odb FORCE
	@$(STAMP) $@ $(STAGES)/4_cts.odb $(FLOW_SCRIPTS) flow/route.tcl flow/clock_nets.tcl flow/report.tcl flow/reset_report.tcl $(SDC_ALL) $(ROUTE_HOOK)

$(STAMPS)/eco: $(STAGES)/5_2_route.odb FORCE
	@$(STAMP) $@ $(STAGES)/5_2_route.odb $(FLOW_SCRIPTS) flow/eco.tcl flow/extraction.tcl flow/clock_nets.tcl flow/clock_stubs.tcl \
	  flow/clock_balance.tcl flow/clock_tree_dump.tcl flow/clock_measure.tcl flow/scripts/clock_balance.py $(SDC_ALL) $(ECO_HOOK) $(ROUTE_HOOK)

$(STAMPS)/finish: $(STAGES)/5_3_eco.odb FORCE
	@$(STAMP) $@ $(STAGES)/5_3_eco.odb $(FLOW_SCRIPTS) flow/finish.tcl flow/extraction.tcl flow/report.tcl flow/reset_report.tcl $(SDC_ALL)

$(STAMPS)/gds: $(STAGES)/6_final.def FORCE
	@$(STAMP) $@ $(STAGES)/6_final.def flow/scripts/merge_gds.py $(CELL_GDS)

# Platform copy with the manufacturability rules
platform: $(PLATFORM)/rules.json
$(PLATFORM)/rules.json: $(STAMPS)/platform
	python3 flow/scripts/make_platform.py --out $(PLATFORM)

# Synthesis
synth: $(STAGES)/synth/synth.v
$(STAGES)/synth/synth.v: $(STAMPS)/synth
	rm -rf $(STAGES)/synth && mkdir -p $(STAGES)/synth
	$(call synth_run,$(STAGES)/synth,$(PLATFORM),$(SDC),$(RTL))
	grep -E "FLOW-040|Error" $(STAGES)/synth/synth.log || true

# Equivalence check of the synthesized netlist
equiv: $(FLOW)/equiv/passed
$(FLOW)/equiv/passed: $(STAMPS)/equiv
	$(call equiv_run,$(FLOW)/equiv,$(STAGES)/synth/synth.v,$(STAGES)/synth/hints,$(SLOW_LIB),$(MACRO_LIBS),$(RTL))
	touch $@

# Equivalence check of the routed netlist, through the synthesized one
equiv-routed: $(FLOW)/equiv_routed/passed
$(FLOW)/equiv_routed/passed: $(STAMPS)/equiv-routed $(FLOW)/equiv/passed
	$(call equiv_routed_run,$(FLOW)/equiv_routed,$(STAGES)/6_final.v,$(STAGES)/synth/synth.v,$(SLOW_LIB),$(MACRO_LIBS))
	touch $@

# Floorplan, scan flops and power grid
floorplan: $(STAGES)/2_floorplan.odb
$(STAGES)/2_floorplan.odb: $(STAMPS)/floorplan
	$(LAYOUT_ENV) FLOW_NETLIST=$(STAGES)/synth/synth.v $(call pnr_run,flow/floorplan.tcl,$(STAGES)/2_floorplan.log)
	tail -3 $(STAGES)/2_floorplan.log

# Global placement, scan chains and legal placement
place: $(STAGES)/3_place.odb
$(STAGES)/3_place.odb: $(STAMPS)/place
	$(LAYOUT_ENV) FLOW_DB=$(STAGES)/2_floorplan.odb $(call pnr_run,flow/place.tcl,$(STAGES)/3_place.log)
	tail -3 $(STAGES)/3_place.log

# Clock trees and repair behind them
cts: $(STAGES)/4_cts.odb
$(STAGES)/4_cts.odb: $(STAMPS)/cts
	$(LAYOUT_ENV) FLOW_DB=$(STAGES)/3_place.odb $(call pnr_run,flow/cts.tcl,$(STAGES)/4_cts.log)
	tail -3 $(STAGES)/4_cts.log

# Global route, antenna repair and detailed route
route: $(STAGES)/5_2_route.odb
$(STAGES)/5_2_route.odb: $(STAMPS)/route
	$(LAYOUT_ENV) FLOW_DB=$(STAGES)/4_cts.odb $(call pnr_run,flow/route.tcl,$(STAGES)/5_route.log)
	tail -3 $(STAGES)/5_route.log

# Repair on the routed database with the kit's extraction rules, and routing of the changes
eco: $(STAGES)/5_3_eco.odb
$(STAGES)/5_3_eco.odb: $(STAMPS)/eco
	$(LAYOUT_ENV) FLOW_DB=$(STAGES)/5_2_route.odb $(call pnr_run,flow/eco.tcl,$(STAGES)/5_3_eco.log)
	tail -3 $(STAGES)/5_3_eco.log

# Fill, final database and timing on extracted wires
finish: $(STAGES)/6_final.def
$(STAGES)/6_final.def: $(STAMPS)/finish
	$(LAYOUT_ENV) FLOW_DB=$(STAGES)/5_3_eco.odb $(call pnr_run,flow/finish.tcl,$(STAGES)/6_final.log)
	tail -3 $(STAGES)/6_final.log

# GDS merged from the kit's cell and SRAM layouts
gds: $(STAGES)/6_final.gds
$(STAGES)/6_final.gds: $(STAMPS)/gds
	klayout -zz -rd def_file=$(STAGES)/6_final.def -rd out=$@.part -rd platform_dir=$(PLATFORM) -rd top=shamal_pcc \
	  -rd cell_files="$(CELL_GDS)" -r flow/scripts/merge_gds.py > $(STAGES)/6_gds.log 2>&1 || (tail -5 $(STAGES)/6_gds.log; exit 1)
	mv $@.part $@
	tail -2 $(STAGES)/6_gds.log

# Hand-off views from the routed and filled layout
# The timing views read the sign-off run's extraction, so make signoff comes first, and flow/views.tcl stops
# where that run judged another 6_final.def.
views: $(STAGES)/views/shamal_pcc.lef
$(STAGES)/views/shamal_pcc.lef: $(STAGES)/6_final.def $(STAGES)/6_final.gds $(SIGNOFF_OUT)/report.json flow/views.tcl \
  flow/scripts/views_lef.py flow/scripts/views_lib.py flow/settings.tcl $(SDC_ALL) $(PLATFORM)/rules.json
	FLOW_PLATFORM=$(PLATFORM) FLOW_RESULTS=$(STAGES) FLOW_SIGNOFF=$(SIGNOFF_OUT) FLOW_VIEWS=$(STAGES)/views \
	  openroad -exit -no_init flow/views.tcl

# Views read back against the layout and the sign-off run
.PHONY: check-views
check-views: $(STAGES)/views/shamal_pcc.lef
	openroad -python -exit flow/scripts/check_views.py --views $(STAGES)/views --def $(STAGES)/6_final.def \
	  --gds $(STAGES)/6_final.gds --signoff $(SIGNOFF_OUT) --platform $(PLATFORM)

# Views compared with release 1.1's, which are committed as released
.PHONY: compare-views-1.1
compare-views-1.1: $(STAGES)/views/shamal_pcc.lef
	python3 flow/scripts/compare_views.py views/release_1_1 $(STAGES)/views --report build/checks/compare_views_1_1.txt

# Layout picture
image: runs/layout.png
runs/layout.png: $(STAGES)/6_final.def flow/scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(PLATFORM) FLOW_DEF=$(STAGES)/6_final.def FLOW_IMAGE=$(FLOW)/layout.png \
	  openroad -exit -no_init flow/scripts/layout_image.tcl > $(FLOW)/layout_image.log 2>&1
	python3 flow/scripts/copy_image.py $(FLOW)/layout.png $@

# Picture of the SRAMs and the spare cells alone
# SPARES_DEF=build/shamal_pcc/4_cts.def draws an earlier stage.
SPARES_DEF ?= $(STAGES)/6_final.def
image-spares: runs/layout_spares.png
runs/layout_spares.png: $(SPARES_DEF) flow/scripts/spare_image.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(PLATFORM) FLOW_DEF=$(SPARES_DEF) FLOW_IMAGE=$(FLOW)/layout_spares.png \
	  openroad -exit -no_init flow/scripts/spare_image.tcl > $(FLOW)/spare_image.log 2>&1
	python3 flow/scripts/copy_image.py $(FLOW)/layout_spares.png $@

# Sign-off
# Sign-off run, then the project's own checks; every one runs, and any failure fails the target.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=
signoff: $(STAGES)/6_final.gds
	status=0; signoff run signoff/shamal_pcc.toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k check-rules check-clocks check-utilization check-scan check-reset check-spares \
	  power-monitor mutant-proofs || status=1; \
	exit $$status

check-rules: $(STAGES)/6_final.def
	openroad -python -exit checks/rule_report.py $(STAGES)/6_final.def --platform $(PLATFORM)

# Clock figures on the sign-off run's extraction, one SPEF for each corner
check-clocks: $(STAGES)/6_final.def
	python3 checks/clock_report.py $(STAGES)/6_final.def --platform $(PLATFORM) \
	  $(foreach corner,ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80,--spef $(corner)=$(SIGNOFF_OUT)/parasitics/$(corner).spef)

check-utilization: $(STAGES)/6_final.def
	openroad -python -exit checks/utilization.py $(STAGES)/6_final.def --platform $(PLATFORM)

check-scan: $(STAGES)/6_final.def
	python3 checks/scan_shift.py $(STAGES)/6_final.def --chains $(STAGES)/scan_chains.txt --platform $(PLATFORM)

check-reset:
	SIM=$(RESET_SIM) python3 checks/reset_xcheck.py

check-spares: $(STAGES)/6_final.def
	openroad -python -exit checks/spare_cells.py $(STAGES)/6_final.def --platform $(PLATFORM)

# Power monitor runs and the depth run on the RTL, with the bad inputs that must fail
power-monitor:
	python3 tests/bench/run_power.py --build build/power_runs

# Checks
check-floorplan: $(STAGES)/2_floorplan.odb
	openroad -python -exit flow/scripts/check_tracks.py $(PLATFORM) $(STAGES)/2_floorplan.def

check-place: $(STAGES)/3_place.odb
	openroad -python -exit flow/scripts/check_layout.py $(PLATFORM) $(STAGES)/3_place.def $(STAGES)/scan_chains.txt

early: $(STAGES)/3_place.odb
	signoff run signoff/shamal_pcc.toml --early $(STAGES)/3_place.def --out build/signoff/shamal_pcc.early

# Proof runs of the mutants that no bench run can catch, against the frozen RTL
mutant-proofs:
	python3 tests/mutants/prove_mutant.py

clean:
	rm -rf $(FLOW) $(STAGES)

FORCE:

# Continuous integration
include ci.mk
