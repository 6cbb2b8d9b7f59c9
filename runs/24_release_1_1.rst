Run 24: release 1.1 with run 23's layout
========================================

What was run
------------

Commit ``7356445`` was cloned afresh beside the project with an empty
``build/`` folder, and ``make release-1.1 SIGNOFF_FLAGS="--record -j 8"``
ran as in run 23. The commit differs from run 23's ``4f0e52a`` only in
``signoff/pending`` (the cells-added row removed), documents and run
records, so the layout is round 14's: the release 1.0 DEF has SHA-256
``dba91889...`` and the ECO DEF ``b0f29a2b...``, both equal to run 23's.

Result
------

The sign-off command ended in **SIGNOFF PASS** on
``signoff/shamal_pcc_eco1.toml``::

   PASS  lock 2, design 14, size 2, structure 7, bench 16, coverage 3, crossings 4, antenna 1,
         placement 4, equiv 6, frozen 7, grid 7, gatesim 24, electrical 19, parasitics 3,
         macros 11, slack 45, corners 12, power 4, exceptions 3, constrained 19, clocks 16,
         sdc 21, mutants 2, ir 2, routing 6, rtl 7, lvs 11, drc 3, goals 6
   figures: setup_slack_ns=0.30079 hold_slack_ns=0.11221 synth_cells=82204
            cell_area_um2=1.2969e+06 power_mw=364.05
   SIGNOFF PASS shamal_pcc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

It took 6,006 s, beside the build of run 25. Every figure equals run 23's.
Of the own checks, the rule report, scan shift and reset X check passed,
and the clock report (core_clk skew 0.636 ns at ss) and the utilization
check (55.63%) failed, as in run 23. The power monitor runs passed.

Run 25 replaced this layout as release 1.1, since its ECO round 20 meets
the skew limit (``runs/25_release_1_1.rst``); run 24 stands as the sign-off
of run 23's layout.
