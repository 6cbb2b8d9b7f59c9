Run 22: release 1.1
===================

What was run
------------

Commit ``3406db2`` was cloned afresh beside the project, so that the
sign-off command found the locked limits to compare, and its ``build/``
was linked to an empty folder. ``make release-1.1 SIGNOFF_FLAGS="--record
-j 8"`` then rebuilt release 1.0's layout through the GDS, applied the ECO
(patched RTL and bench, synthesis, cones, patch, placement, scan, routing
and repair, fill, GDS), ran the whole sign-off of
``signoff/shamal_pcc_eco1.toml`` in both modes at the slow, typical and
fast corners, every own check on the ECO layout, the power monitor runs
and the mutant proofs. ``.ci/run`` ran beside it on a second fresh clone.
The hand-off views were written in the work build, whose release 1.0 and
ECO DEF files have the same SHA-256 as the clean build's, from a copy of
the clean run's sign-off folder.

Release 1.0 rebuilt
-------------------

``make gds`` gave a routed DEF with SHA-256 ``dba91889...cbecb73`` in the
clean build and in the work build. Run 21's DEF was not kept, so the two
cannot be compared byte for byte. Since ``0a54cf0`` no input of release
1.0's flow has changed but ``flow/scripts/design_files.py``, whose default
output is the same, and the flow repeats exactly at its fixed 8 threads.
``checks/utilization.py`` gives 55.35% and ``checks/route_gate.py``
passes on it, as in run 21.

ECO rounds
----------

The ECO flow was brought up in eleven rounds on the release 1.0 database
that ``make gds`` rebuilt in the work build. Figures are the flow's own, on
its extraction at ss (setup) and ff (hold), and skew is
``checks/clock_report.py`` on the flow's SPEF files:

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Setup
     - Skew
     - Result
   * - 1
     - route only the changed nets
     -
     -
     - 5,239 tracks of global-route overflow near (2139, 883) um, 557
       router violations after 33 rounds and 20 minutes; stopped
   * - 2
     - take the wires off every signal net but the clock trees'
     - -0.13 ns
     -
     - routed clean in about 3 minutes; misses from the canceller's
       ``err_idx`` through the first-sample select to the sums
   * - 3
     - clock the squarer and sum registers later
     - -0.05 ns
     - 0.615 ns
     -
   * - 4
     - keep the repair off the release nets
     - -0.28 ns
     - 0.661 ns
     - fewer cells added
   * - 6
     - place the monitor next to the canceller
     - -0.42 ns
     -
     - legalization scattered the monitor's cells
   * - 7
     - register the sample's place in the block in the monitor (DR-24);
       squarer 0.2 ns late, sums 0.15 ns, phase 0.1 ns early
     - +0.20 ns
     - 0.666 ns
     - 2,276 cells added, the layout of release 1.1
   * - 8
     - squarer 0.1 ns late, sums 0.05 ns
     - +0.20 ns
     - 0.666 ns
     - the same layout as round 7: the offsets steer a new gate's feed
       only when its tree is over 0.15 ns late
   * - 9
     - feeds one clock buffer up, a 0.02 ns tolerance, and no repair of
       release nets on the global routes
     - -0.13 ns
     -
     - about 1,940 cells added (without diodes); the squarer's clock
       came out at 3.36 ns after routing, against 3.70 ns estimated at
       placement
   * - 10
     - as 9, with the squarer's operand as an AND-OR of the phase bits
     - -0.50 ns
     -
     - the squarer, of small cells, behind a release inverter of the
       canceller's ``err_q``
   * - 11
     - the settings and patch of round 7 again
     - +0.20 ns
     - 0.666 ns
     - the same DEF as round 7 (sha256 ``0d0e8150...``)

Round 5 left no record. Rounds 9 and 10 show that the squarer's path
from the phase register and the canceller's registers, about 7 ns at ss,
closes only with its registers clocked late, which is what sets the skew.

ECO flow results
----------------

The ECO added 184 flops and 6 clock gates with 897 copied gates, removed
337 release cells that drove nothing after the patch (dead gates, buffers
and antenna diodes of the register file's old read select, and three scan
link buffers), and inserted the new flops into the chains as two
segments, which left chains of 3,176 and 3,175 flops. The final global
route had 7,488 tracks over the adjusted capacity (release 1.0: 3,961),
and detailed routing, the antenna and clock-stub rounds and fill ended
with no violation and no unrouted net. The whole ECO took about 14
minutes at 8 threads.

