# Repair on the routed database

set flow_corners {slow fast}
source flow/setup.tcl
source flow/extraction.tcl
source $platform/rules/padding.tcl
source $platform/rules/clock_layers.tcl
set block [ord::get_db_block]
source $::env(FLOW_ECO_HOOK)
source $::env(FLOW_ROUTE_HOOK)
source flow/clock_nets.tcl
source flow/clock_stubs.tcl
source flow/clock_balance.tcl
set_placement_padding -masters $npc_padded_masters -left 1 -right 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Report the routed design on corner parasitics
extract_corners $results/5_3_before {slow fast}
report_extracted "eco: before"
report_check_types -max_slew -max_capacitance -max_fanout > $results/5_3_before.worst.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/5_3_before.electrical.txt

# Clock trees balanced on the routed layout
# The trunk balancing padded branches on the clock tree stage's estimate; on the routed wires some end
# late or early, so pads are taken out or put in until the sign-off extraction's arrivals fit.
balance_routed_clocks {core_clk axil_clk} $clock_balance_rounds $clock_balance_upper $clock_balance_span \
  $clock_balance_pad_delay $clock_balance_removal_share $results/5_3_balance

# Clock branch pins reached on met3
# Rule 1 allows met1 and met2 on a clock branch net only within 1 um of its pins.
set branches [clock_branch_nets $block {core_clk axil_clk}]
clear_clock_stubs $block $branches $clock_pin_reach $clock_stub_rounds $clock_stub_shifts
repair_routed_antennas 3

# Repair on extracted wires
# The repair extracts with the slow corner's rules, routes its changes and extracts again, in rounds until
# timing and limits hold or the rounds are spent. The limit margin covers the difference that remains
# between the flow's extraction and sign-off's.
# The scan enable's net is freed from its case analysis for the repair, so that its slew is repaired too
# (run 37: two pins at 1.835 and 1.762 ns at ss; trial c7 with this repair left one, an antenna buffer at 1.771 ns).
unset_case_analysis [get_ports scan_en]
repair_on_extraction $routed_repair_rounds $hold_margin $routed_setup_margin $routed_limit_margin \
  [dict get $extraction_rules slow] $route_time_limit
set_case_analysis 0 [get_ports scan_en]
detailed_route -check_only -output_drc $results/5_3_route_check.rpt
set violations 0
if {[file exists $results/5_3_route_check.rpt]} {
  set report_file [open $results/5_3_route_check.rpt]
  set violations [regexp -all {violation type:} [read $report_file]]
  close $report_file
}
puts "eco: $violations router violations after repair"

# Clock pins again after the repair's routing
clear_clock_stubs $block $branches $clock_pin_reach 1 $clock_stub_shifts
repair_routed_antennas 3

# Report again and save
extract_corners $results/5_3_after {slow fast}
report_extracted "eco: after"
report_check_types -max_slew -max_capacitance -max_fanout > $results/5_3_after.worst.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/5_3_after.electrical.txt
write_db $results/5_3_eco.odb
puts "eco: done"
