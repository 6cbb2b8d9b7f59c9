Run 23: release 1.1
===================

What was run
------------

Commit ``4f0e52a`` was cloned afresh beside the project, so that the
sign-off command found the locked limits to compare, and its ``build/``
was linked to an empty folder. ``make release-1.1 SIGNOFF_FLAGS="--record
-j 8"`` then rebuilt release 1.0's layout through the GDS, applied the ECO
(patched RTL and bench, synthesis, cones, patch, placement, scan, routing
and repair, fill, GDS), ran the whole sign-off of
``signoff/shamal_pcc_eco1.toml`` in both modes at the slow, typical and
fast corners, every own check on the ECO layout, the power monitor runs
and the mutant proofs. A first release run, of ``d3a69b8`` with the ECO of
round 16 below, was stopped in its sign-off once the clocks check had
failed; its figures are not used here.

Release 1.0 rebuilt
-------------------

``make gds`` gave a routed DEF with SHA-256 ``dba91889...`` in the clean
build, equal to run 22's and to the work build's, so ``make`` still
rebuilds release 1.0 unchanged.

What changed since run 22
-------------------------

* The power monitor has an operand register ahead of the squarer, loaded
  with the composite's I component in the cycle of ``err_valid``, so the
  squarer starts at a register beside it; the sums are added a cycle
  later, and the block registers take the cleaned sum from the adder, so
  they still change at the edge that ends cycle ``t + 5`` (DR-25). The
  block registers have a clock gate for each sum. No new register is
  clocked late on purpose.
* The ECO's repair on the global routes leaves the nets that join only
  release cells to the repair on extracted wires.
* The frozen exceptions name the release cells that this ECO removes.
* CI runs the function checks and the flow as two lanes side by side.

ECO rounds
----------

Rounds 1 to 11 are run 22's (``runs/22_release_1_1.rst``). Rounds 12 to
16 were made in this session on the release 1.0 database of the work
build, whose routed DEF has the same SHA-256 as the clean build's. Setup
and hold are the ECO flow's own, on its extraction at ss and ff, unless
marked as the sign-off command's (``--only`` runs on the same layout).
Skew is ``checks/clock_report.py`` at ss on the sign-off extraction, and
cells are those that the frozen check counts as added (antenna diodes
left out):

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Setup
     - Cells added
     - Skew
     - Result
   * - 12
     - round 7, with the nets that join only release cells kept from the
       repair on the global routes
     - -0.15 ns
     - 1,996
     -
     - misses from the monitor's step register through the squarer's
       select; 280 fewer cells than round 7
   * - 13
     - the squarer's operand as an AND-OR of the step bits, one cycle
       later, no operand register; the block registers' gate split in
       two; no clock offsets
     - -1.28 ns
     -
     -
     - the squarer, 7.8 ns deep at ss, behind the canceller's ``err_i``
   * - 14
     - an operand register ahead of the squarer, loaded with the first
       component in the cycle of ``err_valid`` (DR-25)
     - +0.18 ns (sign-off +0.301 ns, hold +0.112 ns)
     - 1,972
     - 0.636 ns
     - the latest sinks are the cleaned block sum's registers, 0.42 ns
       after the release mean
   * - 15
     - 14, each new gate moved beside its release net with no feed
       buffer
     - -0.14 ns
     - 2,056
     -
     - misses from the step register through the adder to the cleaned
       block sum
   * - 16
     - 14, each new gate of up to 40 registers driving them itself as an
       ``sdlclkp_4``, with no tree
     - +0.11 ns (sign-off +0.207 ns, hold +0.131 ns)
     - 2,035
     - 0.506 ns
     - a release run of ``d3a69b8`` found 452 ps of clock slew at tt on
       191 of the block registers' pins against the sign-off command's
       150 ps (clocks check), and was stopped

Round 14 is the layout of release 1.1: the release run's ECO DEF has the
same SHA-256 (``b0f29a2b...``) as round 14's in the work build. The final
global route had 8,274 tracks over the adjusted capacity (run 22: 7,488;
release 1.0: 3,961), and detailed routing, the antenna and clock-stub
rounds and fill ended with no violation and no unrouted net.

Whole sign-off run
------------------