Whole sign-off run
------------------

The sign-off command took 4,858 s (with CI beside it for its first 45
minutes)::

   PASS  lock 2, design 14, size 2, structure 7, bench 16, crossings 4, coverage 3, antenna 1,
         equiv 6, placement 4, frozen 7, grid 7, electrical 19, parasitics 3, slack 45,
         corners 12, gatesim 24, power 4, macros 11, exceptions 3, clocks 16, constrained 19,
         sdc 21, ir 2, routing 6, mutants 2 (survivors 8, 105), rtl 7, lvs 11, drc 3
   OPEN  goals 5 of 6: cells_added 2276 (at most 2200), listed in signoff/pending
   N/A   rebuilt, levels, faults; record (15 figures written to runs/signoff.csv)
   figures: setup_slack_ns=0.23392 hold_slack_ns=0.10301 synth_cells=82052
            cells_added=2276 cells_removed=337 cells_resized=0 cells_moved=0
            nets_rerouted=46782 cell_area_um2=1.2999e+06 power_mw=363.91
   SIGNOFF OPEN shamal_pcc_eco1 (not signed off): 29 passed; open: goals

The verdict is OPEN, not PASS: every check passed but the ECO's own goal
on the cells added. Mutant survivors 8 and 105 are release 1.0's 7 and
105 in the patched RTL's numbering (the canceller's spacing counter
without reset, engine 1's read pointer gate); one mutant was drawn in the
monitor and caught.

.. list-table:: Timing and clocks, release 1.0 (run 21) and 1.1 (run 22)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, ss (func)
     - +0.384 ns
     - +0.234 ns
   * - Hold slack, ff
     - +0.131 ns
     - +0.103 ns
   * - Slew, capacitance, fanout
     - 19 of 19
     - 19 of 19
   * - core_clk insertion, ss / tt / ff
     - 3.722 / 2.095 / 1.403 ns
     - 3.971 / 2.211 / 1.455 ns
   * - core_clk skew, ss / tt / ff
     - 0.422 ns at ss
     - 0.680 / 0.370 / 0.229 ns
   * - axil_clk insertion and skew, ss
     - 3.741 ns, 0.202 ns
     - 3.749 ns, 0.212 ns
   * - Utilization
     - 55.35%
     - 55.67%
   * - Cell area
     - 1,278,810 um2
     - 1,299,908 um2

Own checks
----------

=====================  ===================================================================
Check                  Result on the release 1.1 run
=====================  ===================================================================
rule_report            PASS: rule 1, no fault on 1,814 clock branch nets; rule 2, 0 of
                       41,571 padded cells with a neighbour other than fill, decap or tap;
                       rule 3, 0 of 150,812 met4 shapes near a reserved track, 835 of 835
                       tracks free of the block's wiring. Over the SRAM outlines rule 3 is
                       NOT MET (580 of 580, DR-18), listed as ``rule3-sram-outlines``
clock_report           FAIL: core_clk skew 0.680 ns at ss in both modes, over 0.6 ns; the
                       latest sink is ``u_power.comp_power[21]`` at 3.971 ns. Listed as
                       ``eco1-clock-skew``
utilization            FAIL: 55.67% (54.5 to 55.5%), 57.25% with padding. Listed as
                       ``eco1-utilization``
scan_shift             PASS: chains of 3,176 flops (two of 3,175), 161 or 162 bits
                       compared on each, 0 wrong, 0 unknown
reset_xcheck           PASS on the patched RTL with the monitor as a further unit: 2,407
                       comparisons of 272 reset flops, no fault; 1,077 samples of the
                       control outputs, 0 unknown; ``ID`` reads 0x50430802
eco-power              PASS: ``power`` and ``depth`` pass (register pairs 39.150 dB
                       against 39.143 dB measured, residual echo 46.86 dB below the
                       echo), ``depth_mu0`` and the 15 bad inputs fail as they must
