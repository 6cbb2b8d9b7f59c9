include = "signoff/shamal_pcc.limits.toml"
design = "design.json"

[files]
synth = "build/shamal_pcc/synth/synth.v"
def = "build/shamal_pcc/6_final.def"
gds = "build/shamal_pcc/6_final.gds"

# Release 2.0's power target: 10% below release 1.1's 364.05 mW (run 25), on the workload run
[[goal]]
figure = "power_mw"
max = 327

# Modes
[[mode]]
name = "func"
sdc = ["constraints/shamal_pcc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shamal_pcc_shift.sdc"]

# Ports that the specification's port table leaves to the implementation
[[timing.port]]
name = "core_clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "axil_clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "*_rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_mode"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_en"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Functional ports in scan shift, held to their functional budgets
[[timing.port]]
name = "s_axis_comp_*"
modes = ["shift"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "m_axis_clean_*"
modes = ["shift"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "s_axis_ref_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# SRAM macros, with antenna gate areas in the flow's copy of their LEF
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/platform/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/platform/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit's typical SRAM view limits these pins to a 0.04 ns slew, which no cell of the library drives; the SDC's design-wide limit holds them"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released through a two-flop synchroniser in each domain that uses them"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses every reset synchroniser, so the tester drives the flops' clears directly"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and their output gates are added by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the last scan chain passes from the core clock to the AXI4-Lite clock"

# Inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "address bits 1:0 are ignored, since every register is a 32-bit word (Shamal-PCC interface, section Register map)"

[[allow]]
what = "unread_input"
names = ["s_axis_ref_tdata[12]", "s_axis_ref_tdata[13]", "s_axis_ref_tdata[14]", "s_axis_ref_tdata[15]",
         "s_axis_ref_tdata[28]", "s_axis_ref_tdata[29]", "s_axis_ref_tdata[30]", "s_axis_ref_tdata[31]",
         "s_axis_comp_tdata[12]", "s_axis_comp_tdata[13]", "s_axis_comp_tdata[14]", "s_axis_comp_tdata[15]",
         "s_axis_comp_tdata[28]", "s_axis_comp_tdata[29]", "s_axis_comp_tdata[30]", "s_axis_comp_tdata[31]"]
reason = "stream inputs carry 12-bit I in tdata[11:0] and 12-bit Q in tdata[27:16]; bits 15:12 and 31:28 are ignored on input (Shamal-PCC interface, section Streams)"
