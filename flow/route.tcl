# Routing

set flow_corners {slow fast}
source flow/setup.tcl
source $platform/rules/padding.tcl
source $platform/rules/clock_layers.tcl
set block [ord::get_db_block]
set_placement_padding -masters $npc_padded_masters -left 1 -right 1
source $::env(FLOW_ROUTE_HOOK)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Clock branches on met3 and met4
# Nets of the tree that feed further clock cells keep to met3 and met4 even where they are short, since
# global routing leaves a net inside one gcell to the detailed router's choice of layers.
source flow/clock_nets.tcl
set branches [clock_branch_nets $block {core_clk axil_clk}]
keep_net_layers [lmap net $branches {$net getName}] met3-met4
puts "route: [llength $branches] clock branch nets kept to met3 and met4"

# Global route
# Leave room on the lower layers for pin access and on met4 beside the reserved tracks.
foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
global_route -congestion_iterations 100 -congestion_report_file $results/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
set report $results/5_1_first
source flow/report.tcl

# Repair on the global routes
# Wires that go round crowded places are longer than placement foresaw, so drivers are sized and long
# nets buffered again, and hold is repaired on the routes' parasitics before the design is routed afresh.
repair_design_with_test_ports
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_iterations 100 -congestion_report_file $results/5_1_congestion.rpt -verbose
write_guides $results/5_1_route.guide
estimate_parasitics -global_routing
set report $results/5_1_global
source flow/report.tcl

# Antenna repair on the global routes
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
detailed_placement
check_placement -verbose
write_db $results/5_1_global.odb

# Detailed route
detailed_route -output_drc $results/5_2_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 \
  -droute_time_limit $route_time_limit
detailed_route -check_only -output_drc $results/5_2_route_check.rpt
set violations 0
if {[file exists $results/5_2_route_check.rpt]} {
  set report_file [open $results/5_2_route_check.rpt]
  set violations [regexp -all {violation type:} [read $report_file]]
  close $report_file
}
puts "route: $violations router violations"
check_antennas -report_file $results/5_2_antenna.rpt
write_db $results/5_2_route.odb
write_def $results/5_2_route.def
puts "route: done"
