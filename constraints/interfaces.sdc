# Port and macro constraints

source /opt/signoff/sdc.tcl

set stream_inputs [get_ports {s_axis_ref_tdata[*] s_axis_ref_tvalid s_axis_comp_tdata[*] s_axis_comp_tvalid m_axis_clean_tready}]
set axil_inputs [get_ports {s_axil_aw* s_axil_w* s_axil_bready s_axil_ar* s_axil_rready}]
set axil_inputs [get_ports -quiet $axil_inputs -filter "direction == input"]
set reset_ports [get_ports {core_rst_n axil_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Transition limit
# The SRAMs' own 0.04 ns limit on address and mask pins is met by no cell, so the flow reads a copy of their
# timing view without it and holds those pins to this design-wide limit instead.
set_max_transition 1.5 [current_design]

# Timing derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate the SRAMs by 10% more, because the kit gives them a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# Reference stream, west edge
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 4.2 [get_ports {s_axis_ref_tdata[*] s_axis_ref_tvalid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {s_axis_ref_tdata[*] s_axis_ref_tvalid}]
set_output_delay {*}$core_outside -max 4.2 [get_ports s_axis_ref_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_ref_tready]

# Composite and cleaned streams, east edge
set_input_delay {*}$core_outside -max 6.1 [get_ports {s_axis_comp_tdata[*] s_axis_comp_tvalid m_axis_clean_tready}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {s_axis_comp_tdata[*] s_axis_comp_tvalid m_axis_clean_tready}]
set_output_delay {*}$core_outside -max 6.1 [get_ports {s_axis_comp_tready m_axis_clean_tdata[*] m_axis_clean_tvalid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {s_axis_comp_tready m_axis_clean_tdata[*] m_axis_clean_tvalid}]

# AXI4-Lite and interrupt, south edge
set axil_outside [at_mean_arrival axil_clk]
set_input_delay {*}$axil_outside -max 7.5 $axil_inputs
set_input_delay {*}$axil_outside -min 0.0 $axil_inputs
set_output_delay {*}$axil_outside -max 7.5 [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_output_delay {*}$axil_outside -min 0.0 [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]

# Asynchronous resets
# Bound each reset port to one core period to its first flops, because the reset is asserted asynchronously
# and released through a synchroniser (directly in scan mode).
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# Leave out the hold check of the reset ports, because their assertion is asynchronous to both clocks.
set_false_path -hold -from $reset_ports
