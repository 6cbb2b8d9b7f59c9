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
# A new clock gate with at most this many registers drives them itself, as this cell, with no tree.
# Driven so, 30 registers had a clock slew of 452 ps at tt against the sign-off command's 150 ps, although
# the skew then passed (ECO round 16), so every new gate gets a tree.
set eco_gate_drive_limit 0
# Cell of every new clock gate. Synthesis maps the gates to sdlclkp_2, which gave the cleaned sum's gate
# 0.48 ns at ss into the wire to its tree's root (run 23).
set eco_gate_cell sky130_fd_sc_hd__sdlclkp_4
# A new clock gate may take the clock from a release gate this far away, in microns.
set eco_feed_reach 300.0
set eco_feed_tries 8
# Cell of the feed buffer beside the release clock net. A clkbuf_4 took 0.41 to 0.45 ns at ss into the
# wire to its gate, with a 0.22 to 0.28 ns edge (run 23).
set eco_feed_cell sky130_fd_sc_hd__clkbuf_8
# 1 moves each new gate beside its feed and hangs it on the release net, 0 puts a feed buffer there; the
# direct feed left the block sums 0.14 ns short (ECO round 15).
set eco_feed_direct 0
# New registers are clocked at the release registers' mean arrival, but for the registers of the gates
# named here, which are clocked this much later or earlier, in ns. The monitor's deepest paths run from
# its operand register through the squarer and an adder to the two sums and the cleaned block sum (8.5 ns
# at ss), so the operand register is clocked early and the two running sums late.
set eco_clock_offsets {
  u_power.u_operand_gate.u_cell -0.15
  u_power.u_comp_sum_gate.u_cell 0.15
  u_power.u_clean_sum_gate.u_cell 0.15
}

# Routing
# 1 lets the repair on the global routes buffer nets that join only release cells; 0 leaves them to the
# repair on extracted wires.
set eco_global_repair_release_nets 0
# Rounds of the repair on extracted wires: the main flow's three left the new sums 0.05 ns short.
set eco_repair_rounds 5

# Scan
# New flops farther apart than this along their location order start a new segment of a chain.
set eco_scan_segment_gap 300.0