The whole ``make release-1.1`` took 8,980 s and exited with status 2, since
the sign-off command and two own checks failed. The sign-off command took
5,361 s::

   PASS  lock 2, design 14, size 2, structure 7, bench 16, crossings 4, coverage 3, antenna 1,
         equiv 6, placement 4, frozen 7, grid 7, electrical 19, parasitics 3, slack 45,
         corners 12, gatesim 24, power 4, macros 11, exceptions 3, clocks 16, constrained 19,
         sdc 21, ir 2, routing 6, mutants 2 (survivors 7, 105), rtl 7, lvs 11, drc 3
   FAIL  goals 6 of 7: fail pending/cells_added: nothing fails under the pending row
         shamal_pcc_eco1:goals:cells_added: remove the row
   N/A   rebuilt, levels, faults; record (15 figures written to runs/signoff.csv)
   figures: setup_slack_ns=0.30079 hold_slack_ns=0.11221 synth_cells=82204
            cells_added=1972 cells_removed=334 cells_resized=0 cells_moved=0
            nets_rerouted=47023 cell_area_um2=1.2969e+06 power_mw=364.05
   SIGNOFF FAIL shamal_pcc_eco1 (not signed off): 29 passed; failed: goals

The verdict is FAIL, not PASS. Every check that judges the design passed,
and both goals of the ECO were met (no release cell moved, 1,972 cells
added against 2,200). The goals check failed because ``signoff/pending``
at ``4f0e52a`` still listed the cells-added goal as open from run 22, and
the command requires a listed item to fail. Commit ``e1c8638`` removes
the row. A whole sign-off run of a commit without that row has not been
made in this session, so release 1.1 is not signed off.

Mutant survivors 7 and 105 are release 1.0's (the canceller's spacing
counter without reset, engine 1's read pointer gate). Coverage is 99.8%
of lines and 99.1% of branches.

.. list-table:: Timing and clocks, release 1.0 (run 21) and 1.1 (run 23)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, ss (func)
     - +0.384 ns
     - +0.301 ns
   * - Hold slack, ff
     - +0.131 ns
     - +0.112 ns
   * - Slew, capacitance, fanout
     - 19 of 19
     - 19 of 19
   * - core_clk insertion, ss / tt / ff
     - 3.722 / 2.095 / 1.403 ns
     - 3.934 / 2.190 / 1.448 ns
   * - core_clk skew, ss / tt / ff
     - 0.422 ns at ss
     - 0.636 / 0.352 / 0.220 ns
   * - axil_clk insertion and skew, ss
     - 3.741 ns, 0.202 ns
     - 3.750 ns, 0.206 ns
   * - Utilization
     - 55.35%
     - 55.63%
   * - Cell area
     - 1,278,810 um2
     - 1,296,884 um2

Own checks
----------

=====================  ===================================================================
Check                  Result on the release 1.1 run
=====================  ===================================================================
rule_report            PASS: rule 1, no fault on 1,817 clock branch nets; rule 2, 0 of
                       41,583 padded cells with a neighbour other than fill, decap or tap;
                       rule 3, 0 of 152,991 met4 shapes near a reserved track, 835 of 835
                       tracks free of the block's wiring. Over the SRAM outlines rule 3 is
                       NOT MET (580 of 580, DR-18), listed as ``rule3-sram-outlines``
clock_report           FAIL: core_clk skew 0.636 ns at ss in both modes, over 0.6 ns
                       (0.352 ns at tt, 0.220 ns at ff); the latest sink is
                       ``u_power.clean_power[1]`` at 3.934 ns. Listed as ``eco1-clock-skew``
utilization            FAIL: 55.63% (54.5 to 55.5%). Listed as ``eco1-utilization``
scan_shift             PASS: chains of 3,177 flops (two of 3,178), 161 or 162 bits
                       compared on each, 0 wrong, 0 unknown
reset_xcheck           PASS on the patched RTL with the monitor as a further unit: 2,407
                       comparisons of 272 reset flops, no fault; 1,077 samples of the
                       control outputs, 0 unknown; ``ID`` reads 0x50430802
