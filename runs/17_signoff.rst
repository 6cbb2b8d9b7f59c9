Run 17: npc padding, and the whole sign-off run
===============================================

What was run
------------

Run 16's flow with a site of padding on each side of every ``and2_0``, from the floorplan on (the
settings file is an input of every stage). ``make signoff SIGNOFF_FLAGS="--record -j 8"`` then ran the
whole sign-off in both modes at three corners (4,925 s) and the own checks. A clean checkout of
``6a64502`` in a CI dry run rebuilt the same routed DEF (same SHA-256).

Flow results
------------

Placement WNS +0.22 ns at ss. After the tree +0.21 ns. Global routing left 3,351 tracks of overflow;
detailed routing and the check after the routed repair found no violation, and no net is over the
antenna ratio. Final on the flow's extraction: setup +0.21 ns, hold +0.10 ns at ff.

Sign-off
--------

::

   PASS  structure, bench 16 of 16, coverage 3 of 3, equiv 6 of 6, grid, placement, antenna,
         crossings, parasitics, slack 45 of 45, corners, macros, exceptions, clocks 16 of 16,
         constrained, sdc, gatesim 24 of 24, power, routing, ir, mutants, rtl, lvs 11 of 11,
         drc 3 of 3, goals
   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 4 pins over; worst rebuffer3701/A 1.635 ns (at most 1.5),
              _30684_/A 1.595 ns (at most 1.5)
   figures: setup_slack_ns=0.22915 hold_slack_ns=0.093109 cell_area_um2=1.2447e+06
            die_area_um2=6.7459e+06 power_mw=360.96 synth_cells=81183
   SIGNOFF OPEN shamal_pcc (not signed off): 28 passed; open: electrical

The npc.2 markers of run 15 are gone. The four slew pins are on long nets driven by large cells
(``inv_12``, ``inv_6``, ``buf_8``, ``clkbuf_8``), which the flow's extraction read at 1.30 to 1.49 ns
and the sign-off extraction at 1.52 to 1.64 ns. The routed repair did not split them, although it keeps
25% of the limit in hand. An ECO on the routed database with the sign-off parasitics is the next step.

Own checks
----------

=====================  ===================================================================
Check                  Result on run 17
=====================  ===================================================================
clock_report           PASS: core_clk insertion 3.741 ns at ss, 2.092 ns at tt, 1.389 ns at
                       ff; skew 0.526 ns at ss; SRAM clock pins 3.694 ns; axil_clk 3.690 ns
utilization            PASS: 54.84%, die 3,073.26 by 2,195.04 um, 1.4001
reset_xcheck           PASS: 1,071 samples of the control outputs, none unknown
scan_shift             FAIL in ``make signoff``: the check took only ``sdf*`` cells as scan
                       flops, and chain 1 ends on a ``sedfxtp_1``; with the check fixed, all
                       eight chains shift clean (PASS)
rule_report            FAIL: rule 1, 78 shapes of clock branch nets on met1 or met2 farther
                       than 1 um from a pin; rule 2, no padding site taken; rule 3, no shape
                       on a reserved track
=====================  ===================================================================
