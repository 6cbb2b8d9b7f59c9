# Spare cells picture

source flow/settings.tcl
set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $platform/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $platform/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(FLOW_DEF)

# Keep the SRAMs and the spare cells
# Every other cell is unplaced for the picture, so that only these are drawn.
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string first $spare_prefix [$inst getName]] == 0} {
    incr spares
  } elseif {![string match sky130_sram* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}
if {$spares == 0} { error "spare_image: no cell named $spare_prefix* in $::env(FLOW_DEF)" }
puts "spare_image: $spares spare cells drawn"

# Draw the macros and the spares
save_image -width 560 \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false} \
  -display_option {Misc/Instances/Names false} -display_option {{Misc/Detailed view} true} \
  $::env(FLOW_IMAGE)
