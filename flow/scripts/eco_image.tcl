# ECO cells picture

set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $platform/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $platform/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(FLOW_DEF)

# Mark the cells that the ECO added
# Every other standard cell is unplaced for the picture, since a picture without the window has no highlights.
set listing [open $::env(FLOW_ECO_CELLS)]
set wanted [dict create]
foreach name [split [string trim [read $listing]] "\n"] { dict set wanted $name 1 }
close $listing
set marked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $wanted [string map {\\ {}} [$inst getName]]]} {
    incr marked
  } elseif {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}
if {$marked != [dict size $wanted]} {
  error "eco_image: [dict size $wanted] cells listed, $marked found in $::env(FLOW_DEF)"
}
puts "eco_image: marked $marked cells"

# Draw the macros and the marked cells
save_image -width 400 \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Misc/Instances/Names false} -display_option {{Misc/Detailed view} true} \
  $::env(FLOW_IMAGE)
