# Clock tree

set flow_corners {slow fast}
source flow/setup.tcl
source $platform/rules/padding.tcl
source $platform/rules/clock_layers.tcl
set block [ord::get_db_block]
set_placement_padding -masters $npc_padded_masters -left 1 -right 1
source $::env(FLOW_CTS_HOOK)

# Trees for core_clk and axil_clk
# core_clk runs from its port through an H-tree of inverters to a tap in each region. Both trees are
# padded to the later of the two, since every path between the two clocks is timed. The SRAM clock pins
# stay on the register tree of their clock.
tree_begin
source flow/clock_trunk.tcl
tree_end

# Mean register clock arrival of a clock at the slow corner
proc mean_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "NA"} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# Delay the AXI4-Lite tree to the core tree
# The tree builder balances each clock on its own, and the small axil_clk tree comes out far earlier than
# the core_clk tree. Buffers at the axil_clk port bring its mean arrival to the core clock's, since
# every path between the two clocks is timed.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set core_mean [mean_latency core_clk]
set port_box [[lindex [[$block findBTerm axil_clk] getBPins] 0] getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set delay_count 0
while {$delay_count < $clock_balance_limit} {
  set gap [expr {$core_mean - [mean_latency axil_clk]}]
  if {$gap < $clock_balance_step / 2} break
  set port_net [get_nets -of_objects [get_ports axil_clk]]
  insert_buffer -net $port_net -buffer_cell $clock_balance_cell -buffer_name axil_clk_delay \
    -net_name axil_clk_delay -location [list $port_x [expr {20.0 + 3.0 * $delay_count}]]
  incr delay_count
  estimate_parasitics -placement
}
puts [format "cts: %d delay buffers on axil_clk, mean arrival %.3f ns against %.3f ns of core_clk" $delay_count \
  [mean_latency axil_clk] $core_mean]

# Constraints behind the tree
# The port budgets count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew > $results/4_cts_skew_before.txt

# Repair behind the tree
repair_design_with_test_ports
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $results/4_cts.odb
write_def $results/4_cts.def

# Reports
set report $results/4_cts
source flow/report.tcl
puts "cts: done"
