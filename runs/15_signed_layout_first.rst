Run 15: the frozen RTL routed clean, and its whole sign-off run
===============================================================

What was run
------------

The frozen RTL (``7f95176``) on the fixed outline, with the canceller block 450 um wide at 18%, the
reserved-track blockages at the wire's width, gate copies made by the tree builder, and a buffer on
each scan output. ``make signoff SIGNOFF_FLAGS="--record -j 6"`` then ran the whole sign-off in both
modes at the three corners on this layout (5,545 s, most of it in DRC).

Flow results
------------

=========================  ==========  ==========  ==============
                           Placement   Clock tree  Final, extr.
=========================  ==========  ==========  ==============
Setup, ss (core_clk)       +0.25 ns    +0.21 ns    +0.21 ns
Recovery, ss                           +3.23 ns    +1.23 ns
Hold, ff                               +0.10 ns    +0.10 ns
=========================  ==========  ==========  ==============

Global routing left 4,201 tracks of overflow (6,587 in run 14), the canceller block's edges now
nearly clear. Detailed routing and the check after the routed repair found no violation, and no net
is over the antenna ratio. The tree builder copied 493 clock gates, but the tree was no faster: at ss
its registers saw 4.32 to 4.84 ns by the estimate, and 4.35 to 5.35 ns on the final extraction.

Sign-off
--------

::

   PASS  structure    7 of 7    PASS  equiv        6 of 6    PASS  coverage     3 of 3
   PASS  bench       16 of 16   PASS  crossings    4 of 4    PASS  antenna      1 of 1
   FAIL  electrical  17 of 22
         fail slew/func/ss_100C_1v60: 4 pins over; worst antbuf16292/A 1.653 ns (at most 1.5),
              g_lane[7].u_lane.step_i[6]$_DFF_P_/D 1.572 ns (at most 1.5)
   FAIL  slack       45 of 47   (only the pending rows of setup and recovery, which now pass)
   PASS  clocks      16 of 16   PASS  gatesim     24 of 24   PASS  ir           2 of 2
   PASS  rtl          7 of 7    PASS  mutants      2 of 2    PASS  lvs         11 of 11
   OPEN  drc          3 of 4
         fail rule/npc.2: 11 markers, at (1518.08, 251.47), (1615.60, 1665.87), ... um
   FAIL  record       0 of 1    (15 figures written to runs/signoff.csv)
   figures: setup_slack_ns=0.091717 hold_slack_ns=0.084121 die_area_um2=6.7459e+06
            cell_area_um2=1.2327e+06 power_mw=347.31 synth_cells=81183

Setup, recovery, capacitance and the port buffers all passed. The 4 slew pins are two antenna
repeaters, an antenna diode and a flop input, on nets that the routed repair had held to 85% of the
limit on its own extraction. All 11 npc.2 markers sit at the left edge of an ``and2_0``, which abuts a
hold buffer, a repair buffer or another gate there.

Changes that followed
---------------------

* The clock tree is built by the project's own trunk (run 16).
* The routed repair keeps 25% of the slew and capacitance limits in hand.
* ``and2_0`` gets the same site of padding on each side as the tie cell, before every legalisation.
* The rule report's reserved-track rule read every wire of a net with its last box; fixed, it finds
  no shape on a reserved track on this layout, and 34 short met2 pin stubs on clock branch nets.