mutant-proofs          PASS: 4 of 4 cases as expected (survivors 8 and 105 equal at their
                       units' outputs, the two planted differences found)
=====================  ===================================================================

Rule report excerpt::

   rule 1, clock nets above the leaf level off met3 and met4: 0 faults on 1814 nets
   rule 2, padded cells with a neighbour other than fill, decap or tap: 0 of 41571
   rule 3, the block's met4 wires and vias within 0.450 um of a reserved track's centre:
     0 of 150812, so the block's wiring keeps 835 of the 835 reserved tracks free
   rule 3 over SRAM outlines: NOT MET, the macros' own met4 blocks 580 of the 580 reserved
     tracks that cross an SRAM outline (11 SRAMs, the kit's SRAM layout, design review
     finding DR-18)
   listed in signoff/pending as rule3-sram-outlines
   rule 3 over the block's whole height: 255 of the 835 reserved tracks are free

Cause of the misses
-------------------

The monitor's logic sits about halfway between the canceller and the
register file, and its squarer takes about 7 ns at ss from the phase
register and the canceller's registers. Its registers are clocked 0.2 ns
late to close setup, and the block registers' new tree comes out about
0.25 ns after the release registers' mean from every clock net within
300 um. Both set the latest sinks, which takes the skew from 0.422 to
0.680 ns. The full reroute of the signal nets, which the incremental
route could not finish, slows release paths on the global routes and
after extraction, and the repair then adds about 1,000 buffers and 239
antenna diodes, so the ECO adds 21,098 um2 of cells where the review
(DR-20) left about 9,900 um2, and 2,276 cells against the goal of 2,200.
A next attempt would pipeline the squarer (which moves the block
registers' change by one cycle, a change of the interface), and keep the
routing of release nets that the new cells do not cross.

Hand-off views
--------------

``make views`` wrote release 1.0's views in the work build from the
extraction of a ``signoff run signoff/shamal_pcc.toml --only parasitics``
on the same release 1.0 DEF (979 s), and ``make views-eco1`` wrote release
1.1's from the copy of run 22's sign-off folder (783 s).
``flow/scripts/compare_views.py``, the last step of ``make
check-views-eco1``, compared them::

   compare_views: abstract 241 pins, 2292 obstruction lines, equal
   shamal_pcc_ss_100C_1v60.lib: largest difference 0.93298 (pin "s_axil_wdata[7]":
     timing_type : setup_rising), cell area 21085 apart
   shamal_pcc_tt_025C_1v80.lib: largest difference 0.49251 (pin "s_axil_wdata[7]": ...)
   shamal_pcc_ff_n40C_1v95.lib: largest difference 0.29848 (pin "s_axil_wdata[7]": ...)
   PASS compare_views

The early views differ from release 1.0's by the same figures. The
abstract equals release 1.0's, while the full reroute moved the port
timing: the AXI4-Lite write data's setup at ss by up to 0.933 ns. The
comparison script first took the cell area as the largest figure, and now
reports it apart. Before it, ``flow/scripts/check_views.py`` read
release 1.1's views back against the ECO layout and run 22's sign-off
run and passed (591 s with the comparison): the abstract's 241 pins equal the DEF, the 11
SRAM outlines are covered and the 835 reserved tracks open outside them,
port slacks through the views are within 1.3 ps of the layout's at every
corner (410 each), clock insertion within 0.9 ps, both modes' SDC equal,
the netlists equal the DEF in 575,010 instances, and the SPEF files equal
the sign-off extraction byte for byte.

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME``, on a fresh clone of ``3406db2``,
passed in 2,639 s beside the release run's sign-off. Release 1.0's CI
took 1,782 s in run 21, so the ECO's steps (patched RTL, sign-off lock,
design and bench of the ECO configuration, ECO synthesis and layout on
CI's own routed database, the route gate and both equivalence checks) add
about 14 minutes, and CI is above its 30-minute aim.

Not checked here
----------------

Run 21's routed DEF was not kept, so release 1.0's rebuild is held to it
by its unchanged inputs and figures, not byte for byte. Of the monitor's
five faults (``run_power.py --faults``), a run on the final patch caught
the late landing and the missing hold, and was stopped before the other
three to free the machine for the ECO rounds; those three did not run in
this session. The SRAM timing, power and IR figures rest on the kit's
typical-only SRAM views. No chip has been routed or timed against the
views.
