Run 21: release 1.0
===================

What was run
------------

Commit ``0a54cf0`` was cloned afresh into a folder beside the project's
own, so that the sign-off command found the locked limits to compare, and
its ``build/`` was linked to an empty folder. ``make signoff
SIGNOFF_FLAGS="--record -j 7"`` then rebuilt every result: the platform
copy, synthesis, floorplan, placement, clock tree, routing, the ECO stage,
fill and final extraction, and the merged GDS, in 600 s at the flow's
fixed 8 threads. It ran the sign-off command in both modes at the slow,
typical and fast corners and then every own check. ``signoff run
signoff/shamal_pcc.toml --release --out build/signoff/release -j 7`` ran
on the same build. ``make views check-views`` wrote the hand-off views
from that build and read them back.

The first ``make signoff`` ran its sign-off beside the ``--release`` run.
Each sign-off process held about 13 GB, and with the DRC decks of both
the machine's 47 GB ran out: the kernel stopped the ``make signoff`` run's
sign-off after 2,376 s, with every check up to ``sdc`` passed. Its own
checks were stopped too, to keep the ``--release`` run alive. A second
``make signoff`` alone, on the same build (no stage was redone), gave the
results below. Sign-off runs are to be made one at a time on this
machine.

Flow results
------------

The routed DEF equals run 20's but for one line: the blockage of the
reserved met4 track on the die's east edge now ends at the die
(``c76a823``), where it reached 0.15 um past it. Global routing left
3,961 tracks over the adjusted capacity with free tracks on every edge,
as in run 20 (``runs/19_overflow_attempts.rst``). Detailed routing, the
ECO stage and fill found no violation. Final on the flow's extraction:
setup +0.33 ns, hold +0.14 ns.

Release bars
------------

::

   PASS  lock 2, design 14, size 2, structure 7, bench 16, equiv 6, coverage 3, crossings 4,
         antenna 1, placement 4, grid 7, macros 11, parasitics 3, electrical 19, slack 45,
         corners 12, gatesim 24, power 4, exceptions 3, constrained 19, clocks 16, sdc 21,
         routing 6, ir 2, rtl 7, mutants 2 (survivors 7, 105), lvs 11, drc 3, goals 4, record 17
   N/A   frozen, rebuilt, levels, faults (none listed for this block)
   figures: setup_slack_ns=0.38449 hold_slack_ns=0.13076 synth_cells=81183
            die_area_um2=6.7459e+06 cell_area_um2=1.2788e+06 power_mw=363.07
   SIGNOFF PASS shamal_pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   (6,184 s, beside the first make signoff run)

