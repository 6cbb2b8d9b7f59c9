# Routing

set flow_corners {slow fast}
source flow/setup.tcl
source $platform/rules/padding.tcl
source $platform/rules/clock_layers.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set_placement_padding -masters $npc_padded_masters -left 1 -right 1
source $::env(FLOW_ROUTE_HOOK)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Clock branches on met3 and met4
# Nets of the tree that feed further clock cells keep to met3 and met4 even where they are short, since
# global routing leaves a net inside one gcell to the detailed router's choice of layers.
proc clock_branch_nets {block ports} {
  set clock_pins {CLK CLK_N GATE GATE_N}
  set roles [dict create]
  set queue {}
  foreach port $ports { lappend queue [[$block findBTerm $port] getNet] }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $roles [$net getName]]} continue
    dict set roles [$net getName] leaf
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set names [lmap mterm [$master getMTerms] {$mterm getName}]
      set clocked 0
      foreach name $names { if {$name in $clock_pins} { set clocked 1 } }
      set outputs {}
      if {$clocked} {
        if {[[$iterm getMTerm] getName] in $clock_pins && "GCLK" in $names} { lappend outputs [$inst findITerm GCLK] }
      } else {
        foreach term [$inst getITerms] { if {[$term isOutputSignal]} { lappend outputs $term } }
      }
      foreach output $outputs {
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          dict set roles [$net getName] branch
          lappend queue [$output getNet]
        }
      }
    }
  }
  set branches {}
  dict for {name role} $roles { if {$role eq "branch"} { lappend branches [$block findNet $name] } }
  return $branches
}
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
repair_design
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

# Keep a met3 track over each clock branch pin
# In run 17 the router reached 26 clock branch pins through met2 stubs of 1.3 to 3.4 um, where signal
# wires held the nearest met3 tracks over the pin. The met3 track nearest to each such pin is blocked on
# both sides of the pin, so that no other net runs along it over the pin, and the clock net climbs to met4
# within the open span. The blockages go again before fill.
set met3 [[ord::get_db_tech] findLayer met3]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set track_offset [expr {round(0.34 * $dbu)}]
set track_pitch [expr {round(0.68 * $dbu)}]
set half_width [expr {[$met3 getWidth] / 2}]
set open_margin [expr {round(1.5 * $dbu)}]
set block_reach [expr {round(3.0 * $dbu)}]
set spans [dict create]
foreach net $branches {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set track [expr {$track_offset + round(double($middle - $track_offset) / $track_pitch) * $track_pitch}]
    dict lappend spans $track [list [expr {[$box xMin] - $open_margin}] [expr {[$box xMax] + $open_margin}]]
  }
}
set pieces 0
dict for {track windows} $spans {
  set merged {}
  foreach window [lsort -integer -index 0 $windows] {
    lassign $window low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  set previous_end [$core xMin]
  for {set index 0} {$index < [llength $merged]} {incr index} {
    lassign [lindex $merged $index] low high
    set next_start [expr {$index + 1 < [llength $merged] ? [lindex $merged [expr {$index + 1}] 0] : [$core xMax]}]
    foreach {from to} [list [expr {max($previous_end, $low - $block_reach)}] $low $high [expr {min($next_start, $high + $block_reach)}]] {
      if {$to - $from < $half_width} continue
      odb::dbObstruction_create $block $met3 $from [expr {$track - $half_width}] $to [expr {$track + $half_width}]
      incr pieces
    }
    set previous_end $high
  }
}
puts "route: [dict size $spans] met3 tracks kept open over clock branch pins with $pieces blockages"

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
