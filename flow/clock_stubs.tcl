# Clock pin stubs

# Find clock branch wires and vias on met1 and met2 farther than the reach from every pin of their net
# A via counts with its met1, met2 and cut shapes.
proc clock_stub_faults {branches reach} {
  set faults {}
  foreach net $branches {
    set pins {}
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        set rect [lindex $geometry 1]
        lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""] }
      }
    }
    if {[$net getWire] eq "NULL" || ![llength $pins]} continue
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
      set boxes {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set outline [$via getBBox]
        set dx [expr {[$shape xMin] - [$outline xMin]}]
        set dy [expr {[$shape yMin] - [$outline yMin]}]
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] ni {met1 via met2 via2}} continue
          lappend boxes [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
      } elseif {[[$shape getTechLayer] getName] in {met1 met2}} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set nearest ""
        set inside 0
        foreach pin $pins {
          lassign $pin x0 y0 x1 y1
          if {$bx0 >= $x0 - $reach && $bx1 <= $x1 + $reach && $by0 >= $y0 - $reach && $by1 <= $y1 + $reach} {
            set inside 1
            break
          }
          set distance [expr {max(0, $x0 - $bx1, $bx0 - $x1) + max(0, $y0 - $by1, $by0 - $y1)}]
          if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $pin] }
        }
        if {!$inside} { lappend faults [list $net [lindex $nearest 1]] }
      }
    }
  }
  return $faults
}

# Reroute clock branch nets onto a met3 track over their pin
# The router reached these pins through met2 stubs because signal wires held the met3 tracks over them.
# The other nets on the met3 tracks within reach of each faulty pin lose their wires and are cut from
# their pins for a moment, so that the clock nets are routed first, and then joined and routed again.
proc repair_clock_stubs {block branches reach rounds} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set half_width [expr {[[$tech findLayer met3] getWidth] / 2}]
  set track_offset [expr {round(0.34 * $dbu)}]
  set track_pitch [expr {round(0.68 * $dbu)}]
  set reach_dbu [expr {round($reach * $dbu)}]
  set via_room [expr {round(0.2 * $dbu)}]
  set span [expr {round(6.0 * $dbu)}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set faults [clock_stub_faults $branches $reach_dbu]
    puts "clock stubs: round $round, [llength $faults] shapes off met3 and met4 beyond the pin reach"
    if {![llength $faults]} return

    # Take the met3 tracks within reach of each faulty pin
    set windows {}
    set clocks [dict create]
    foreach fault $faults {
      lassign $fault net pin
      lassign $pin x0 y0 x1 y1
      dict set clocks [$net getName] $net
      set first [expr {int(ceil(double($y0 - $reach_dbu + $via_room - $track_offset) / $track_pitch))}]
      set last [expr {int(floor(double($y1 + $reach_dbu - $via_room - $track_offset) / $track_pitch))}]
      for {set index $first} {$index <= $last} {incr index} {
        lappend windows [list [expr {$track_offset + $index * $track_pitch}] [expr {$x0 - $span}] [expr {$x1 + $span}]]
      }
    }
    set windows [lsort -unique $windows]

    # Find the signal nets on those tracks
    set signals [dict create]
    foreach other [$block getNets] {
      if {[dict exists $clocks [$other getName]] || [$other isSpecial] || [$other getWire] eq "NULL"} continue
      if {[$other getSigType] ne "SIGNAL"} continue
      set iterator [odb::dbWireShapeItr]
      $iterator begin [$other getWire]
      set shape [odb::dbShape]
      set hit 0
      while {!$hit && [$iterator next $shape]} {
        if {[$shape isVia]} {
          set via_name [[$shape getTechVia] getName]
          if {![string match M2M3* $via_name] && ![string match M3M4* $via_name]} continue
        } elseif {[[$shape getTechLayer] getName] ne "met3"} {
          continue
        }
        foreach window $windows {
          lassign $window track low high
          if {[$shape yMin] <= $track + $half_width && [$shape yMax] >= $track - $half_width &&
              [$shape xMin] <= $high && [$shape xMax] >= $low} {
            set hit 1
            break
          }
        }
      }
      if {$hit} { dict set signals [$other getName] $other }
    }
    puts "clock stubs: [dict size $clocks] clock nets first, then [dict size $signals] signal nets, at [llength $windows] tracks"

    # Route the clock nets with the signal nets cut from their pins
    # A pin of a dont_touch cell or net can't be cut, so the reset trees and the spare cells lose the mark
    # until their nets are joined again.
    set cut {}
    set held {}
    global_route -start_incremental
    dict for {name net} $clocks { odb::dbWire_destroy [$net getWire] }
    dict for {name net} $signals {
      odb::dbWire_destroy [$net getWire]
      if {[$net isDoNotTouch]} {
        lappend held $net
        $net setDoNotTouch 0
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} {
          lappend held $inst
          $inst setDoNotTouch 0
        }
        lappend cut [list $iterm $net]
        $iterm disconnect
      }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0

    # Join the signal nets again and route them
    global_route -start_incremental
    foreach pair $cut {
      lassign $pair iterm net
      $iterm connect $net
    }
    foreach object [lsort -unique $held] { $object setDoNotTouch 1 }
    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
  }
  puts "clock stubs: [llength [clock_stub_faults $branches $reach_dbu]] shapes left after $rounds rounds"
}

# Repair antennas of rerouted nets
proc repair_routed_antennas {rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    if {![check_antennas]} return
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 30
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
  }
  check_antennas
}

# Move the cell beside a clock stub that rerouting leaves
# Where the router joins two abutting clock cells by a short met2 or met1 wire from pin to pin, the wire
# stays off met3 however the tracks are cleared. The cell whose pin is nearest is moved along its row by each shift in
# turn, with every other cell locked, and the nets of the moved cells are routed again.
proc nudge_clock_sinks {block branches reach shifts} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach_dbu [expr {round($reach * $dbu)}]
  foreach shift $shifts {
    set faults [clock_stub_faults $branches $reach_dbu]
    if {![llength $faults]} return
    set sinks [dict create]
    foreach fault $faults {
      set inst [lindex $fault 1 4]
      if {$inst ne "" && [$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
        dict set sinks [$inst getName] $inst
      }
    }
    puts "clock stubs: [llength $faults] shapes left, moving [dict size $sinks] cells by $shift um"

    # Move the sinks with every other cell locked
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $sinks [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    dict for {name inst} $sinks {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + round($shift * $dbu)}] $y
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Route the moved cells' nets again
    set nets [dict create]
    dict for {name inst} $sinks {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
      }
    }
    dict for {name net} $nets { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
  }
  puts "clock stubs: [llength [clock_stub_faults $branches $reach_dbu]] shapes left after moving cells"
}

# Clear clock stubs by rerouting, then by moving cells
proc clear_clock_stubs {block branches reach rounds shifts} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  repair_clock_stubs $block $branches $reach $rounds
  foreach shift $shifts {
    if {![llength [clock_stub_faults $branches [expr {round($reach * $dbu)}]]]} break
    nudge_clock_sinks $block $branches $reach [list $shift]
    repair_clock_stubs $block $branches $reach 1
  }
  set left [llength [clock_stub_faults $branches [expr {round($reach * $dbu)}]]]
  puts "clock stubs: $left shapes off met3 and met4 beyond the pin reach at the end"
  return $left
}
