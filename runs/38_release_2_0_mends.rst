Runs 38 to 40: release 2.0 with the three mends
===============================================

What was run
------------

The machine was new, so every run here starts from an empty build folder.

Run 38: commit ``bb28587`` (release 2.0 before the mends, the same
content as trial c7) was built with ``make gds`` and judged by the
sign-off command's slack and electrical checks alone. The flow took about
ten minutes at 8 threads. The sign-off electrical check failed on the same
pin and figure as trial c7, so the layout repeats across machines::

   FAIL  electrical   17 of 19 items passed
         slew/func/ss_100C_1v60: 1 pins over; worst antbuf18589/A 1.771 ns (at most 1.5)
   PASS  slack        45 of 45 items passed
   figures: setup_slack_ns=0.22479 hold_slack_ns=0.07154

The pin's net is a tie-low net. Synthesis left one ``conb_1`` for the
constant register inputs of several units (15 loads across the die), and
repair had buffered it into a chain whose stage from ``load_slew16275``
(``buf_6``) to the antenna buffer ``antbuf18589`` runs 685 um, with
0.435 pF and 2.67 kOhm of wire. The flow's extraction gives 1.705 ns on
that pin, but the flow's repair and its electrical report pass constant
nets by, so neither saw it. Commit ``25edaa4`` runs ``repair_tie_fanout``
before global placement, which gives each load a tie cell of its own.

Run 39: the mends of the AXI readies, the late count and writes with no
strobe (``d2c268f``, ``a55adda``, ``042c540``) and the tie cells
(``25edaa4``), built from an empty folder and signed off by ``make signoff
SIGNOFF_FLAGS=--record``. It gave **SIGNOFF PASS** with 29 checks passed
and wrote ``runs/signoff.csv`` (committed as ``65f09de``). Every own
check passed but the utilization, 55.78% (``tb/pending``).

Run 40, the release run: commit ``6e5c530`` (run 39's content with its
record) cloned afresh beside the project's own folder, with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--release``, which rebuilt every
result and ran the whole sign-off once as the ``--release`` run, then
every own check.

Sign-off
--------

Run 39::

   PASS  lock 3, design 14, size 2, structure 7, equiv 6, crossings 4, antenna 1, bench 16, coverage 3,
         placement 4, grid 7, electrical 19, parasitics 3, corners 12, slack 45, gatesim 24, power 4,
         macros 11, mutants 2, exceptions 3, clocks 16, constrained 19, sdc 21, ir 2, rtl 7, routing 6,
         lvs 11, drc 3, goals 5
   figures: bench_cycles_per_sample=32 bench_latency_cycles=2 synth_cells=82685 cell_area_um2=1.3071e+06
            wire_length_um=8.3097e+06 power_mw=309.99 setup_slack_ns=0 hold_slack_ns=0.08691
   SIGNOFF PASS shamal_pcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup slack is 0 because a scan lockup latch
(``scan_lockup_7``, fed from ``u_power.first``) borrows 0.32 ns of its
transparent phase; the next worst core_clk path, in the updater's step
adder, had 0.21 ns on the flow's extraction. The mutant check caught 28 of
30 mutants and 18 of 20 in control logic, with survivors 8, 32, 93 and
107 (*Shamal-PCC verification*, section Mutants and proofs). Line and
branch coverage were 99.79% and 99.08%, IR drop 0.037%.

.. list-table:: Release 2.0 before and after the mends
   :header-rows: 1

   * - Figure
     - Run 37 (``2655012``)
     - Run 39
   * - Sign-off electrical
     - 2 pins over 1.5 ns
     - 19 of 19 items
   * - Setup, hold (ns, sign-off)
     - not ended
     - 0 (latch), +0.087
   * - Power on the workload (mW)
     - 309.03 (power table)
     - 309.99
   * - Global-route overflow (tracks)
     - 11,917
     - 8,692
   * - Utilization
     - 55.54%
     - 55.78%
   * - core_clk skew and insertion at ss (ns)
     - 0.561, 3.738
     - 0.598, 3.918

Own checks of run 39: the rule report, clock report (core_clk skew
0.598 ns and insertion 3.918 ns at ss, 0.308 and 2.170 ns at tt, 0.190
and 1.441 ns at ff; axil_clk 0.199 and 3.753 ns at ss), the scan shift
(8 chains), the reset X check, the spare cells (1,008 of 1,008), the power
monitor runs and the four mutant proofs passed. The utilization failed at
55.78%. The skew at ss leaves 2 ps to the 0.6 ns limit.

The flow's reset report gives the worst recovery slack of a reset copy as
5.475 ns (``u_updater_reset``, 4 buffers) at ss and the worst removal
slack as 0.165 ns at ff (engine 1's copy). The register file's new
synchroniser ``u_regs_reset`` has 6.260 ns of recovery through 5
buffers.

Run 40::

   PASS  lock 3, design 14, size 2, structure 7, equiv 6, antenna 1, placement 4, crossings 4, coverage 3,
         bench 16, grid 7, parasitics 3, electrical 19, corners 12, slack 45, macros 11, gatesim 24,
         exceptions 3, constrained 19, clocks 16, sdc 21, power 4, mutants 2, routing 6, ir 2, rtl 7,
         lvs 11, drc 3, goals 5, record 17
   SIGNOFF PASS shamal_pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal run 39's, and its routed DEF equals run 39's bit for bit
(SHA-256 ``1413293942f1556c...``). The whole sign-off took 3,163 s, most of
it in KLayout's DRC.

Views
-----

``make views check-views compare-views-1.1`` on run 39's layout wrote the
hand-off views and read them back (check_views passed). Against release
1.1's committed views the abstract is equal (241 pins, every obstruction),
67 pins differ only in their antenna areas, and the Liberty views differ
in cell area (10,791 um2) and in timing. The largest difference is the
clock-to-output of ``s_axil_awready``: 9.50 ns at ss into the lightest
load against release 1.1's 5.22 ns. The readies are now masked by
``u_core_down``, whose stages the placement puts in the middle of the
core above the reset pins, 1.4 mm from the AXI pins. The interface's
budget of 7.5 ns outside the block still holds with 5.23 ns to spare.

Two trials (t41) moved ``u_core_down`` out of the middle. The path from
its last stage to ``s_axil_awready``, 5.86 ns with an ideal clock in run
39, came to 3.45 ns on the flow's extraction where global placement left
the synchroniser, with 1,898 more tracks of overflow, and to 4.91 ns with
the synchroniser at the centre of the AXI slave's cells, where the flow
ended with a core_clk setup miss of 0.10 ns in the updater.
Neither was taken, so release 2.0 keeps run 39's layout and the longer
clock-to-output of the readies.
