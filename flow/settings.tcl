# Flow settings by stage

# Run
set flow_threads 8

# Corners
set corner_views {
  slow sky130_fd_sc_hd__ss_100C_1v60.lib
  fast sky130_fd_sc_hd__ff_n40C_1v95.lib
}

# Floorplan
# Outline fixed at RTL freeze: 1.4 to 1 at 55% of the cell and macro area measured on a routed layout
set core_width [expr {6627 * 0.46}]
set core_height [expr {797 * 2.72}]
set core_margin_x 12.42
set core_margin_y 13.6
set west_column 130.0
set east_column 150.0
set write_channel 50.0
set macro_halo 6.0
# Reach 280 um into the middle band, so that a lane of about 92,000 um2 of cells with padding fills
# about half of its region and leaves room for its wires.
set lane_region_reach 280.0
# Hold the canceller at the east edge in a block this wide, filled to this density by its own cells.
# The partial-sum buses enter it across its west, north and south edges, which overflowed in run 14's
# global route at 300 um and 30%, so the block is half as wide again and about 30% taller.
set canceller_width 450.0
set canceller_density 0.18
set tap_distance 14

# Power grid
set strap_width 1.6
set met4_strap_tracks 32
set met5_strap_width 1.6
set met5_strap_pitch 27.2

# Placement
set place_density 0.62
# Cells whose npc shapes break the npc spacing rule when they abut some gates: a tie cell, and the
# smallest AND gate, at which run 15's sign-off found all 11 npc.2 markers.
set npc_padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set place_seed 1
set reset_port_names {core_rst_n axil_rst_n}

# Reset trees
# Every unit's reset copy, and each synchroniser named here, stands at the centre of its own loads. A net
# behind a reset root with at least the least count of set and clear pins gets a buffer tree: leaves of
# at most the given loads and span, and branches of at most the given fanout. Buffers are chosen by the
# estimated load in pF, the smallest whose bound covers it.
# The stream gates' synchronisers drive stream ports, so they stand by their loads at the stream edges.
set reset_moved_synchronisers {u_ref_gate u_stream_gate}
set reset_pins {RESET_B SET_B}
set reset_trace_depth 5
set reset_tree_min_loads 4
set reset_leaf_loads 24
set reset_leaf_span 300.0
set reset_branch_fanout 8
set reset_branch_span 1200.0
set reset_buffers {sky130_fd_sc_hd__buf_4 0.060 sky130_fd_sc_hd__buf_8 0.150 sky130_fd_sc_hd__buf_12 10.0}
set reset_tree_max_slew 0.60
# A tree net over the slew limit whose farthest load is nearer than this to its driver gets no repeater,
# since its slew then comes from the driver and its inputs.
set reset_repeater_reach 250.0

# Spare cells
# Groups of gates and scan flops for later metal changes, about 1% of the placed cells, on a grid over the
# core with twice the density around the units named here. The tie cell's low output ties every input of
# its group, clock and reset included, so that the flops hold still.
set spare_prefix spare_
set spare_group_count 72
set spare_cells {
  inverter_a sky130_fd_sc_hd__inv_2
  inverter_b sky130_fd_sc_hd__inv_2
  nand_a sky130_fd_sc_hd__nand2_1
  nand_b sky130_fd_sc_hd__nand2_1
  nor_a sky130_fd_sc_hd__nor2_1
  nor_b sky130_fd_sc_hd__nor2_1
  mux sky130_fd_sc_hd__mux2_1
  and_or sky130_fd_sc_hd__a21oi_1
  or_and sky130_fd_sc_hd__o21ai_1
  and_or_pair sky130_fd_sc_hd__a22oi_1
  or_and_pair sky130_fd_sc_hd__o22ai_1
  flop sky130_fd_sc_hd__sdfxtp_1
  reset_flop sky130_fd_sc_hd__sdfrtp_1
}
set spare_tie sky130_fd_sc_hd__conb_1
set spare_dense_units {{u_canceller} {u_regs u_axil_slave}}
set spare_dense_radius 320.0
# Keep each group this far from an SRAM, so that legalisation does not push it into the keep-out.
set spare_macro_clearance 20.0

# Clock tree
set cts_max_skew 0.45
# Aim clock pins at 0.25 ns at the slow corner, which is about the 0.15 ns limit at typical.
set cts_max_slew 0.25
set cts_cluster_size 64
set cts_cluster_diameter 150
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# Drive each cluster of registers with a clkbuf_8: the tree builder's clkbuf_16 leaves drove about 15
# registers each, and the smaller leaves took 10,800 um2 and 2.5 mW off trial c1 at the same skew limit.
set cts_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set clock_balance_cell sky130_fd_sc_hd__clkbuf_2
set clock_balance_step 0.3
set clock_balance_limit 12
set hold_margin 0.10
# Clock balance on the routed layout: the sign-off extraction's latest sink arrival and spread at the slow
# corner are brought under the requirements' insertion delay of 4.0 ns and skew of 0.6 ns less 0.04 ns
# each, which the later clock pin rerouting and repair may take. A new pad is counted at a clkbuf_4's
# delay before one clock cell at ss, and taking a pad out at 0.7 of its own delay (run 47's layout: 0.26
# of 0.43 ns for a trunk pad, 0.21 of 0.26 ns for a leaf pad).
set clock_balance_upper 3.96
set clock_balance_span 0.56
set clock_balance_rounds 3
set clock_balance_pad_delay 0.2
set clock_balance_removal_share 0.7

# Routing
set route_adjustments {met1 0.30 met2 0.25 met3 0.10 met4 0.10}
# Stop detailed routing after this many seconds, with what is left reported.
set route_time_limit 1800
set routed_repair_rounds 3
set routed_setup_margin 0.20
# The sign-off extraction found 4 pins up to 10% over the slew limit where the routed repair had kept 15%.
set routed_limit_margin 25
# Rule 1's reach of clock branch wires on met1 and met2 from a pin, rounds of rerouting to meet it, and
# the shifts along the row, in multiples of 8 sites, that move a cell where rerouting can't
set clock_pin_reach 1.0
set clock_stub_rounds 2
set clock_stub_shifts {3.68 -7.36 11.04 -14.72 18.40}

# Fill
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
