Run 25: release 1.1
===================

What was run
------------

Commit ``837e0b2`` was cloned afresh beside the project, so that the
sign-off command found the locked limits to compare, and its ``build/``
was linked to an empty folder. ``make gds eco-gds`` rebuilt release 1.0's
layout through the GDS and applied the ECO (patched RTL and bench,
synthesis, cones, patch, placement, scan, routing and repair, fill, GDS)
in 1,350 s. Once run 24's sign-off had ended, ``make release-1.1
SIGNOFF_FLAGS="--record -j 8"`` started its sign-off; it failed the frozen
check on the ECO's two clock delay cells, which the configuration did not
name, and was stopped in its DRC (see below). Commit ``b7914f4`` adds them
to the frozen exceptions and changes nothing else. The folder was pulled
to it, and ``make release-1.1 SIGNOFF_FLAGS="--record -j 8"`` found both
layouts built, rebuilt nothing, and ran the whole sign-off of ``signoff/shamal_pcc_eco1.toml`` in
both modes at the slow, typical and fast corners, every own check on the
ECO layout, the power monitor runs and the mutant proofs. That second
``make`` took 6,949 s and exited with status 2, since the utilization
check failed; nothing else failed.

Release 1.0 rebuilt
-------------------

``make gds`` gave a routed DEF with SHA-256 ``dba91889...`` in the clean
build, equal to runs 21 to 24, so ``make`` still rebuilds release 1.0
unchanged. The ECO DEF has SHA-256 ``cd51a065...``, equal to round 20's in
the work build.

What changed since run 23
-------------------------

* Every new clock gate is an ``sdlclkp_4`` (synthesis maps
  ``sdlclkp_2``), and each feed buffer a ``clkbuf_8`` (was ``clkbuf_4``).
* The operand register's gate aims 0.15 ns before the release registers'
  mean clock arrival and the two running sums' gates 0.15 ns after it. A
  gate that aims late takes the feed nearest the mean, and delay cells
  bring it to its aim.
* ``signoff/pending`` no longer lists the skew.

ECO rounds
----------

Rounds 1 to 16 are in runs 22 and 23. Rounds 17 to 20 were made in this
session on copies of the work build, whose release 1.0 DEF equals the
clean build's. Setup is the ECO flow's own, on its extraction at ss, which
the CI route gate reads; skew is ``checks/clock_report.py`` at ss on the
flow's extraction (run 23's layout reads 0.605 ns there against 0.636 ns
on the sign-off extraction):

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Setup
     - Skew
     - Result
   * - 17
     - 14, with every new gate an ``sdlclkp_4`` and every feed buffer a
       ``clkbuf_8``
     - -0.05 ns (sign-off +0.111 ns, hold +0.128 ns)
     - 0.521 ns (sign-off extraction 0.534 ns, insertion 3.831 ns)
     - the cleaned block sum's registers 0.08 ns earlier; the running
       sums, now fed from a trunk net, 0.3 ns earlier too, and their
       paths from the operand register 0.05 ns short; 2,080 cells added
   * - 18
     - 17, the operand gate aiming 0.15 ns early and the sums' gates
       0.15 ns late
     - -0.82 ns
     - 0.590 ns
     - the sums' gates, no longer late against the new aim, kept their
       first feed and came out at 3.77 ns; the operand register's net was
       repaired otherwise and lost 0.8 ns
   * - 19
     - 17, the operand gate aiming 0.15 ns early
     - -0.02 ns
     - not measured
     - the phase register to the running sums 0.02 ns short
   * - 20
     - 19, the sums' gates aiming 0.15 ns late, fed nearest the mean and
       brought to the aim by one delay cell each
     - +0.23 ns
     - 0.556 ns
     - the route gate passes; the release layout

Whole sign-off run
------------------

The sign-off command ended in **SIGNOFF PASS** in 5,139 s::

   PASS  lock 2, design 14, size 2, structure 7, bench 16, crossings 4, coverage 3, antenna 1,
         grid 7, equiv 6, placement 4, frozen 7, parasitics 3, electrical 19, slack 45,
         corners 12, gatesim 24, exceptions 3, clocks 16, constrained 19, sdc 21, mutants 2
         (survivors 7, 105), ir 2, routing 6, rtl 7, lvs 11, drc 3, goals 6, and the rest
   figures: setup_slack_ns=0.29142 hold_slack_ns=0.11485 synth_cells=82204
            cells_added=2027 cells_removed=334 cells_resized=0 cells_moved=0
            nets_rerouted=46754 cell_area_um2=1.2963e+06 power_mw=364.05
   SIGNOFF PASS shamal_pcc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Both ECO goals are met: no release cell moved, and 2,027 cells added
against 2,200. Coverage is 99.8% of lines and 99.1% of branches, the
static IR drop 0.035%, and mutant survivors 7 and 105 are release 1.0's.
The first sign-off of ``837e0b2`` in the same folder had passed every
check that it reached but the frozen one, whose clock-tree item named
the two delay cells (``eco1_clock_delay20516`` and ``20517``); it was
stopped in its DRC.

