# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Keep-outs
# The SRAMs with their halo, and every placement blockage, widened by the clearance, take no group.
set clearance [expr {round($spare_macro_clearance * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![string match sky130_sram* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set grow [expr {$halo + $clearance}]
  lappend keep_outs [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
puts "spares: [llength $keep_outs] keep-outs"

# Centres of the denser areas
# Each centre is the mean position of the placed cells of its units.
set dense_centres {}
foreach units $spare_dense_units {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set member 0
    foreach unit $units {
      if {[string first "$unit." $name] == 0} { set member 1 }
    }
    if {!$member} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} { error "spares: no placed cells of $units" }
  lappend dense_centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  puts [format "spares: denser area around %s at %.0f %.0f um, %d cells" $units \
    [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $count]
}

# Grid points at a pitch
# The base grid is centred in the core. Each base point near a dense centre gets a partner at the middle
# of one of its four grid squares, the first that is free, which doubles the density there.
proc spare_free {x y} {
  global keep_outs core clearance
  if {$x < [$core xMin] + $clearance || $x > [$core xMax] - $clearance} { return 0 }
  if {$y < [$core yMin] + $clearance || $y > [$core yMax] - $clearance} { return 0 }
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
  }
  return 1
}

proc spare_near {x y} {
  global dense_centres spare_dense_radius dbu
  foreach centre $dense_centres {
    if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) <= $spare_dense_radius * $dbu} { return 1 }
  }
  return 0
}

proc spare_points {pitch} {
  global core dbu
  set step [expr {round($pitch * $dbu)}]
  set half [expr {$step / 2}]
  set columns [expr {int(([$core xMax] - [$core xMin]) / $step)}]
  set rows [expr {int(([$core yMax] - [$core yMin]) / $step)}]
  set x0 [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $step) / 2}]
  set y0 [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($rows - 1) * $step) / 2}]
  set base {}
  set dense {}
  set taken {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x [expr {$x0 + $i * $step}]
      set y [expr {$y0 + $j * $step}]
      if {![spare_free $x $y]} continue
      lappend base [list $x $y]
      if {![spare_near $x $y]} continue
      foreach {dx dy} [list $half $half [expr {-$half}] [expr {-$half}] $half [expr {-$half}] [expr {-$half}] $half] {
        set point [list [expr {$x + $dx}] [expr {$y + $dy}]]
        if {[dict exists $taken $point] || ![spare_free {*}$point]} continue
        dict set taken $point 1
        lappend dense $point
        break
      }
    }
  }
  return [list $base $dense]
}

# Find the widest pitch that gives the groups asked for
set pitch 600.0
while {$pitch > 50.0} {
  lassign [spare_points $pitch] base dense
  if {[llength $base] + [llength $dense] >= $spare_group_count} break
  set pitch [expr {$pitch - 0.5}]
}
set excess [expr {[llength $base] + [llength $dense] - $spare_group_count}]
if {$excess < 0} { error "spares: no pitch gives $spare_group_count groups" }

# Drop the excess base points nearest the core edge
if {$excess > 0} {
  set keyed [lmap point $base {
    lassign $point x y
    list [expr {min($x - [$core xMin], [$core xMax] - $x, $y - [$core yMin], [$core yMax] - $y)}] $point
  }]
  set base [lmap entry [lrange [lsort -real -index 0 $keyed] $excess end] {lindex $entry 1}]
}
puts [format "spares: pitch %.1f um, %d base and %d denser points" $pitch [llength $base] [llength $dense]]

# Snap a point to the site grid and the rows
proc spare_snap {x y} {
  global core site_width row_height
  set column [expr {round(double($x - [$core xMin]) / $site_width)}]
  set row [expr {round(double($y - [$core yMin]) / $row_height)}]
  return [list [expr {[$core xMin] + $column * $site_width}] [expr {[$core yMin] + $row * $row_height}] $row]
}

# Place and tie each group
# The cells of a group stand in rows of about 25 um around the grid point, and legalisation then puts them
# on free sites nearby. Outputs stay unconnected.
set row_width [expr {round(25.0 * $dbu)}]
set group_rows 3
set tie_master [$db findMaster $spare_tie]
set group 0
foreach point [concat $dense $base] {
  lassign $point x y
  set left [expr {$x - $row_width / 2}]
  set bottom [expr {$y - $group_rows * $row_height / 2}]
  set offset 0
  set line 0
  set tie [odb::dbInst_create $block $tie_master "${spare_prefix}${group}_tie"]
  set low [odb::dbNet_create $block "${spare_prefix}${group}_low"]
  [$tie findITerm LO] connect $low
  foreach {kind master_name} [concat $spare_cells [list tie $spare_tie]] {
    if {$kind eq "tie"} {
      set inst $tie
    } else {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] "${spare_prefix}${group}_${kind}"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
    }
    set width [[$inst getMaster] getWidth]
    if {$offset > 0 && $offset + $width > $row_width} {
      set offset 0
      incr line
    }
    lassign [spare_snap [expr {$left + $offset}] [expr {$bottom + $line * $row_height}]] cell_x cell_y row
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    incr offset [expr {$width + 2 * $site_width}]

    # Keep the gates and the tie from every repair
    # The flops stay free, since a dont_touch flop stops the clock tree builder.
    if {![string match *df* $master_name]} { $inst setDoNotTouch 1 }
  }
  $low setDoNotTouch 1
  incr group
}
global_connect
puts "spares: $group groups of [expr {[llength $spare_cells] / 2 + 1}] cells placed and tied"
