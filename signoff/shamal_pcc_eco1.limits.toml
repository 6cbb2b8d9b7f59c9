# Shamal-PCC ECO 1 sign-off limits: the limits of release 1.0, unchanged
kind = "block"
kit = "sky130hd"

# planned size ceiling: twice the 90,000 placed cells of the estimate
cells = 180000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# macro currents for static IR drop: 4 mA per 256x32, 5 mA per 512x32, at 1.80 V
[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 7.2
sky130_sram_2kbyte_1rw1r_32x512_8 = 9.0

# core clock, 106 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.433
uncertainty_ns = [0.05, 0.28]

# AXI4-Lite clock, core clock divided by two
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 18.866
uncertainty_ns = [0.05, 0.28]

# scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.28]

# demodulator interface, east edge
[[timing.port]]
name = "s_axis_comp_*"
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "m_axis_clean_*"
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# reference stream, west edge
[[timing.port]]
name = "s_axis_ref_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# AXI4-Lite and interrupt, south edge, on the AXI4-Lite clock
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# scan data ports in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# sustained throughput and composite-to-cleaned latency from the workload run
[[goal]]
figure = "bench_cycles_per_sample"
max = 32

[[goal]]
figure = "bench_latency_cycles"
max = 5

# outline fixed at RTL freeze: die 3,073.26 by 2,195.04 um, 1.4:1, 55% utilization
[[goal]]
figure = "die_area_um2"
min = 6745000
max = 6746000
