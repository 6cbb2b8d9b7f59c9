# Floorplan

source flow/setup.tcl
source $platform/rules/reserved_tracks.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Outline
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set row_height 2.72
set die [$block getDieArea]

# Scan flops
source flow/scan_swap.tcl

# Macros by master and hierarchy
set banks {}
set histories {}
set window ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    if {![regexp {lane[^0-9]*([0-9]+)} $name -> lane]} { error "floorplan: no lane number in $name" }
    dict set banks $lane $inst
  } elseif {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    if {[regexp {(engine|gradient)[^0-9]*([0-9]+)} $name -> kind engine]} {
      dict set histories $engine $inst
    } elseif {[regexp {fine|window|delay} $name]} {
      set window $inst
    } else {
      error "floorplan: 512x32 macro $name is neither the window nor a gradient history"
    }
  }
}
if {[dict size $banks] != 8 || [dict size $histories] != 2 || $window eq ""} {
  error "floorplan: found [dict size $banks] banks, [dict size $histories] histories and window '$window'"
}

# Find the x phases that keep met4 pins off reserved tracks
# The phase is the distance from a reserved track to the macro's west edge. It is searched over one track
# period from the met4 pin shapes of the master as turned, so both pin columns stay clear of the tracks.
proc met4_pin_spans {master orient} {
  set height [$master getHeight]
  set spans {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "met4"} continue
        if {$orient eq "R90"} {
          lappend spans [list [expr {$height - [$box yMax]}] [expr {$height - [$box yMin]}]]
        } else {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return $spans
}

proc clear_phases {spans pitch keep} {
  set good {}
  for {set phase 0} {$phase < $pitch} {incr phase 5} {
    set clear 1
    foreach span $spans {
      lassign $span low high
      set low [expr {$low + $phase}]
      set high [expr {$high + $phase}]
      set track [expr {int(floor(double($low + $keep) / $pitch)) * $pitch}]
      for {} {$track - $keep < $high} {incr track $pitch} {
        if {$track + $keep > $low} { set clear 0; break }
      }
      if {!$clear} break
    }
    if {$clear} { lappend good $phase }
  }
  return $good
}

proc best_phase {phases} {
  set best_start -1
  set best_length 0
  set start -1
  set last -10
  foreach phase [concat $phases 1000000000] {
    if {$phase != $last + 5} {
      if {$start >= 0 && $last - $start > $best_length} {
        set best_start $start
        set best_length [expr {$last - $start}]
      }
      set start $phase
    }
    set last $phase
  }
  if {$best_start < 0} { error "floorplan: no x phase keeps the met4 pins clear" }
  return [list [expr {$best_start + $best_length / 2}] $best_start [expr {$best_start + $best_length}]]
}

set pitch_dbu [expr {round($reserved_pitch * $dbu)}]
set offset_dbu [expr {round($reserved_offset * $dbu)}]
set keep_dbu [expr {round(($reserved_width / 2 + $reserved_spacing) * $dbu)}]
set phase_table {}
foreach master_name {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  set master [[ord::get_db] findMaster $master_name]
  foreach orient {R90 R270} {
    lassign [best_phase [clear_phases [met4_pin_spans $master $orient] $pitch_dbu $keep_dbu]] phase low high
    dict set phase_table $master_name $orient $phase
    puts [format "floorplan: %s %s x phase %.3f um (clear from %.3f to %.3f)" $master_name $orient \
      [expr {$phase / double($dbu)}] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
  }
}

proc place_macro {inst orient x y} {
  global phase_table pitch_dbu offset_dbu dbu
  set master [$inst getMaster]
  set phase [dict get $phase_table [$master getName] $orient]
  set x_dbu [expr {round($x * $dbu)}]
  set base [expr {$x_dbu - (($x_dbu - $offset_dbu) % $pitch_dbu)}]
  set snapped [expr {$base + $phase}]
  if {$snapped - $x_dbu > $pitch_dbu / 2} { incr snapped -$pitch_dbu }
  if {$snapped < $x_dbu - $pitch_dbu / 2} { incr snapped $pitch_dbu }
  $inst setOrient $orient
  $inst setLocation $snapped [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-4s at %.3f %.3f" [$inst getName] $orient [expr {$snapped / double($dbu)}] $y]
}

# Coefficient banks in a north and a south row
# Each pair faces its write ports across a shared channel, and each read port faces its lane.
set bank_master [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set bank_width [expr {[$bank_master getHeight] / double($dbu)}]
set bank_height [expr {[$bank_master getWidth] / double($dbu)}]
set lane_width [expr {($core_x1 - $core_x0 - $west_column - $east_column - 4 * $bank_width - 2 * $write_channel) / 4}]
set pair_width [expr {2 * $lane_width + 2 * $bank_width + $write_channel}]
set north_y [expr {$core_y1 - $bank_height}]
set south_y $core_y0
set lane_spans {}
foreach {pair row left right} {0 north 0 1  1 north 2 3  0 south 7 6  1 south 5 4} {
  set start [expr {$core_x0 + $west_column + $pair * $pair_width}]
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  place_macro [dict get $banks $left] R90 [expr {$start + $lane_width}] $y
  place_macro [dict get $banks $right] R270 [expr {$start + $lane_width + $bank_width + $write_channel}] $y
  dict set lane_spans $left [list $start [expr {$start + $lane_width}] $row]
  dict set lane_spans $right [list [expr {$start + $pair_width - $lane_width}] [expr {$start + $pair_width}] $row]
}

# Window and gradient histories in the middle band
set history_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set history_width [expr {[$history_master getHeight] / double($dbu)}]
set history_height [expr {[$history_master getWidth] / double($dbu)}]
set band_y0 [expr {$core_y0 + $bank_height}]
set band_y1 [expr {$core_y1 - $bank_height}]
set middle_y [expr {$core_y0 + round(($band_y0 + $band_y1 - $history_height) / 2 / $row_height - $core_y0 / $row_height) * $row_height}]
set middle_y [expr {$core_y0 + round(($middle_y - $core_y0) / $row_height) * $row_height}]
place_macro $window R270 [expr {$core_x0 + $reserved_pitch / 2}] $middle_y
set core_mid [expr {($core_x0 + $core_x1) / 2}]
place_macro [dict get $histories 0] R270 [expr {$core_x0 + 0.30 * ($core_x1 - $core_x0)}] $middle_y
place_macro [dict get $histories 1] R90 [expr {$core_x0 + 0.70 * ($core_x1 - $core_x0) - $history_width}] $middle_y

# Macro halos
foreach inst [concat [dict values $banks] [dict values $histories] $window] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
}

# Write channels
# Keep logic out of the channel between the two banks of a pair, which their write buses need. The placer
# otherwise puts the coefficient read-back mux there, at the core edge, and its buses cross the banks.
set channels 0
foreach {left right} {0 1  2 3  7 6  5 4} {
  set left_box [[dict get $banks $left] getBBox]
  set right_box [[dict get $banks $right] getBBox]
  set blockage [odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]]
  $blockage setSoft
  incr channels
}
puts "floorplan: $channels write channels kept free of logic"

# Lane regions beside each bank's read port
# A lane's logic is held in the column on its read-port side and may reach into the middle band.
set lane_prefixes {}
foreach lane [lsort -integer [dict keys $banks]] {
  set name [[dict get $banks $lane] getName]
  if {![regexp {^(.*?lane[^./]*[0-9]+[^./]*[./])} $name -> prefix]} { error "floorplan: no lane prefix in $name" }
  dict set lane_prefixes $lane $prefix
  lassign [dict get $lane_spans $lane] x0 x1 row
  if {$row eq "north"} {
    set y0 [expr {$north_y - $lane_region_reach}]
    set y1 $core_y1
  } else {
    set y0 $core_y0
    set y1 [expr {$band_y0 + $lane_region_reach}]
  }
  set region [odb::dbRegion_create $block lane_$lane]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region lane_$lane]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} continue
    if {[[$inst getMaster] isBlock]} continue
    $group addInst $inst
    incr members
  }
  puts [format "floorplan: region lane_%d %.1f %.1f %.1f %.1f with %d cells of %s" $lane $x0 $y0 $x1 $y1 $members $prefix]
}

