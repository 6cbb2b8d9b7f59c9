Run 02: reset synchronisers beside the reset ports
==================================================

Cause
-----

The reset synchronisers' first stages are bound to their reset port by one core period. The placer put
the synchronisers near the middle of their loads, at about (855, 600) um, while the reset ports stand at
(1418, 0) um on the south edge. The port net then needed a chain of 40 slew buffers, and
``core_rst_n`` reached ``u_regs_reset.stage[0]/D`` after 9.50 ns against 8.96 ns required.

Fix
---

After global placement, the first loads of ``core_rst_n`` and ``axil_rst_n`` and the two stages of each
synchroniser (16 cells) are moved next to the ports before repair and legalisation. Their outputs reach
the rest of the die on a register path of a full period, which repair buffers.

Result
------

======================  ===============  ===============
Placement, ss, func     Before           After
======================  ===============  ===============
WNS                     -0.54 ns         -0.06 ns
TNS                     -0.95 ns         -0.06 ns
Worst hold              +0.14 ns         +0.14 ns
Reset port to first     -0.54 ns         +5.48 ns
stage, slack
======================  ===============  ===============

The worst path is now ``u_updater.g_engine[1].part_q2[23]`` (-0.06 ns), inside the updater's
arithmetic, and the worst recovery check from the synchronisers is met by 0.19 ns. The placement goal of
a WNS within 5% of the period (-0.47 ns) is met.

Region densities after global placement
---------------------------------------

=============  ======  ==========  ==========  =======
Zone           Cells   Cell um2    Free um2    Density
=============  ======  ==========  ==========  =======
lane_0         8018    92188       158923      58.0%
lane_1         7910    91908       156889      58.6%
lane_2         7993    91843       159456      57.6%
lane_3         7890    91723       159384      57.5%
lane_4         7878    91814       158328      58.0%
lane_5         7994    91936       158400      58.0%
lane_6         7910    92061       155833      59.1%
lane_7         8098    93008       157867      58.9%
canceller      2483    41883       65493       63.9%
west_column    2404    4178        183858      2.3%
middle_band    65240   517266      1987411     26.0%
rows_between   3701    11184       254888      4.4%
=============  ======  ==========  ==========  =======
