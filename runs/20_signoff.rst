Run 20: the whole sign-off run after the ECO stage
==================================================

What was run
------------

The flow of commit ``51add45`` from synthesis to GDS, with the ECO stage of runs 18 to 20 (corrected
corner extraction and wire values, routed repair, clock stubs cleared by rerouting and by moving cells;
``runs/18_corrected_extraction.rst``). The whole sign-off run (``signoff run signoff/shamal_pcc.toml
--record -j 8``) ran in both modes at three corners on a worktree of commit ``e5c4706``, whose flow files
equal those that built the layout, with ``build/`` linked to the build of run 20. The own checks then ran
from the same worktree by the commands of the Makefile's ``check-*`` targets. ``make signoff`` itself
was not used: the working checkout held another change to ``design.json`` (the bench's file list),
which would have made ``make`` rebuild every stage. The worktree lies outside the project folder, so
the sign-off run found no lock to compare (N/A); ``signoff run --only lock`` from the checkout then
passed (2 of 2).

Flow results
------------

Global routing left 3,961 tracks over the adjusted capacity, every edge with free tracks
(``runs/19_overflow_attempts.rst``). Detailed routing and the check after the ECO stage found no
violation. The ECO stage read no slew, capacitance or fanout miss on the corner extractions before
its repair (the wire values of run 18 on had already sized the long nets) and none after. Its clock
stub pass took 85 shapes to none in two rerouting rounds and three cell moves. Final on the flow's
slow and fast extractions: setup +0.33 ns, hold +0.14 ns.

Sign-off
--------

::

   PASS  design, size, structure, bench 16 of 16, equiv 6 of 6, coverage 3 of 3, crossings,
         antenna, placement, grid, parasitics, electrical 19 of 19, slack 45 of 45, corners,
         gatesim 24 of 24, macros, exceptions, clocks 16 of 16, constrained, sdc, power, routing,
         ir, mutants (survivors 7, 13, 105), rtl, lvs 11 of 11, drc 3 of 3, goals
   N/A   lock (no lock beside the worktree; passed from the checkout), frozen, rebuilt, levels,
         faults, record
   figures: setup_slack_ns=0.38449 hold_slack_ns=0.13076 cell_area_um2=1.2788e+06
            die_area_um2=6.7459e+06 power_mw=363.07 synth_cells=81183
   SIGNOFF PASS shamal_pcc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   (5,500 s)

Own checks
----------

=====================  ===================================================================
Check                  Result on run 20
=====================  ===================================================================
rule_report            PASS: rule 1, no fault on 1,797 clock branch nets; rule 2, 0 of
                       41,212 padded cells with a neighbour other than fill, decap or tap;
                       rule 3, 0 of 148,497 met4 shapes near a reserved track, 835 of 835
                       tracks free of the block's wiring. Over the SRAM outlines rule 3 is
                       not met: the macros' met4 blocks 580 tracks, 255 are free over the
                       whole height (DR-18)
clock_report           PASS: core_clk insertion 3.722 ns at ss, 2.095 ns at tt, 1.403 ns
                       at ff; skew 0.422 ns at ss; SRAM clock pins 3.693 ns; axil_clk
                       3.741 ns, skew 0.202 ns
utilization            PASS: 55.35% (54.5 to 55.5%), die 3,073.26 by 2,195.04 um, 1.4001
scan_shift             PASS: eight chains of 3,153 flops (one of 3,151) shift clean
reset_xcheck           PASS: 2,365 comparisons of 267 reset flops, no fault; no control
                       output unknown
=====================  ===================================================================

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 20
   * - Pins over the slew limit at ss (sign-off), worst
     - 4, 1.635 ns
     - 0
   * - Setup at ss / hold at ff (sign-off)
     - +0.229 / +0.093 ns
     - +0.384 / +0.131 ns
   * - Rule 1 shapes
     - 78
     - 0
   * - core_clk insertion at ss, skew
     - 3.741 ns, 0.526 ns
     - 3.722 ns, 0.422 ns
   * - Utilization
     - 54.84%
     - 55.35%
   * - Global-routing overflow
     - 3,351
     - 3,961

Not checked here
----------------

The sign-off run's bench and mutant checks ran on the testbench of ``e5c4706``; the depth runs and
the checks added after it were not part of this run. The three mutant survivors (7, 13, 105) remain,
argued in ``runs/mutants_first.rst`` with no proof run. The hand-off views were not rewritten from
this layout.