# Canceller region at the east edge
# The adder tree, queue and output stage are held in a compact block at the east edge, sized from their
# synthesized area, beside the composite and cleaned stream pins. The first relay stage of each partial sum
# stays free, so that it settles midway along the row. The power monitor joins the block, since it squares the
# canceller's composite and cleaned registers: its operands stay short, and only its two registered sums cross
# the middle band to the register file. Left free, run 26 strung it 1.5 mm along the band.
set canceller_prefix ""
foreach inst [$block getInsts] {
  if {[regexp {^(u_canceller[./])} [$inst getName] -> canceller_prefix]} break
}
if {$canceller_prefix eq ""} { error "floorplan: no canceller cells found" }
set canceller_cells {}
set canceller_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string first $canceller_prefix $name] != 0 && ![regexp {^u_power[./]} $name]) || [string match *relay* $name]} continue
  lappend canceller_cells $inst
  set master [$inst getMaster]
  set canceller_area [expr {$canceller_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Size the region for the target density
set canceller_height [expr {$canceller_area / $canceller_density / $canceller_width}]
set canceller_height [expr {ceil($canceller_height / $row_height) * $row_height}]
set band_middle [expr {($band_y0 + $band_y1) / 2}]
set canceller_y0 [expr {$core_y0 + round(($band_middle - $canceller_height / 2 - $core_y0) / $row_height) * $row_height}]
set canceller_x0 [expr {$core_x1 - $canceller_width}]
set region [odb::dbRegion_create $block canceller]
odb::dbBox_create $region [expr {round($canceller_x0 * $dbu)}] [expr {round($canceller_y0 * $dbu)}] [$core xMax] \
  [expr {round(($canceller_y0 + $canceller_height) * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region canceller]
foreach inst $canceller_cells { $group addInst $inst }
puts [format "floorplan: region canceller %.1f %.1f %.1f %.1f with %d cells of %.0f um2" $canceller_x0 $canceller_y0 \
  $core_x1 [expr {$canceller_y0 + $canceller_height}] [llength $canceller_cells] $canceller_area]

# Pins
# The pins and their order are release 1.1's, so that the chip's wiring and the abstract stay as they are.
# Each pin stands where release 1.1's abstract has it (flow/pins_release_1_1.tcl, written from that abstract).
# The pin placer would move them with every change of the netlist.
# Each shape is drawn as the table gives it, since a pin placed by its centre lands off the manufacturing grid
# where its height is an odd number of grid steps (run 36).
source flow/pins_release_1_1.tcl
foreach {name layer x y width height} $pin_table {
  set bterm [$block findBTerm $name]
  foreach old_pin [$bterm getBPins] { odb::dbBPin_destroy $old_pin }
  set bpin [odb::dbBPin_create $bterm]
  set half_width [expr {$width / 2.0}]
  set half_height [expr {$height / 2.0}]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round(($x - $half_width) * $dbu)}] \
    [expr {round(($y - $half_height) * $dbu)}] [expr {round(($x + $half_width) * $dbu)}] \
    [expr {round(($y + $half_height) * $dbu)}]
  $bpin setPlacementStatus PLACED
}

# Check each pin against the table
set pin_faults 0
foreach {name layer x y width height} $pin_table {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[[$box getTechLayer] getName] ne $layer || abs($centre_x - $x) > 0.001 || abs($centre_y - $y) > 0.001} {
    puts "floorplan: pin $name at ($centre_x, $centre_y) on [[$box getTechLayer] getName], table ($x, $y) on $layer"
    incr pin_faults
  }
}
if {$pin_faults} { error "floorplan: $pin_faults pins off release 1.1's places" }
puts "floorplan: [expr {[llength $pin_table] / 6}] pins at release 1.1's places"

# Taps
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source flow/pdn.tcl

# Block every fourth met4 track
set reserved_layer_object [$tech findLayer $reserved_layer]
set half_width [expr {round($reserved_width * $dbu / 2)}]
set reserved_count 0
for {set x $reserved_offset} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $reserved_pitch}]} {
  set center [expr {round($x * $dbu)}]
  # A track on the die's edge keeps only its half inside the die
  odb::dbObstruction_create $block $reserved_layer_object [expr {max($center - $half_width, [$die xMin])}] [$die yMin] \
    [expr {min($center + $half_width, [$die xMax])}] [$die yMax]
  incr reserved_count
}
puts "floorplan: $reserved_count met4 tracks reserved"

# Save
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
puts "floorplan: done"
