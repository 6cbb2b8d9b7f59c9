Run 07: a wider canceller region and the first detailed route
=============================================================

Cause
-----

Run 06 left about 2,100 tracks of overflow in the canceller region, on its internal sums.

Fix
---

The canceller region is 300 um wide and filled to 30% (35.6% after global placement with the cells that
join it). The design went on through the clock tree, global and detailed routing.

Result
------

=========================  ===============  ===============  ===============
ss, func                   Placement        Clock tree       Global route
=========================  ===============  ===============  ===============
WNS                        -0.96 ns         -1.11 ns         -3.97 ns
core_clk worst slack       +0.29 ns         -0.27 ns         -3.97 ns
Recovery worst slack       -0.96 ns         -1.11 ns         -3.87 ns
Hold, ff                   +0.14 ns         +0.10 ns         -0.07 ns
=========================  ===============  ===============  ===============

Global routing finished with 15,227 tracks of overflow (8,203 gcell edges, 4.2% of the die above
capacity, worst 140% at (1794, 497) um), mostly at the band-side ends of the paired lanes 1 and 2, and 5
and 6, and in the canceller region. The flow had no repair on the global routes, so long detours made
the worst path: ``u_canceller.east_q[7][22]`` drove 0.24 pF with a 3.5 ns slew. The clock network delay
at the registers reached 7.3 ns on the routes' parasitics.

The recovery misses came from run 02's fix. With the synchronisers at the south edge, their outputs had
to cross the whole die to lane 1 (north) within one period (``g_lane[1].u_lane.clear_select[0]/RESET_B``
at 10.47 ns).

Detailed routing converged slowly: 20,829 violations after the first pass, 766 after the fifth and 292
after the ninth, when the run was stopped in favour of run 08.
