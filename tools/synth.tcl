# Synthesis script

# Arguments
lassign $argv out_dir platform sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir

# Run
set_thread_count 8

# Libraries
read_liberty -dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s*} \
  $platform/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $platform/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $platform/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef -library $platform/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef -library $platform/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Design rules
# Keep every register of the text, with its own polarity, so that the sign-off RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n axil_rst_n}

# Lane borders
# Keep each lane's border, so that no register is shared between lanes and a
# lane's logic can be found by query. The other units are built flat: kept
# borders there made synthesis settle every path on the slowest one.
set_keep_hierarchy -ports {pcc_fir_lane}

# Sources
read_rtl -top shamal_pcc {*}$sources
link_design shamal_pcc

# Constraints
read_sdc -read_dir /opt/signoff $sdc

# Clock gates of the text
# Keep each instantiated gate, also one whose enable is constant, because the clock tree is built from them.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *]
if {[llength $gates] > 0} { set_dont_touch $gates }
puts "synthesis: [llength $gates] clock gates kept"

# Build
synthesize -goal speed -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist -flat -paths $out_dir/synth.v

# Reports
report_cell_usage > $out_dir/cells.txt
report_cell_usage -flat > $out_dir/cells_flat.txt
report_design_area > $out_dir/area.txt
report_results > $out_dir/results.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
