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
FLOW_SCRIPTS := flow/settings.tcl flow/setup.tcl
STAMP = python3 flow/scripts/stamp.py
LAYOUT_ENV = FLOW_PLATFORM=$(PLATFORM) FLOW_RESULTS=$(STAGES) FLOW_SDC=$(SDC) FLOW_PLACE_HOOK=$(PLACE_HOOK)

.PHONY: all platform synth equiv floorplan place early check-floorplan check-place clean FORCE

all: place equiv check-floorplan check-place early

# Content stamps
$(STAMPS)/platform: FORCE
	@$(STAMP) $@ flow/scripts/make_platform.py

$(STAMPS)/synth: $(PLATFORM)/rules.json FORCE
	@$(STAMP) $@ $(RTL) design.json tools/synth.tcl $(SDC_ALL) $(PLATFORM)/rules.json

$(STAMPS)/equiv: $(STAGES)/synth/synth.v FORCE
	@$(STAMP) $@ $(STAGES)/synth/synth.v tools/equiv.yaml.in

$(STAMPS)/floorplan: $(STAGES)/synth/synth.v FORCE
	@$(STAMP) $@ $(STAGES)/synth/synth.v $(PLATFORM)/rules.json $(FLOW_SCRIPTS) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/macro_power.tcl $(SDC_ALL)

$(STAMPS)/place: $(STAGES)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(STAGES)/2_floorplan.odb $(FLOW_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl flow/density.tcl $(PLACE_HOOK)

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

# Checks
check-floorplan: $(STAGES)/2_floorplan.odb
	openroad -python -exit flow/scripts/check_tracks.py $(PLATFORM) $(STAGES)/2_floorplan.def

check-place: $(STAGES)/3_place.odb
	openroad -python -exit flow/scripts/check_layout.py $(PLATFORM) $(STAGES)/3_place.def $(STAGES)/scan_chains.txt

early: $(STAGES)/3_place.odb
	signoff run signoff/shamal_pcc.toml --early $(STAGES)/3_place.def --out build/signoff/shamal_pcc.early

clean:
	rm -rf $(FLOW) $(STAGES)

FORCE:
