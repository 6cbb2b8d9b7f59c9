# Fill and final database

set flow_corners {slow fast}
source flow/setup.tcl
source flow/extraction.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Fill
# Padding sites and every other gap take plain fill cells, which carry no metal above the rails and so
# keep their distance from the routed wires.
filler_placement $fill_masters
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $results/6_route_check.rpt
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# Timing on extracted wires
# The slow corner's SPEF keeps the plain name, which the views and the equivalence check read.
extract_corners $results/6_final {slow fast typical}
file rename -force $results/6_final.slow.spef $results/6_final.spef
report_extracted "finish"
set report $results/6_final
source flow/report.tcl
puts "finish: done"
