# ECO 1: placement, clock trees and scan of the new cells

source flow/setup.tcl
source flow/eco1_settings.tcl
source $platform/rules/padding.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $::env(FLOW_CTS_HOOK)

# Npc padding, as in the main flow
set_placement_padding -masters $npc_padded_masters -left 1 -right 1

# Place and legalise the new cells
# Every release cell is LOCKED since the patch step, so the placer moves only the new cells, from the
# places that the patch step gave them, and legalisation puts them on sites around the release cells and
# their padding.
set before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { dict set before [$inst getName] [$inst getLocation] }
}
puts "eco place: [dict size $before] new cells to place"
global_placement -incremental -skip_io -density $place_density

# Draw each new gate's registers together
# The placer spreads the registers of one gate over up to 250 um, and the tree under the gate then comes
# out 0.3 ns later than the release trees. Each register moves towards the registers' middle, by the
# share that the ECO settings give, and the gate goes to the middle.
foreach gate [$block getInsts] {
  if {[$gate getPlacementStatus] ne "PLACED" || ![string match *dlclkp* [[$gate getMaster] getName]]} continue
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getInst] getPlacementStatus] eq "PLACED"} { lappend registers [$iterm getInst] }
  }
  if {![llength $registers]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach register $registers {
    lassign [$register getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set middle_x [expr {$sum_x / [llength $registers]}]
  set middle_y [expr {$sum_y / [llength $registers]}]
  foreach register $registers {
    lassign [$register getLocation] x y
    $register setLocation [expr {round($middle_x + ($x - $middle_x) * (1.0 - $eco_gather_share))}] \
      [expr {round($middle_y + ($y - $middle_y) * (1.0 - $eco_gather_share))}]
  }
  $gate setLocation [expr {round($middle_x)}] [expr {round($middle_y)}]
}
detailed_placement

# Report the moves from the patch step's places
set moves {}
dict for {name location} $before {
  lassign $location x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  lappend moves [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}
set moves [lsort -real -decreasing $moves]
set total 0.0
foreach move $moves { set total [expr {$total + $move}] }
if {[llength $moves]} {
  puts [format "eco place: new cells moved %.1f um on average, %.1f um at most" [expr {$total / [llength $moves]}] [lindex $moves 0]]
}

# Clock trees under the new clock gates
# Each new gate gets a tree of its own, built with the main flow's settings, as the gates of release 1.0
# did below the trunk.
set new_gates {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend new_gates $inst
  }
}
# Every new gate is the ECO settings' gate cell, stronger than the one that synthesis maps: the wire to the
# root of its tree then takes a sharper edge. A gate with few registers, drawn together above, drives them
# itself: a tree of two levels under such a gate made its registers the latest of the ECO layout.
set gated_nets {}
set direct 0
foreach gate $new_gates {
  $gate swapMaster [[ord::get_db] findMaster $eco_gate_cell]
  set sinks [llength [[[$gate findITerm GCLK] getNet] getITerms]]
  if {$sinks - 1 <= $eco_gate_drive_limit} {
    incr direct
  } else {
    lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}
puts "eco place: $direct new clock gates drive their registers, trees under [llength $gated_nets]"
estimate_parasitics -placement
if {[llength $gated_nets]} {
  tree_begin
  clock_tree_synthesis -max_skew $cts_max_skew -max_sink_slew $cts_max_slew -apply_ndr none \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -buf_list $cts_buffers -clk_nets [get_nets $gated_nets] {*}$cts_tool_options
  tree_end
}
detailed_placement

# Mean clock arrival of some clock pins
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "NA"} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# Clock arrival at one pin of a cell
proc pin_arrival {inst pin} {
  set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
  return [expr {$arrival eq "" || $arrival eq "NA" ? 1e9 : $arrival}]
}

# Register clock pins under a new gate, through its tree
proc gate_sinks {gate} {
  set pins {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {__clk(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } else {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Mean clock arrival of the release registers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set release_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} { lappend release_pins $pin }
}
set release_mean [mean_arrival $release_pins]

# Aim of each new gate's registers: the release mean, moved by the gate's offset from the ECO settings
proc gate_aim {gate} {
  global release_mean eco_clock_offsets
  set name [string map {\\ {}} [$gate getName]]
  return [expr {$release_mean + ([dict exists $eco_clock_offsets $name] ? [dict get $eco_clock_offsets $name] : 0.0)}]
}
set release_gates {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend release_gates $inst
  }
}

# Pin of a new gate's feed that the release clock net drives: the feed buffer's input, or with a direct
# feed the gate's own clock pin
proc feed_pin {gate} {
  global eco_feed_direct
  if {$eco_feed_direct} { return [$gate findITerm CLK] }
  foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] findITerm A] }
  }
  error "eco place: no feed buffer ahead of [$gate getName]"
}

