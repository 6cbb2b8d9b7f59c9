# Tool commands

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis: output folder, platform copy, constraints, sources
synth_run = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) > $(1)/synth.log 2>&1

# Layout stage: script, log
PLACE_HOOK := tools/hooks/place.tcl
CTS_HOOK := tools/hooks/cts.tcl
ROUTE_HOOK := tools/hooks/route.tcl
ECO_HOOK := tools/hooks/eco.tcl
pnr_run = $(PNR_TOOL) -exit $(1) > $(2) 2>&1

# Equivalence of the synthesized netlist with the RTL: work folder, netlist, hints, slow cell library, macro views, sources
define equiv_run
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top shamal_pcc --lib $(4) $(foreach view,$(5),--lib $(view)) -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(6) > $(1)/ref.log 2>&1
	cp $(2) $(1)/in/net.v
	cp -r $(3) $(1)/in/hints
	cp $(4) $(1)/in/cells.lib
	cp $(word 1,$(5)) $(1)/in/sram_256x32.lib
	cp $(word 2,$(5)) $(1)/in/sram_512x32.lib
	cp tools/equiv.yaml.in $(1)/job.yaml
	cd $$(realpath $(1)); status=0; $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; tail -5 run.log; exit $$status
endef

# Equivalence of the routed netlist with the synthesized one, without the scan outputs: work folder, routed netlist,
# synthesized netlist, slow cell library, macro views
define equiv_routed_run
	rm -rf $(1) && mkdir -p $(1)/in
	python3 tools/equiv_drop_ports.py $(3) $(1)/in/synth.v --top shamal_pcc --port scan_out
	python3 tools/equiv_drop_ports.py $(2) $(1)/in/net.v --top shamal_pcc --port scan_out
	cp $(4) $(1)/in/cells.lib
	cp $(word 1,$(5)) $(1)/in/sram_256x32.lib
	cp $(word 2,$(5)) $(1)/in/sram_512x32.lib
	cp tools/equiv_routed.yaml.in $(1)/job.yaml
	cd $$(realpath $(1)); status=0; $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; tail -5 run.log; exit $$status
endef

# Simulator command of the reset X check
RESET_SIM := tools/hooks/reset_xcheck.sh
