Run 08: repair on the global routes, synchronisers in the middle
================================================================

Cause
-----

Run 07 had no repair between global and detailed routing, and its recovery checks failed because the
reset synchronisers stood at the south edge, a die height away from the lanes of the north row.

Fix
---

* The route stage repairs slew, capacitance, setup and hold on the parasitics of the global routes,
  legalises and routes globally again before antenna repair and detailed routing.
* The reset synchronisers and the first loads of the reset ports are moved to the middle of the core,
  straight above the ports.

Result
------

=========================  ===============  ===============  ===============
ss, func                   Placement        Clock tree       Global route
=========================  ===============  ===============  ===============
WNS                        -1.11 ns         -6.48 ns         -3.61 ns
TNS                        -40.33 ns
core_clk worst slack                        -0.33 ns         -3.42 ns
Reset port bound                            -6.48 ns         +2.83 ns
Recovery worst slack                        -4.46 ns         -3.61 ns
Hold, ff                   +0.15 ns         +0.03 ns         -0.22 ns
=========================  ===============  ===============  ===============

The move made things worse, and the chain from ``axil_rst_n`` to its synchroniser showed why. It ran
through dozens of slew buffers placed at (1250, 500), (1826, 508) and (1543, 775) um in turn, which are
the edges of the paired lane regions of lanes 5 and 6. The ports stand at the middle of the south edge,
inside these regions. Buffers added by repair join no group, and the tools keep such cells out of a
region, so every buffer on the straight way up was pushed to the nearest edge outside it. Lane-internal
nets got the same detours, such as the canceller's ``load_slew16032`` driving 0.18 pF with a 3.3 ns slew.

Global routing left 12,886 tracks of overflow, and detailed routing was stopped at 4,405 violations in
its fifth pass.
