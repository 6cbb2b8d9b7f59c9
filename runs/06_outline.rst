Run 06: a larger outline at the same aspect ratio
=================================================

Cause
-----

The global route of run 05, with the clock tree in, stopped with 35,975 tracks of overflow after 13
rounds. The router named the cause (GRT-1285): 1,519 nets must cross the vertical line at x = 1,214 um,
and only 1,369 tracks cross it. Along that line the bank of lanes 1 and 6 fills both rows and the history
of engine 0 fills 683 um of the 1,135 um middle band, so only about 450 um of height is left for met1 and
met3. The same holds at the window and at the history of engine 1. The utilization check also read 57.8%
on the placed design, before the clock tree and hold repair, against 55% +- 5.

Fix
---

The core grows by 5% in each direction, from 6,369 sites by 770 rows (2,929.7 by 2,094.4 um) to 6,687
sites by 808 rows (3,076.0 by 2,197.8 um). The aspect ratio stays 1.40, and the die comes to 3,100.9 by
2,225.0 um, 6.90 mm2 against the 7 mm2 limit. The extra height goes into the middle band, so the free
height beside each middle macro rises from about 450 to 555 um, and each lane column gets 37 um wider.

Result
------

======================  ===============  ===============
Placement, ss, func     Run 05           Run 06
======================  ===============  ===============
WNS                     0.00 ns          -0.21 ns
TNS                     0.00 ns          -0.71 ns
Worst hold              +0.14 ns         +0.14 ns
Global route overflow   21,844 tracks    8,860 tracks
(30 rounds, no tree)
Edges short of tracks   238              none reported
Lane region density     50 to 55%        44 to 45%
======================  ===============  ===============

The remaining overflow lies in the canceller region (about 2,100 tracks, vertical, on its internal sums
``east_i``, ``east_q`` and ``quad_*``), at the mouths of the write channels and in the lower end of lane 6.
The canceller region is made 300 um wide at 30% density for the next run.
