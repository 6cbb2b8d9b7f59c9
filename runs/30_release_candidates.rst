Runs 30 to 33: release 2.0 candidates and the utilization band
===============================================================

What was run
------------

Each candidate was built with ``make gds`` from a fresh checkout into an
empty folder, at the flow's fixed 8 threads. ``checks/utilization.py``
ran on each final DEF, and ``signoff run signoff/shamal_pcc.toml --only
power`` on runs 30 and 31. Run 31's clock report ran on the flow's own
extraction at the three corners. No whole sign-off ran on these layouts.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Setup, ss
     - Hold, ff
     - Overflow
     - Utilization
     - ``power_mw``
   * - 30 (c1)
     - ``d31141a``
     - M1, M2 in two halves, spare cells, reset trees, monitor in the
       canceller's region
     - +0.26 ns
     - +0.08 ns
     - 8,389
     - 55.59%
     - 310.13
   * - 31 (c1b)
     - ``d31141a`` with the two flow changes of ``a3badf6`` and
       ``67585fd``
     - clkbuf_8 leaves in the clock tree
     - +0.22 ns
     - +0.10 ns
     - 6,452
     - 55.43%
     - 307.59
   * - 32 (c2)
     - ``67585fd``
     - run 31 with M3
     - +0.17 ns
     - +0.10 ns
     - 9,280
     - 55.70%
     - not measured (the power run was stopped)
   * - 33 (c3)
     - ``0be46f0``
     - run 32 without M3
     - +0.22 ns
     - +0.10 ns
     - 6,452
     - 55.43%
     - not run

Setup and hold are the flow's own, on its extraction. Run 33's routed DEF
is byte for byte run 31's (SHA-256 ``d31435cd0649...``), so the flow
repeats exactly, and run 31's power figure stands for run 33.

Utilization
-----------

Run 30 came out at 55.59%, over the band's 55.5%. Its clock tree drove
clusters of about 15 registers from 1,713 clkbuf_16 leaves (25 um2 each).
Run 31 clusters them under clkbuf_8 leaves (``cts_leaf_buffer``), which
took 10,838 um2 and 2.5 mW off at unchanged timing. Its clock report gave
core_clk skew 0.496 ns and insertion 3.677 ns at ss, 0.264 and 2.032 ns at
tt, 0.166 and 1.353 ns at ff.

Run 32 added M3 and came out at 55.70%. Its netlist differs from run 31's
by two clock gates and one flop in the fine delay, but the placement
and repair added 18,000 um2 more, most of it repair buffers (rebuffer
+4,537 um2, logic +5,489 um2) and clock tree (+4,834 um2). The layout's
cell area thus moves by as much as the band's margin between nearly equal
netlists, and run 33 without M3 is in the band by 4,600 um2 only. That is
a weakness of release 2.0: a later change can take it over the band
without a cause of its own.

Other attempts on the area, judged on run 30's databases and not taken:

* No setup repair on the global routes, where the estimate read -2.64 ns
  against +0.26 ns after extraction: the layout lost 15,700 um2, but the
  routed repair left -0.75 ns on the AXI4-Lite read path and the updater.
* Global placement without timing: 7,530 buffers in place of 9,625, but
  17,500 um2 more in all, from sizing and slew buffers, at the clock tree.
* Synthesis for area or balance in place of speed: the same netlist.
* ``repair_timing -recover_power`` behind the tree: 24 um2.

Congestion
----------

``flow/scripts/congestion_map.py`` on run 31's global route: 6,452
tracks over the adjusted capacity, most of them horizontal in the south
lane row where lane 6's and lane 5's logic reaches the middle band (x
1,200 to 1,800 um, y 400 to 800 um, 830, 538 and 522 tracks in its three
worst 200 um bins), as in release 1.0. The detailed route has no
violation.
