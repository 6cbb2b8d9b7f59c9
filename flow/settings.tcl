# Flow settings by stage

# Run
set flow_threads 8

# Floorplan
set core_width [expr {6369 * 0.46}]
set core_height [expr {770 * 2.72}]
set core_margin_x 12.42
set core_margin_y 13.6
set west_column 130.0
set east_column 150.0
set write_channel 50.0
set macro_halo 6.0
# Reach 180 um into the middle band, so that a lane of about 92,000 um2 of cells with padding fills
# under 60% of its region.
set lane_region_reach 180.0
set tap_distance 14

# Power grid
set strap_width 1.6
set met4_strap_tracks 32
set met5_strap_width 1.6
set met5_strap_pitch 27.2

# Placement
set place_density 0.62
set place_seed 1
