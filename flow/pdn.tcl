# Power grid

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The met4 straps stand midway between reserved tracks at a pitch of a whole number of reserved periods, so
# neither a strap nor its via stack ever covers a reserved track.
set met4_pitch [expr {$met4_strap_tracks * $reserved_pitch / 4}]
set first_center [expr {$reserved_offset + $reserved_pitch / 2}]
while {$first_center - $strap_width / 2 < $core_x0 + 2.0} { set first_center [expr {$first_center + $reserved_pitch}] }
set met4_offset [expr {$first_center - $core_x0}]
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch -offset [expr {$met5_strap_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}
pdngen

# Check the strap phase
set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set pitch_dbu [expr {round($reserved_pitch * $dbu)}]
set offset_dbu [expr {round($reserved_offset * $dbu)}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met4} continue
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      if {($center - $offset_dbu) % $pitch_dbu != $pitch_dbu / 2} {
        error "power grid: $net_name met4 strap at [expr {$center / double($dbu)}] um is not midway between reserved tracks"
      }
    }
  }
}

# Macro supply straps
source flow/macro_power.tcl

# Supply pins on the met5 straps as cut
# The grid's pins cover the met5 straps as first laid, so the pins over the cut macro stretches would stand
# without metal and too close to the ring straps of the other net. Each supply pin is laid anew on one
# remaining met5 strap.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set pins 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $met5 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $bpin setPlacementStatus FIRM
      incr pins
    }
  }
  puts "power grid: $net_name pins on $pins met5 straps"
}
