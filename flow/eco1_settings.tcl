# ECO 1 settings by step

# Patch
set eco_prefix eco1_
# Registers of release 1.0 whose input cones the change rewrites, as patterns of the register names and
# the pin. New registers and clock gates are found by name. The equivalence check of the patched layout
# shows whether this list is complete.
set eco_changed_pins {
  {u_regs.resp_rdata*$_DFF_P_ D}
  {u_regs.resp_error* D}
}

# Placement
# Share of its way to the middle of its gate's registers by which each new register moves after placement
set eco_gather_share 0.7

# Clock
# A new clock gate may take the clock from a release gate this far away, in microns.
set eco_feed_reach 300.0
set eco_feed_tries 8
set eco_feed_cell sky130_fd_sc_hd__clkbuf_4
# New registers are clocked at the release registers' mean arrival, but for these gates' registers, which
# are clocked this much later or earlier, in ns. The squarer is the deepest new logic, on paths from the
# phase register and the canceller's registers, while the registers behind it have time to spare. The
# offsets trade the squarer's setup slack against the skew limit, since the release sinks start at about
# 3.17 ns at ss.
set eco_clock_offsets {
  u_power.u_square_gate.u_cell 0.2
  u_power.u_comp_sum_gate.u_cell 0.15
  u_power.u_clean_sum_gate.u_cell 0.15
  u_power.u_phase_gate.u_cell -0.1
}

# Routing
# Rounds of the repair on extracted wires: the main flow's three left the new sums 0.05 ns short.
set eco_repair_rounds 5

# Scan
# New flops farther apart than this along their location order start a new segment of a chain.
set eco_scan_segment_gap 300.0
