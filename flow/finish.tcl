# Fill and final database

set flow_corners {slow fast}
source flow/setup.tcl
source $platform/rules/padding.tcl
source $platform/rules/clock_layers.tcl
set block [ord::get_db_block]
source $::env(FLOW_FINISH_HOOK)
set_placement_padding -masters $npc_padded_masters -left 1 -right 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Repair on extracted wires
# The tree's routed wires move the clock arrivals against the estimates, mostly on hold, so timing is
# repaired on extracted parasitics and the changes are routed before fill. The margins cover the sign-off
# extraction, which reads wires at the slow corner heavier than the flow's nominal rules.
repair_on_extraction $routed_repair_rounds $hold_margin $routed_setup_margin $routed_limit_margin \
  $platform/rcx_patterns.rules $route_time_limit
detailed_route -check_only -output_drc $results/6_route_check.rpt
set violations 0
if {[file exists $results/6_route_check.rpt]} {
  set report_file [open $results/6_route_check.rpt]
  set violations [regexp -all {violation type:} [read $report_file]]
  close $report_file
}
puts "finish: $violations router violations after repair"

# Fill
# Padding sites and every other gap take plain fill cells, which carry no metal above the rails and so
# keep their distance from the routed wires.
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
set report $results/6_final
source flow/report.tcl
puts "finish: done"
