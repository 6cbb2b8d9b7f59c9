# Layout picture

set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $platform/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $platform/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(FLOW_DEF)

# Draw cells and macros without supplies, tracks and fill
save_image -width 560 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false} \
  -display_option {{Instances/Physical/Fill cell} false} -display_option {{Misc/Detailed view} true} \
  -display_option {Misc/Instances/Names false} \
  $::env(FLOW_IMAGE)
