include = "signoff/shamal_pcc_eco1.limits.toml"
design = "eco/design.json"

# The ECO's synthesized netlist is the patched RTL's, which equiv compares with the ECO layout
[files]
synth = "build/eco1/synth/synth.v"
def = "build/eco1/6_final.def"
gds = "build/eco1/6_final.gds"

# Release 1.0's routed layout is the ECO's start
# The ECO keeps the ports, pin shapes and order, outline, the place of every release 1.0 cell and the clock
# tree. Its new clock gates and flops join the tree as sinks, and the cells that clock them are new cells of
# the tree: the trees under the new gates (clkbuf_*eco1_*), the buffers that feed the gates from release
# clock nets (eco1_clock_feed*) and the delay cells that bring a gate's registers to their aim
# (eco1_clock_delay*).
[frozen]
start = "build/shamal_pcc/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The release cells that the ECO sweeps were listed by flow/scripts/eco_cells.py --removed-out from the
# ECO layout, and change only when the patch or the ECO flow changes. Antenna diodes are left out, since
# the frozen check does not count them.
except = [
  "u_power.*", "u_regs.held_clean_power*", "u_regs.u_held_gate*", "clkbuf_*eco1_*", "eco1_clock_feed*", "eco1_clock_delay*",
  "_30157_", "_30343_", "_30346_", "_30347_", "_30348_",
  "_30349_", "_30350_", "_30352_", "_30353_", "_30354_", "_30355_", "_30356_", "_30357_", "_30358_",
  "_30359_", "_30360_", "_30361_", "_30362_", "_30366_", "_30367_", "_30388_", "_30389_", "_30390_",
  "_30391_", "_30392_", "_30393_", "_30394_", "_30395_", "_30396_", "_30405_", "_30406_", "_30407_",
  "_30408_", "_30420_", "_30421_", "_30425_", "_30426_", "_30428_", "_30429_", "_30430_", "_30431_",
  "_30432_", "_30433_", "_30434_", "_30616_", "_30617_", "_30618_", "_30625_", "_30626_", "_30627_",
  "_30628_", "_30629_", "_30638_", "_30639_", "_30640_", "_30641_", "_30642_", "_30643_", "_30644_",
  "_30645_", "_30646_", "_30647_", "_30648_", "_30649_", "_30650_", "_30652_", "_30653_", "_30654_",
  "_30657_", "_30658_", "_30659_", "_30660_", "_30661_", "_30662_", "_30663_", "_30664_", "_30665_",
  "_30666_", "_30667_", "_30668_", "_30669_", "_30670_", "_30671_", "_30672_", "_30673_", "_30674_",
  "_30675_", "_30676_", "_30677_", "_30678_", "_30679_", "_30680_", "_30681_", "_30682_", "_30684_",
  "_30685_", "_30686_", "_30687_", "_30688_", "_30689_", "_30690_", "_30691_", "_30692_", "_30694_",
  "_30695_", "_30696_", "_30697_", "_30698_", "_30701_", "_30702_", "_30703_", "_30704_", "_30705_",
  "_30707_", "_30708_", "_30709_", "_30710_", "_30711_", "_30712_", "_30715_", "_30716_", "_30717_",
  "_30718_", "_30719_", "_30720_", "_30721_", "_30722_", "_30723_", "_30724_", "_30727_", "_30729_",
  "_30730_", "_30731_", "_30732_", "_30733_", "_30734_", "_30735_", "_30736_", "_30739_", "_30741_",
  "_30742_", "_30933_", "_30934_", "_30935_", "_30936_", "_30937_", "_30938_", "_30939_", "_30941_",
  "_30942_", "_30943_", "_30944_", "_30945_", "_30946_", "_30948_", "_30950_", "_30951_", "_30952_",
  "_30955_", "_30956_", "_30957_", "_30958_", "_30959_", "_30960_", "_30962_", "_30963_", "_30997_",
  "_30998_", "_30999_", "_31000_", "_31001_", "_31005_", "_31006_", "_31007_", "_31008_", "_31009_",
  "_31010_", "_31014_", "_31016_", "_31017_", "_31018_", "_31020_", "_31021_", "_31022_", "_31023_",
  "_31037_", "_31038_", "_31039_", "_31040_", "_31041_", "_31042_", "_31044_", "_31045_", "_31051_",
  "_31054_", "_31055_", "_31063_", "_31065_", "_31066_", "_31067_", "_31073_", "_31074_", "_31079_",
  "_31080_", "_31081_", "_31083_", "_31084_", "_31085_", "_31086_", "_31088_", "_31089_", "_31090_",
  "_31091_", "_31092_", "_31093_", "_31094_", "_31095_", "_31096_", "_31097_", "_31098_", "_31099_",
  "_31104_", "_31105_", "_31107_", "_31108_", "_31109_", "_31110_", "_31111_", "_31112_", "_31116_",
  "_55718_", "_55719_", "antbuf18009", "antbuf18021", "antbuf18023", "antbuf18025", "antbuf18029",
  "antbuf18640", "load_slew12147", "load_slew12150", "load_slew12153", "load_slew12323", "load_slew12461",
  "load_slew12477", "load_slew12478", "rebuffer10604", "rebuffer10605", "rebuffer10606", "rebuffer10607",
  "rebuffer10609", "rebuffer10610", "rebuffer10617", "rebuffer10618", "rebuffer10772", "rebuffer10773",
  "rebuffer10851", "rebuffer10916", "rebuffer10940", "rebuffer10941", "rebuffer11022", "rebuffer12906",
  "rebuffer12934", "rebuffer14712", "rebuffer14715", "rebuffer14732", "rebuffer14733", "rebuffer14817",
  "rebuffer15175", "rebuffer15177", "rebuffer15178", "rebuffer15179", "rebuffer15323", "rebuffer15324",
  "rebuffer15543", "rebuffer15544", "rebuffer15579", "rebuffer16659", "rebuffer16660", "rebuffer16661",
  "rebuffer17023", "rebuffer1793", "rebuffer4239", "rebuffer4246", "rebuffer4247", "rebuffer4260",
  "rebuffer4261", "rebuffer4262", "rebuffer4264", "rebuffer4265", "rebuffer4273", "rebuffer4274",
  "rebuffer4277", "rebuffer4278", "rebuffer4279", "rebuffer4280", "rebuffer4288", "rebuffer4289",
  "rebuffer4292", "rebuffer4296", "rebuffer4297", "rebuffer4318", "rebuffer4319", "rebuffer4320",
  "rebuffer4324", "rebuffer4325", "rebuffer7850", "rebuffer7851", "rebuffer7872", "rebuffer7879",
  "rebuffer7880", "rebuffer8036", "rebuffer8039", "rebuffer8040", "rebuffer8042", "rebuffer8047",
  "rebuffer8077", "rebuffer8078", "rebuffer8082", "rebuffer8403", "rebuffer8419", "rebuffer8449",
  "rebuffer8452", "rebuffer8476", "rebuffer8477", "rebuffer8478", "rebuffer8483", "rebuffer8484",
  "rebuffer8488", "rebuffer9364", "rebuffer9426", "rebuffer9455", "rebuffer9463", "rebuffer9465",
  "rebuffer9466"
]
reason = "the ECO adds the power monitor's flops, its clock gates, the held register of CLEAN_POWER and the trees and feed buffers under those gates to the clock tree, and removes the release gates, repair buffers and antenna buffers that drove only the register file's old read select or the sweep left without a load, and the scan link buffers where the chains are cut again"

# Goals of the ECO on the frozen figures: no release 1.0 cell moved, and the cells added within the
# review's estimate of the change (design review finding DR-20)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2200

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
