# Macro supply straps

# Each turned macro's ring has its met4 sides running east to west. A met5 strap is laid along each of them
# and carried out to the nearest core met4 strap of its net on either side. The core met5 straps are cut back
# over the macro first, so that no strap of the other net crosses a ring side.

set via_master [$tech findVia M4M5_PR]
set via_pad [expr {round(0.59 * $dbu)}]
set reserved_keep [expr {round(($reserved_width / 2 + $reserved_spacing) * $dbu)}]
set clearance [expr {round(2.0 * $dbu)}]
set reach [expr {round(40.0 * $dbu)}]

proc supply_swire {net} {
  set swires [$net getSWires]
  if {[llength $swires] == 0} { return [odb::dbSWire_create $net ROUTED] }
  return [lindex $swires 0]
}

proc net_met4_straps {net} {
  global met4
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $met4} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $straps
}

# Via positions between reserved tracks within a span
proc clear_via_positions {low high} {
  global pitch_dbu offset_dbu via_pad reserved_keep
  set positions {}
  set track [expr {$low - (($low - $offset_dbu) % $pitch_dbu)}]
  for {} {$track < $high} {incr track $pitch_dbu} {
    set x [expr {$track + $pitch_dbu / 2}]
    if {$x - $via_pad < $low || $x + $via_pad > $high} continue
    if {$x - $via_pad - $track < $reserved_keep || $track + $pitch_dbu - $x - $via_pad < $reserved_keep} continue
    lappend positions $x
  }
  return $positions
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set macro_straps 0
set macro_vias 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]

  # Ring sides on met4
  set sides {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne $vdd && $net ne $vss} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $met4} continue
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        [$inst getTransform] apply $rect
        if {[$rect dx] > [$rect dy]} { lappend sides [list $net [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] }
      }
    }
  }
  if {[llength $sides] != 4} { error "power grid: [$inst getName] shows [llength $sides] ring sides on met4, not 4" }

  # Reach of the straps to the core met4 straps
  set reaches {}
  foreach side $sides {
    lassign $side net sx0 sy0 sx1 sy1
    set west $x0
    set east $x1
    foreach strap [net_met4_straps $net] {
      lassign $strap mx0 my0 mx1 my1
      if {$my0 > $sy0 || $my1 < $sy1} continue
      if {$mx1 < $x0 && $mx1 >= $x0 - $reach && $mx0 < $west} { set west $mx0 }
      if {$mx0 > $x1 && $mx0 <= $x1 + $reach && $mx1 > $east} { set east $mx1 }
    }
    lappend reaches [list $net $sy0 $sy1 $west $east]
  }
  set cut_x0 [tcl::mathfunc::min {*}[lmap r $reaches {lindex $r 3}]]
  set cut_x1 [tcl::mathfunc::max {*}[lmap r $reaches {lindex $r 4}]]
  set cut_x0 [expr {$cut_x0 - $clearance}]
  set cut_x1 [expr {$cut_x1 + $clearance}]
  set cut_y0 [expr {$y0 - $clearance}]
  set cut_y1 [expr {$y1 + $clearance}]

  # Cut the core met5 straps back over the macro
  foreach net [list $vdd $vss] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire yMax] < $cut_y0 || [$wire yMin] > $cut_y1} continue
        if {[$wire xMax] < $cut_x0 || [$wire xMin] > $cut_x1} continue
        if {[$wire isVia]} {
          if {[$wire getTechVia] ne "NULL" && [[$wire getTechVia] getBottomLayer] eq $met4} {
            odb::dbSBox_destroy $wire
          } elseif {[$wire getBlockVia] ne "NULL" && [[$wire getBlockVia] getBottomLayer] eq $met4} {
            odb::dbSBox_destroy $wire
          }
          continue
        }
        if {[$wire getTechLayer] ne $met5} continue
        set wx0 [$wire xMin]
        set wy0 [$wire yMin]
        set wx1 [$wire xMax]
        set wy1 [$wire yMax]
        set shape [$wire getWireShapeType]
        odb::dbSBox_destroy $wire
        if {$wx0 < $cut_x0} { odb::dbSBox_create $swire $met5 $wx0 $wy0 $cut_x0 $wy1 $shape }
        if {$wx1 > $cut_x1} { odb::dbSBox_create $swire $met5 $cut_x1 $wy0 $wx1 $wy1 $shape }
      }
    }
  }

  # Straps along the ring sides, with vias off the reserved tracks
  foreach side $sides reach_entry $reaches {
    lassign $side net sx0 sy0 sx1 sy1
    lassign $reach_entry net sy0 sy1 west east
    set swire [supply_swire $net]
    odb::dbSBox_create $swire $met5 $west $sy0 $east $sy1 STRIPE
    incr macro_straps
    set y [expr {($sy0 + $sy1) / 2}]
    foreach x [clear_via_positions $sx0 $sx1] {
      odb::dbSBox_create $swire $via_master $x $y STRIPE
      incr macro_vias
    }
    foreach strap [net_met4_straps $net] {
      lassign $strap mx0 my0 mx1 my1
      if {$my0 > $sy0 || $my1 < $sy1} continue
      if {$mx0 < $west || $mx1 > $east || ($mx0 >= $x0 && $mx1 <= $x1)} continue
      odb::dbSBox_create $swire $via_master [expr {($mx0 + $mx1) / 2}] $y STRIPE
      incr macro_vias
    }
  }
}
puts "power grid: $macro_straps macro straps on met5 with $macro_vias vias"
