# Clock arrivals on the sign-off extraction
# OpenROAD reads a routed DEF, extracts it with the slow corner's rules and the cut resistances that
# flow/extraction.tcl gives, as the sign-off extraction does, and writes the clock trees with every
# sink's latest arrival at the slow corner. The router's own extraction read clock arrivals 3.3% below
# the sign-off extraction's on run 47's layout (lane 6's latest sink 3.932 ns against 4.062 ns), since
# it finds less coupling on the long trunk nets, so the balance measures here.
# Environment: FLOW_PLATFORM, FLOW_SDC, MEASURE_DEF, MEASURE_TREE, MEASURE_PORTS.

source flow/settings.tcl
set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $platform/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $platform/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_liberty $platform/lib/[dict get $corner_views slow]
read_liberty $platform/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $platform/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_def $::env(MEASURE_DEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/extraction.tcl
extract_parasitics -ext_model_file [dict get $extraction_rules slow]
write_spef $::env(MEASURE_TREE).spef
read_spef $::env(MEASURE_TREE).spef
source flow/clock_tree_dump.tcl
balance_write_tree $::env(MEASURE_PORTS) $::env(MEASURE_TREE)
puts "clock measure: done"