# Place of the pin of a release clock net nearest to a cell, in microns
proc feed_point {net cell} {
  global dbu
  lassign [$cell getLocation] x y
  set best ""
  set best_distance 1e30
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getPlacementStatus] ne "LOCKED"} continue
    lassign [[$iterm getInst] getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list [expr {$other_x / double($dbu)}] [expr {$other_y / double($dbu)}]]
    }
  }
  return $best
}

# Feed of each new gate
# Each new gate takes its clock beside a pin of the release clock net that feeds it, so that the release
# net carries one more pin and no long wire. Hung on the nets directly from the gate's place among its
# registers, the wire to the phase gate made the release registers behind its net 0.19 ns later and
# broke the skew limit. So either a buffer of its own stands beside that pin, or, with a direct feed,
# the gate itself moves there and its tree carries the clock to the registers; the direct feed saves the
# buffer's delay and its long wire, which made the new trees of release 1.1's first layout the latest.
# A gate whose registers then come out later than their aim by more than half a step takes the clock
# from a release gate within reach instead. The feeds are ranked by the arrival that they promise, and
# the first few are tried, since the wire to a farther feed adds its own delay.
set reach [expr {round($eco_feed_reach * $dbu)}]
set feeds {}
foreach gate $new_gates {
  set feed [[$gate findITerm CLK] getNet]
  lappend feeds $feed
  if {$eco_feed_direct} {
    lassign [feed_point $feed $gate] x y
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  } else {
    insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell $eco_feed_cell \
      -buffer_name eco1_clock_feed -net_name eco1_clock_feed -location [feed_point $feed $gate]
  }
}
estimate_parasitics -placement
foreach gate $new_gates {
  set sinks [gate_sinks $gate]
  set iterm [feed_pin $gate]
  set mover [$iterm getInst]
  # A gate whose registers are to be clocked late takes the feed nearest the release mean, and the delay
  # cells below bring it to its aim: the feeds are far apart in arrival, while a delay cell is one step.
  set aim [expr {min([gate_aim $gate], $release_mean)}]
  if {[mean_arrival $sinks] - $aim <= $clock_balance_step / 2} continue
  set own [expr {[mean_arrival $sinks] - [pin_arrival $mover [[$iterm getMTerm] getName]]}]
  lassign [$gate getLocation] x y
  set ranked {}
  foreach other $release_gates {
    lassign [$other getLocation] other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) > $reach} continue
    lappend ranked [list [expr {abs([pin_arrival $other CLK] + $own - $aim)}] [[$other findITerm CLK] getNet] $other]
  }
  set best [list [$iterm getNet] [$mover getLocation]]
  set best_miss [expr {abs([mean_arrival $sinks] - $aim)}]
  foreach entry [lrange [lsort -real -index 0 [lsort -unique -index 1 $ranked]] 0 [expr {$eco_feed_tries - 1}]] {
    lassign $entry promise net other
    $iterm disconnect
    $iterm connect $net
    $mover setLocation {*}[$other getLocation]
    estimate_parasitics -placement
    set miss [expr {abs([mean_arrival $sinks] - $aim)}]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best [list $net [$other getLocation]]
    }
  }
  lassign $best net location
  $iterm disconnect
  $iterm connect $net
  $mover setLocation {*}$location
  lappend feeds $net
  estimate_parasitics -placement
  puts "eco place: [$gate getName] takes the clock from [$net getName]"
}

# Delay each new gate's tree to its aim
# A new tree that comes out earlier than its aim by more than half a step gets delay cells ahead of its
# feed, as the main flow pads its trees.
set pads 0
foreach gate $new_gates {
  set sinks [gate_sinks $gate]
  for {set step 0} {$step < $clock_balance_limit} {incr step} {
    if {[gate_aim $gate] - [mean_arrival $sinks] < $clock_balance_step / 2} break
    set iterm [feed_pin $gate]
    set mover [$iterm getInst]
    lassign [$mover getLocation] x y
    insert_buffer -load_pins [get_pins [$mover getName]/[[$iterm getMTerm] getName]] -buffer_cell $clock_balance_cell \
      -buffer_name eco1_clock_delay -net_name eco1_clock_delay -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr pads
    estimate_parasitics -placement
  }
  puts [format "eco place: %s, %d registers, mean clock arrival %.3f ns, aim %.3f ns, release registers %.3f ns" \
    [$gate getName] [llength $sinks] [mean_arrival $sinks] [gate_aim $gate] $release_mean]
}
puts "eco place: $pads delay cells ahead of the new gates"
detailed_placement
check_placement -verbose

# Take the wires off the feeds, which have new loads
foreach net [lsort -unique $feeds] {
  if {[$block findNet [$net getName]] ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Scan chains
source flow/eco1_scan.tcl

write_db $results/eco_2_place.odb
puts "eco place: done"