eco-power              PASS: ``power`` and ``depth`` pass (register pairs 39.150 dB
                       against 39.143 dB measured, residual echo 46.86 dB below the
                       echo), ``depth_mu0`` and the 15 bad inputs fail as they must
mutant-proofs          PASS: 4 of 4 cases as expected (survivors 7 and 105 equal at their
                       units' outputs, the two planted differences found)
=====================  ===================================================================

Rule report excerpt::

   rule 1, clock nets above the leaf level off met3 and met4: 0 faults on 1817 nets
   rule 2, padded cells with a neighbour other than fill, decap or tap: 0 of 41583
   rule 3, the block's met4 wires and vias within 0.450 um of a reserved track's centre:
     0 of 152991, so the block's wiring keeps 835 of the 835 reserved tracks free
   rule 3 over SRAM outlines: NOT MET, the macros' own met4 blocks 580 of the 580 reserved
     tracks that cross an SRAM outline (11 SRAMs, the kit's SRAM layout, design review
     finding DR-18)
   listed in signoff/pending as rule3-sram-outlines
   rule 3 over the block's whole height: 255 of the 835 reserved tracks are free

Cause of the misses
-------------------

The skew is set by the new trees. Under each new gate the tree builder
made two levels, and with the feed buffer from the nearest release clock
net the registers of the cleaned block sum came out 0.42 ns after the
release registers' mean (3.934 ns at ss), and the running sums' 0.29 to
0.38 ns after it. The feed search found no release net within 300 um that
brought them nearer. A gate driving its registers itself (round 16) met
the skew (0.506 ns) but gave 452 ps of clock slew at tt against the
sign-off command's 150 ps, and a gate hung on the release net with no feed
buffer (round 15) lost setup. The utilization misses by 0.13 points: the
monitor's own flops, gates, copied logic and trees take 13,595 um2, more
than the 9,900 um2 that the band left (DR-20), before the repair adds
5,720 um2 and the antenna repair 990 um2.

Hand-off views
--------------

``make views-eco1 check-views-eco1`` ran in the work build, whose ECO DEF
has the release run's SHA-256, from the extraction of a ``signoff run
signoff/shamal_pcc_eco1.toml --only parasitics,clocks,frozen`` on that
DEF (``build/signoff/c2``; its three SPEF files equal the release run's
but for the ``*DATE`` line). Release 1.0's views were written again in the same
command from release 1.0's extraction. ``flow/scripts/compare_views.py``
compared them::

   compare_views: abstract 241 pins, 2292 obstruction lines, equal
   shamal_pcc_ss_100C_1v60.lib: largest difference 0.85126 (pin "scan_in[2]":
     timing_type : setup_rising), cell area 18062.8 apart
   shamal_pcc_tt_025C_1v80.lib: largest difference 0.4284 (pin "s_axil_wdata[5]": ...)
   shamal_pcc_ff_n40C_1v95.lib: largest difference 0.26856 (pin "s_axil_wdata[5]": ...)
   PASS compare_views

The early views differ from release 1.0's by the same figures. Before the
comparison, ``flow/scripts/check_views.py`` read release 1.1's views back
against the ECO layout and passed: the abstract's 241 pins equal the DEF,
the 11 SRAM outlines are covered and the 835 reserved tracks open outside
them, port slacks through the views are within 1.1 ps of the layout's at
every corner (410 each), clock insertion within 1.0 ps, and the netlists
equal the DEF in 574,898 instances. Both ran in 44 minutes, release 1.0's
views included.

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME``, on a fresh clone of ``f132507`` (the
two CI lanes, before the last ECO setting of ``4f0e52a``), passed in
2,523 s beside the first release run's sign-off. It has not been run
alone, so its time without a release run beside it is not measured here.

Other runs
----------

``tests/bench/run_power.py --faults`` on the final patch caught all five
faults of the new RTL (late landing, no hold, held register not reset,
held register on the AXI reset, block carried), each by its run, in
3,278 s.

Not checked here
----------------

No whole sign-off run of a commit without the stale pending row was made.
The SRAM timing, power and IR figures rest on the kit's typical-only SRAM
views. An AXI4-Lite reset that cuts a ``COMP_POWER`` read in flight has no
bench case. No chip has been routed or timed against the views.
