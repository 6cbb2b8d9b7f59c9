# Clock balance on the routed extraction
# The trunk balancing pads branches on the clock tree stage's placement estimate. On the routed and
# extracted wires some padded branches end up late and some unpadded ones early. Each round reads every
# sink's latest arrival at the slow corner, lets flow/scripts/clock_balance.py choose pads to take out
# above late sinks and pads to put in front of early ones, makes those changes and routes the nets that
# they touch. The next round extracts again and sees what the changes did.

source flow/clock_tree_dump.tcl

# Take out a pad: its loads join its input net
proc balance_remove_pad {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "clock balance: no pad $name" }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  return $input
}

# Put a pad in front of some loads of a net, at the middle of the loads
proc balance_add_pad {block name cell net_name pins} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set iterms {}
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "clock balance: no cell for $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    lappend iterms $iterm
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set input [[lindex $iterms 0] getNet]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  set x [expr {round($sum_x / [llength $iterms] - [$master getWidth] / 2.0)}]
  set y [expr {round($sum_y / [llength $iterms] - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $inst $input $output]
}

# Apply a plan and route what it touched
proc balance_apply {block plan round} {
  set touched [dict create]
  set added {}
  set handle [open $plan]
  set lines [split [read $handle] \n]
  close $handle
  set removed 0
  global_route -start_incremental
  foreach line $lines {
    if {[lindex $line 0] ne "REMOVE"} continue
    set net [balance_remove_pad $block [lindex $line 1]]
    dict set touched [$net getName] $net
    incr removed
  }
  set index 0
  foreach line $lines {
    if {[lindex $line 0] ne "PAD"} continue
    lassign [balance_add_pad $block clock_pad_routed_${round}_$index [lindex $line 1] \
      clock_pad_routed_${round}_${index}_net [lrange $line 2 end]] inst input output
    dict set touched [$input getName] $input
    dict set touched [$output getName] $output
    lappend added $inst
    incr index
  }
  puts "clock balance: round $round, $removed pads taken out, $index pads put in"
  if {$removed + $index == 0} {
    global_route -end_incremental
    return 0
  }
  # Legalize the new pads with every other cell locked
  if {[llength $added]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
  }
  # Clock branch nets keep to met3 and met4, as the routing stage holds them
  set branches {}
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [balance_passes [$iterm getInst]]} {
        lappend branches $name
        break
      }
    }
  }
  if {[llength $branches]} { keep_net_layers $branches met3-met4 }
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
  return [expr {$removed + $index}]
}

# Measure the routed clock trees in OpenROAD
proc balance_measure {ports prefix} {
  write_def $prefix.def
  set ::env(MEASURE_DEF) $prefix.def
  set ::env(MEASURE_TREE) $prefix.tree
  set ::env(MEASURE_PORTS) $ports
  if {[catch {exec openroad -exit flow/clock_measure.tcl >& $prefix.measure.log} message]} {
    error "clock balance: the measurement failed ($message), see $prefix.measure.log"
  }
  set handle [open $prefix.measure.log]
  set log [read $handle]
  close $handle
  if {![string match "*clock measure: done*" $log]} {
    error "clock balance: the measurement did not finish, see $prefix.measure.log"
  }
}

# Balance the clock trees in rounds on the sign-off extraction
# Each round measures, plans and makes its changes; a last measurement reports where the rounds ended.
proc balance_routed_clocks {ports rounds upper span pad_delay share prefix} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    balance_measure $ports $prefix.$round
    set plan_args [list --upper $upper --span $span --pad-delay $pad_delay --removal-share $share \
      --out $prefix.$round.plan]
    if {$round > $rounds} { lappend plan_args --report-only }
    puts [exec python3 flow/scripts/clock_balance.py {*}$plan_args $prefix.$round.tree]
    if {$round > $rounds} break
    if {![balance_apply $block $prefix.$round.plan $round]} break
  }
}
