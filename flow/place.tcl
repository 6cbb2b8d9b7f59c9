# Placement

source flow/setup.tcl
source $platform/rules/padding.tcl
source $platform/rules/clock_layers.tcl
set block [ord::get_db_block]

# Tie cell padding
# Keep a site free beside each tie cell, because a tie cell abutting some gates breaks the npc spacing rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Tool settings of this stage
if {[info exists ::env(FLOW_PLACE_HOOK)]} { source $::env(FLOW_PLACE_HOOK) }

# Global placement
global_placement -density $place_density -random_seed $place_seed -timing_driven
set density_report $results/3_1_density.txt
source flow/density.tcl
write_db $results/3_1_global.odb
write_def $results/3_1_global.def

# Scan chains by location
source flow/scan_stitch.tcl

# Electrical and setup repair
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_design

# Join new cells to the region they stand in
# Buffers from repair belong to no group, and legalisation would push those inside a region out of it,
# far across the macros.
set joined 0
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
}
puts "place: $joined repair cells joined to their regions"

# Legalisation
detailed_placement
check_placement -verbose
write_db $results/3_place.odb
write_def $results/3_place.def

# Timing at the slow corner
estimate_parasitics -placement
report_tns > $results/3_place_tns.txt
report_wns > $results/3_place_wns.txt
report_worst_slack -max >> $results/3_place_wns.txt
report_worst_slack -min >> $results/3_place_wns.txt
report_checks -path_delay max -group_path_count 10 -format end > $results/3_place_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/3_place_paths.txt
report_checks -path_delay min -group_path_count 5 > $results/3_place_hold.txt
report_design_area > $results/3_place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/3_place_electrical.txt
report_worst_slack -max
puts "place: done"
