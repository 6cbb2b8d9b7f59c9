# Design set-up

source flow/settings.tcl
set platform $::env(FLOW_PLATFORM)
set results $::env(FLOW_RESULTS)
file mkdir $results

# Threads
set_thread_count $flow_threads

# Technology and cells
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $platform/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $platform/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Slow corner views
read_liberty $platform/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $platform/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $platform/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Design
if {[info exists ::env(FLOW_DB)]} {
  read_db $::env(FLOW_DB)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design shamal_pcc
}

# Constraints and wire values
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s*}
