# ECO 1: routing and repair

set flow_corners {slow fast}
source flow/setup.tcl
source flow/extraction.tcl
source flow/eco1_settings.tcl
source $platform/rules/padding.tcl
source $platform/rules/clock_layers.tcl
set block [ord::get_db_block]
source $::env(FLOW_PLACE_HOOK)
source $::env(FLOW_ECO_HOOK)
source $::env(FLOW_ROUTE_HOOK)
source flow/clock_nets.tcl
source flow/clock_stubs.tcl
set_placement_padding -masters $npc_padded_masters -left 1 -right 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Release cells, LOCKED since the patch step
# They are kept from the repairs, which may buffer their nets but not size or remove them. The antenna
# and clock stub rounds cut pins from nets, which a kept cell refuses, so those come outside.
set release_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { lappend release_cells $inst }
}
proc keep_release_cells {keep} {
  global release_cells
  foreach inst $release_cells { $inst setDoNotTouch $keep }
}
puts "eco route: [llength $release_cells] release cells held in place"

# Clock branches on met3 and met4, as in the main flow
set branches [clock_branch_nets $block {core_clk axil_clk}]
keep_net_layers [lmap net $branches {$net getName}] met3-met4
puts "eco route: [llength $branches] clock branch nets kept to met3 and met4"

# Nets without wires
proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend nets $net }
  }
  return $nets
}
set changed_nets [dict create]
foreach net [unrouted_nets $block] { dict set changed_nets [$net getName] 1 }
puts "eco route: [dict size $changed_nets] nets changed by the patch, placement and scan steps"


# Nets of the clock trees, from the clock ports through buffers, inverters and gates
proc clock_network_nets {block ports} {
  set found [dict create]
  set queue {}
  foreach port $ports { lappend queue [[$block findBTerm $port] getNet] }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {__(clkbuf|clkinv|buf|inv|s?dlclkp)_} [[$inst getMaster] getName]]} continue
      if {[regexp {dlclkp} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return [dict values $found]
}

# Take the wires off every signal net but the clock trees'
# Routing only the changed nets did not end clean: their global routes left 5,239 tracks of overflow where
# the lanes' buses meet the canceller, and detailed routing still had 557 violations after 33 rounds and
# 20 minutes. The signal nets route again in a few minutes and cleanly, as in the main flow, while every
# cell stays in place. The clock trees keep their wires, and so their delays, but for the nets that the
# patch changed.
set clock_nets [dict create]
foreach net [clock_network_nets $block {core_clk axil_clk}] { dict set clock_nets [$net getName] 1 }
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $clock_nets [$net getName]]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "eco route: wires of $unwired more nets removed, [dict size $clock_nets] clock nets kept"

# Global route
foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
global_route -congestion_iterations 100 -congestion_report_file $results/eco_3_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Nets that join only release cells and ports
proc release_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set release 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getPlacementStatus] ne "LOCKED"} {
        set release 0
        break
      }
    }
    if {$release} { lappend nets $net }
  }
  return $nets
}

# Repair on the global routes
# Only the new cells are sized. The global routes of the release nets are estimates: on them the repair
# added about 280 cells to release nets whose routed wires needed nothing, so with the ECO setting the
# release nets are kept as well, and only the repair on extracted wires buffers a release net.
keep_release_cells 1
set kept_nets {}
if {$eco_global_repair_release_nets == 0} { set kept_nets [release_nets $block] }
foreach net $kept_nets { $net setDoNotTouch 1 }
puts "eco route: [llength $kept_nets] release nets kept from the repair on the global routes"
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
foreach net $kept_nets { $net setDoNotTouch 0 }
keep_release_cells 0
detailed_placement
check_placement -verbose
global_route -congestion_iterations 100 -congestion_report_file $results/eco_3_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Antenna repair on the global routes
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
detailed_placement
check_placement -verbose
write_db $results/eco_3_global.odb

# Detailed route
detailed_route -output_drc $results/eco_3_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 \
  -droute_time_limit $route_time_limit
puts "eco route: [llength [unrouted_nets $block]] nets without wires after detailed routing"
write_db $results/eco_3_first.odb

# Report the routed design on corner parasitics
extract_corners $results/eco_3_before {slow fast}
report_extracted "eco route: before repair"

# Clock branch pins reached on met3, and antennas
set branches [clock_branch_nets $block {core_clk axil_clk}]
clear_clock_stubs $block $branches $clock_pin_reach $clock_stub_rounds $clock_stub_shifts
repair_routed_antennas 3

# Repair on extracted wires, as in the main flow
keep_release_cells 1
repair_on_extraction $eco_repair_rounds $hold_margin $routed_setup_margin $routed_limit_margin \
  [dict get $extraction_rules slow] $route_time_limit
keep_release_cells 0

# Clock pins and antennas again after the repair's routing
set branches [clock_branch_nets $block {core_clk axil_clk}]
clear_clock_stubs $block $branches $clock_pin_reach 1 $clock_stub_shifts
repair_routed_antennas 3

# Check the routing
detailed_route -check_only -output_drc $results/eco_3_route_check.rpt
set violations 0
if {[file exists $results/eco_3_route_check.rpt]} {
  set report_file [open $results/eco_3_route_check.rpt]
  set violations [regexp -all {violation type:} [read $report_file]]
  close $report_file
}
puts "eco route: $violations router violations, [llength [unrouted_nets $block]] nets without wires"
check_antennas -report_file $results/eco_3_antenna.rpt

# Report again
extract_corners $results/eco_3_after {slow fast}
report_extracted "eco route: after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/eco_3_electrical.txt

# Free the release cells and save
# The cells that the patch step locked are PLACED again; the taps and macros stay as the release had them.
set handle [open $results/eco_1_locked.txt]
set unlocked 0
foreach name [split [read $handle] \n] {
  if {$name eq "" || [string match #* $name]} continue
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
    incr unlocked
  }
}
close $handle
puts "eco route: $unlocked release cells PLACED again"
write_db $results/eco_3_route.odb
puts "eco route: done"
