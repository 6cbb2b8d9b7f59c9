Run 14: fixed outline, reset copies and a registered queue head
===============================================================

What was run
------------

The first layout of the RTL with the reset copies and the registered estimate queue head (commit
``9a6cfdb``), on the outline fixed at RTL freeze (3,073.26 by 2,195.04 um die), with the reserved-track
blockages widened to the whole keep-out, and the clock gates meant to be copied by the tree builder.
Before it, the sign-off command's slack and electrical checks were run on run 13's layout.

Sign-off checks on run 13
-------------------------

``signoff run --only slack,electrical`` on run 13 (RTL of run 11)::

   FAIL  slack  44 of 45 items passed
         fail recovery/func/ss_100C_1v60: -0.13141 ns, u_core_reset.stage[1]$_DFF_PN0_/Q to
         g_lane[0].u_lane.clear_select[0]$_DFF_PN0_/RESET_B; 25 of 928 endpoints miss
   FAIL  electrical  18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

Setup passed at every corner and mode with the 0.20 ns margin of the routed repair, and the slew and
capacitance items passed. Only recovery on the single reset net and one unbuffered scan output
remained.

Results of run 14
-----------------

=========================  ==========  ==========  ==============
                           Placement   Clock tree  Final, extr.
=========================  ==========  ==========  ==============
Setup, ss (core_clk)       -0.07 ns    +0.03 ns    -0.94 ns
Recovery, ss                           +0.44 ns    -0.60 ns
Hold, ff                               +0.10 ns    +0.09 ns
=========================  ==========  ==========  ==============

* The tree builder copied no gate: the placement hook's setting to keep logic cones stays in the database
  and bars copies (its warning CTS-0933). Latency at ss was 4.41 to 4.80 ns by the estimate.
* Global routing left 6,587 tracks of overflow, against 3,636 in run 13. Most of it lay along the
  canceller block's west edge (horizontal) and its north and south edges (vertical), where the partial
  sums enter the block. Detailed routing ended with 3 violations, and with the route not closed the check
  found 2,252 nets over the antenna ratio.
* Each reset copy was cleared by the synchroniser's output. That net, which spans the die, was buffered
  into a chain of 45 buffers and missed recovery by 0.60 ns, because the timing repair does not work on
  recovery paths. The worst setup path, -0.94 ns, runs through the canceller's adder tree from a register
  whose output wire goes round the crowded block edge (1.0 ns slew).

Changes that followed
---------------------

* Each reset copy is cleared by the reset pin and loads the synchroniser's last stage, so its release is
  a one-cycle data path (commit ``7f95176``).
* The canceller block is 450 um wide at 18% density in place of 300 um at 30%.
* The widened blockages are taken back: run 12 had shown that they neither keep the via pads out nor
  route clean.
* The clock stage frees the gates for copying while the tree is built.
* Each scan output gets a buffer next to its pin.
