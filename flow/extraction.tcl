# Extraction by corner

# Each corner is extracted with the kit's rules for it, as the sign-off extraction does: max rules at the
# slow corner, min rules at the fast one and nominal at the typical. The technology LEF gives the cuts no
# resistance, so they take the sign-off extraction's values in ohms.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction_rules [dict create \
  slow $rules_dir/rules.openrcx.sky130A.max.calibre \
  fast $rules_dir/rules.openrcx.sky130A.min.calibre \
  typical $rules_dir/rules.openrcx.sky130A.nom.calibre]
foreach {cut ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 rules

# Extract each corner to its own SPEF and time it
proc extract_corners {prefix corners} {
  global extraction_rules flow_corners
  foreach corner $corners {
    extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
    write_spef $prefix.$corner.spef
  }
  foreach corner $corners {
    if {$corner in $flow_corners} { read_spef -corner $corner $prefix.$corner.spef }
  }
}

# Limits and slack on the extracted wires
proc report_extracted {label} {
  puts "$label:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  puts [format "%s: %d slew, %d capacitance and %d fanout violations" $label [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