The report marks the run as a release run, with no check left out and
nothing pending. Notes printed by that run: the bench runs took 43 s in
all (the bar's aim is 40 s; 38 s when run alone in run 20); the SRAM
paths are estimates on the kit's typical-only timing; the sign-off
command's rtl check rests 1,005 of 76,274 compare points on 20,000
random cycles; its mutant check sets aside 15 mutants by rule without
proof and lists 7 and 105 as survivors (both proved equal at their
units' outputs by ``make mutant-proofs``, ``runs/mutants_closure.rst``).

Whole sign-off run
------------------

The second ``make signoff SIGNOFF_FLAGS="--record -j 8"``, alone on the
machine: 6,824 s in all, of which 5,400 s for the sign-off command, and
exit status 0::

   PASS  lock 2, design 14, size 2, structure 7, bench 16, equiv 6, coverage 3, crossings 4,
         antenna 1, placement 4, grid 7, macros 11, parasitics 3, electrical 19, slack 45,
         corners 12, gatesim 24, power 4, exceptions 3, constrained 19, clocks 16, sdc 21,
         routing 6, ir 2, rtl 7, mutants 2 (survivors 7, 105), lvs 11, drc 3, goals 4
   N/A   frozen, rebuilt, levels, faults; record (15 figures written to runs/signoff.csv)
   SIGNOFF PASS shamal_pcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure and every item of the timing, clock, electrical, power and
IR checks equals run 20's (compared item by item in the two report
files). Only the mutant figure changed (29 of 30 caught, against 28 in
run 20, since survivor 13 now fails a bench run), and the bench's run
time.
``runs/signoff.csv`` was written again by this run and its content did
not change.

Own checks
----------

=====================  ===================================================================
Check                  Result on the release run
=====================  ===================================================================
rule_report            PASS: rule 1, no fault on 1,797 clock branch nets; rule 2, 0 of
                       41,212 padded cells with a neighbour other than fill, decap or tap;
                       rule 3, 0 of 148,497 met4 shapes near a reserved track, 835 of 835
                       tracks free of the block's wiring. Over the SRAM outlines rule 3 is
                       NOT MET: the macros' own met4 blocks 580 of the 580 reserved tracks
                       that cross an SRAM, 255 of 835 are free over the whole height
                       (DR-18)
clock_report           PASS: core_clk insertion 3.722 ns at ss, 2.095 ns at tt, 1.403 ns
                       at ff; skew 0.422 ns at ss; SRAM clock pins 3.693 ns; axil_clk
                       3.741 ns, skew 0.202 ns; worst clock pin slew 0.540 ns at ss
utilization            PASS: 55.35% (54.5 to 55.5%), 56.92% with padding, die 3,073.26
                       by 2,195.04 um
scan_shift             PASS: eight chains of 3,153 flops (one of 3,151), 161 bits
                       compared on each (163 on chain 7), 0 wrong, 0 unknown
reset_xcheck           PASS: 2,365 comparisons of 267 reset flops, no fault; 1,077
                       samples of the control outputs, 0 unknown
=====================  ===================================================================

Rule report excerpt::

   rule 1, clock nets above the leaf level off met3 and met4: 0 faults on 1797 nets
   rule 2, padded cells with a neighbour other than fill, decap or tap: 0 of 41212
   rule 3, the block's met4 wires and vias within 0.450 um of a reserved track's centre:
     0 of 148497, so the block's wiring keeps 835 of the 835 reserved tracks free
   rule 3 over SRAM outlines: NOT MET, the macros' own met4 blocks 580 of the 580 reserved
     tracks that cross an SRAM outline (11 SRAMs, the kit's SRAM layout, design review
     finding DR-18)
   rule 3 over the block's whole height: 255 of the 835 reserved tracks are free

Hand-off views
--------------

``make views check-views`` wrote every view from the release build (the
abstract, late and early Liberty at ss, tt and ff, the SDC of each mode,
the netlists without and with supplies, the SPEF of each corner and the
GDS) in 30 minutes in all, and ``flow/scripts/check_views.py`` passed:

=================================  =========  ==================================
Compared                           Count      Largest difference
=================================  =========  ==================================
DEF against the one sign-off read  1          0 (SHA-256 equal)
LEF size, pins and edges           241 pins   0 dbu
LEF met4 over SRAM outlines        11         0 um2 open
Reserved tracks open outside       835        0 tracks closed (255 open over
                                              the whole height)
GDS met4 inside LEF obstructions   149,276    0 um2 bare
LEF li1 to met3 covering           4 layers   101.0 um2 open, round pins
Liberty port slacks, ss            410        1.3 ps (``s_axil_awvalid`` setup)
Liberty port slacks, tt / ff       410 each   0.9 ps / 0.7 ps
Liberty clock insertion            4 each     1.0 ps (``core_clk`` at ss)
SDC, func and shift                724 each   0.000001
Netlists against the DEF           573,956    0
SPEF against sign-off              3 corners  0 bytes
GDS extent against the die         238 cells  0 dbu
=================================  =========  ==================================

The Liberty figures rest on the kit's typical-only SRAM timing, and each
view says so. The GDS's blockage shapes on layer 71/10 now end at the die
(0.31 to 3,073.26 um).

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME``, on a fresh clone of ``34c6cef``
(whose design, flow and bench files equal the release commit's), passed
in 1,782 s while the second ``make signoff`` ran beside it. The CI of
the last landing before this run (commit ``212b54b``) passed in 1,584 s.

Not checked here
----------------

The overflow of global routing (3,961 tracks) is unchanged and open. The
sign-off command's mutant check lists survivors 7 and 105, which
``make mutant-proofs`` proves equal at their units' outputs; that target
did not run in this record. The release run's SRAM timing, power and IR
figures rest on the kit's typical-only SRAM views. No chip has been
routed or timed against the views.
