Run 04: room for routes in the lanes and the canceller
======================================================

Cause
-----

Run 03 overflowed in the lane regions (about 58% full) and in the canceller region (64% full).

Fix
---

* Global placement is routability driven, which swells cells where the global routes crowd.
* The lane regions reach 280 um into the middle band instead of 180 um.
* The canceller region is filled to 35% instead of 55% and is 200 um wide.
* The global-route capacity adjustments are 0.30, 0.25, 0.10 and 0.10 on met1 to met4.

Result
------

A global route of the placed design (30 rounds, no clock tree) still overflowed by 28,902 tracks, 5,551
gcell edges short of free tracks, worst at the mouth of the write channel between the banks of lanes 7
and 6 (489% of capacity). The lane regions came to 50 to 55%, the canceller to 41%.

Placement timing got worse: WNS -0.75 ns and TNS -34.08 ns at ss, on the updater's ratio paths (about 27
levels of small gates from ``u_updater.snap_mu`` to ``u_updater.g_engine[0].ratio_low``), which spread
with the larger regions.
