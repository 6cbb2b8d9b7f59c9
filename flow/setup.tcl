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

# Timing views
# Stages from the clock tree on read the slow and the fast corner together. The SRAMs have a typical view
# only, so it serves both corners, derated by the SDC.
set sram_views [list $platform/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  $platform/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
if {[info exists flow_corners] && [llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    read_liberty -corner $corner $platform/lib/[dict get $corner_views $corner]
    foreach view $sram_views { read_liberty -corner $corner $view }
  }
} else {
  read_liberty $platform/lib/[dict get $corner_views slow]
  foreach view $sram_views { read_liberty $view }
}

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
source flow/wire_rc.tcl
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s*}

# Repair with the test ports' own nets
# The functional constraints hold scan_en and scan_mode at 0, which hides the slew of their nets from repair,
# while sign-off holds every pin to the slew limit (run 36: 35 scan enable pins of clock gates up to
# 1.571 ns at ss; run 46: the reset copies' test bypass selects up to 2.306 ns).
proc repair_design_with_test_ports {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
