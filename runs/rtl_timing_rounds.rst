RTL timing rounds at placement
==============================

Each round synthesized the full design and placed it at the trial outline.
Timing is placement-stage timing at ss, 1.60 V, 100 C in ``func``, with
scan flops, clock gates, 5% OCV and 0.28 ns setup uncertainty, ideal
clocks. Every path through an SRAM rests on the kit's typical-only view,
derated by 10%, so those figures are estimates.

.. list-table::
   :header-rows: 1

   * - Round
     - RTL
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - 1
     - ``4ae51c8``
     - -3.07
     - -92.7
     - coefficient read-back into the register file (constraint and
       placement problems of the first flow run also showed here)
   * - 2
     - ``4ae51c8``
     - -2.39
     - -62.0
     - updater delta bus to lane 4's update adder
   * - 3
     - ``1341d63``
     - -3.10
     - -253.8
     - lane 4 accumulator, built as a ripple adder
   * - 4
     - ``9c411dd``
     - -2.96
     - -92.3
     - canceller ``east`` to ``quad`` stage, a weak cell on a long wire

Round 2 to 3
------------

The delta bus runs from the updater in the middle band to lanes up to
1.3 mm away and met the update adder in the same cycle (-2.39 ns). The
multiplier's first stage held the Booth select and four carry-save levels
(-1.86 ns), and one clear select drove 72 accumulator bits (-0.17 ns). The
lane now registers the delta on arrival while the engines take their
error one cycle earlier, two carry-save levels moved into the second
multiplier stage, and the clear select has four copies. These paths left
the list, but round 3 was worse overall.

Round 3 to 4
------------

Round 3's report showed every wide adder built as a ripple chain (24
levels in the lane accumulator). Synthesis had kept every unit as its own
module, and then settled all paths on the slowest one. Its slowest paths
were the canceller's 2-to-1 sum with the rounding folded in (-3.4 ns in
the synthesis estimate) and two chained subtractions into the fine
delay's protection limit (-1.8 ns). The canceller now sums and rounds in
two stages, which leaves 20 cycles of estimate margin, and the limit's
candidate is registered a cycle before its comparison. Synthesis keeps
only the lane borders and builds for speed. The estimate's miss fell from
1.37 ns to 0.66 ns.

Open after round 4
------------------

Round 4 still misses by 2.96 ns. The worst paths are now set by placement:
a weak cell driving a long wire into the canceller's tree (its region is
only 6.4% full, so its cells scatter), the lane 4 multiplier with a
2.6 ns slew, and the coefficient read-back from the eight lanes into the
register file (-2.15 ns). The placement-stage target (WNS of -0.47 ns or
better) is not met yet.