The final global route of the ECO had 10,254 tracks over the adjusted
capacity on 7,996 gcell edges, all with free tracks, and detailed routing,
the antenna and clock-stub rounds and fill ended with no violation and no
unrouted net. (Run 23's record gave 8,274 for its global route; the same
message in run 24's log, on the same layout, reads 8,628.)

.. list-table:: Timing and clocks, release 1.0 (run 21) and 1.1 (runs 23 and 25)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run 23
     - Run 25
   * - Setup slack, ss (func)
     - +0.384 ns
     - +0.301 ns
     - +0.291 ns
   * - Hold slack, ff
     - +0.131 ns
     - +0.112 ns
     - +0.115 ns
   * - core_clk insertion, ss / tt / ff
     - 3.722 / 2.095 / 1.403 ns
     - 3.934 / 2.190 / 1.448 ns
     - 3.860 / 2.143 / 1.415 ns
   * - core_clk skew, ss / tt / ff
     - 0.422 ns at ss
     - 0.636 / 0.352 / 0.220 ns
     - 0.564 / 0.301 / 0.190 ns
   * - axil_clk insertion and skew, ss
     - 3.741 ns, 0.202 ns
     - 3.750 ns, 0.206 ns
     - 3.750 ns, 0.219 ns
   * - Utilization
     - 55.35%
     - 55.63%
     - 55.62%
   * - Cell area
     - 1,278,810 um2
     - 1,296,884 um2
     - 1,296,254 um2

Own checks
----------

=====================  ===================================================================
Check                  Result on the release 1.1 run
=====================  ===================================================================
rule_report            PASS: rule 1, no fault on 1,814 clock branch nets; rule 2, 0 of
                       41,583 padded cells with a neighbour other than fill, decap or tap;
                       rule 3, 0 of 151,968 met4 shapes near a reserved track, 835 of 835
                       tracks free of the block's wiring. Over the SRAM outlines rule 3 is
                       NOT MET (580 of 580, DR-18), listed as ``rule3-sram-outlines``
clock_report           PASS: core_clk skew 0.564 ns at ss in both modes (0.301 ns at tt,
                       0.190 ns at ff), insertion 3.860 ns at ss, the latest sink
                       ``u_power.clean_power[19]``; axil_clk 3.750 ns and 0.219 ns
utilization            FAIL: 55.62% (54.5 to 55.5%). Listed as ``eco1-utilization``
scan_shift             PASS: chains of 3,177 flops (two of 3,178), 161 or 162 bits
                       compared on each, 0 wrong, 0 unknown
reset_xcheck           PASS on the patched RTL: 2,407 comparisons of 272 reset flops, no
                       fault
eco-power              PASS: ``power`` and ``depth`` pass (register pairs 39.150 dB
                       against 39.143 dB measured, residual echo 46.86 dB below the
                       echo), ``depth_mu0`` and the 15 bad inputs fail as they must
mutant-proofs          PASS: 4 of 4 cases as expected (survivors 7 and 105 equal at their
                       units' outputs, the two planted differences found)
=====================  ===================================================================

Rule report excerpt::

   rule 1, clock nets above the leaf level off met3 and met4: 0 faults on 1814 nets
   rule 2, padded cells with a neighbour other than fill, decap or tap: 0 of 41583
   rule 3, the block's met4 wires and vias within 0.450 um of a reserved track's centre:
     0 of 151968, so the block's wiring keeps 835 of the 835 reserved tracks free
   rule 3 over SRAM outlines: NOT MET, the macros' own met4 blocks 580 of the 580 reserved
     tracks that cross an SRAM outline (11 SRAMs, the kit's SRAM layout, design review
     finding DR-18)
   listed in signoff/pending as rule3-sram-outlines
   rule 3 over the block's whole height: 255 of the 835 reserved tracks are free

The utilization misses by 0.12 points: the ECO adds 19,669 um2 of cells
and removes 2,225 um2, against the 9,900 um2 that the band left (DR-20).
Round 20's cell area is 630 um2 below run 23's despite its larger gates,
feed buffers and two delay cells; the split between the monitor's own
cells and the repair's was not counted again for this run.

Hand-off views
--------------

In the release run's folder, once its sign-off had written its report,
``make views-eco1`` wrote release 1.1's views from the sign-off
extraction, and the two commands of ``make check-views-eco1`` ran by hand,
since that target would first rebuild release 1.0's views through a
whole release 1.0 sign-off: ``flow/scripts/check_views.py`` on the ECO
layout, and ``flow/scripts/compare_views.py`` against the release 1.0
views of the work build, whose release 1.0 DEF has the same SHA-256. Both
took 1,269 s::

   compare_views: abstract 241 pins, 2292 obstruction lines, equal
   shamal_pcc_ss_100C_1v60.lib: largest difference 0.76931 (pin "scan_in[2]":
     timing_type : setup_rising), cell area 17433.2 apart
   shamal_pcc_tt_025C_1v80.lib: largest difference 0.40097 (pin "scan_in[2]": ...)
   shamal_pcc_ff_n40C_1v95.lib: largest difference 0.23165 (pin "scan_in[2]": ...)
   PASS compare_views

The early views differ by the same figures. ``check_views.py`` passed: the
abstract's pins, SRAM obstructions and the 835 reserved tracks open
outside the SRAMs; port slacks through the views within 1.1 ps of the
layout's at every corner (410 each); clock insertion within 1.0 ps; the
netlists equal the DEF in 575,020 instances.

Continuous integration
----------------------

CI's own run at the stop that landed commit ``7356445`` passed in
2,384 s, with both lanes and the ECO stage of round 14's settings. The
flow settings of round 20 change the CI's ECO stage only in its
placement; no CI run of ``837e0b2`` was made in this session.

Not checked here
----------------

The SRAM timing, power and IR figures rest on the kit's typical-only SRAM
views. An AXI4-Lite reset that cuts a ``COMP_POWER`` read in flight has no
bench case. No chip has been routed or timed against the views.
