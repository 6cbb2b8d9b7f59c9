Runs 34 to 37: release 2.0
==========================

What was run
------------

Run 34: commit ``f30098d`` was checked out afresh, its build folder was
filled with run 33's results of commit ``0be46f0`` (the same flow inputs,
so make redid no stage), and ``make signoff SIGNOFF_FLAGS=--record`` ran
the whole sign-off in both modes at the slow, typical and fast corners,
then every own check. It wrote ``runs/signoff.csv``, committed as
``dae6745``, which the release run's record check compares with.

Run 35: commit ``dae6745`` (run 34's commit with its ``runs/signoff.csv``)
was cloned afresh beside the project's own folder, so that the sign-off
command found the locked limits to compare, with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--release`` rebuilt every result and ran
the whole sign-off once as the ``--release`` run. It ended in
**SIGNOFF PASS** with 30 checks passed, the record check included, and
nothing open. Its routed DEF equals run 34's (SHA-256
``d31435cd0649...``). Its own checks were stopped after the rule report
had passed, to free the machine for run 36, since run 34's own checks had
passed on the same layout.

``make views check-views compare-views-1.1`` in run 34's folder then
showed that 199 of the 239 signal pins stood elsewhere than in release
1.1's abstract: the floorplan's pin placer places the pins within their
edge ranges by the netlist, so every change of the netlist moves them.
The release keeps release 1.1's pins, so commit ``6468b97`` places every
pin from a table written from release 1.1's committed abstract and checks
each one after placing. Built from an empty folder (commit ``01bbeea``),
that layout came out at setup +0.06 ns and hold +0.07 ns on the flow's
extraction, 10,008 tracks of global-route overflow and 55.56%
utilization, over the band, which ``tb/pending`` now lists.

Run 36, the release run: commit ``175d43f`` was cloned afresh beside the
project's own folder with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt every result and ran the whole sign-off
once as the ``--release`` run, then every own check. Nothing was pulled
into that folder, and no separate sign-off run without ``--release`` was
made there. Its sign-off failed three checks and was stopped once they
had shown::

   FAIL  antenna      0 of 1 items passed
         net7777 on met3 at g_lane[6].u_lane.step_q[8]$_DFF_P_/D (ratio 459.47, at most 400.00)
   FAIL  electrical   17 of 19 items passed
         slew/func/ss_100C_1v60: 35 pins over; worst g_engine[1].u_engine.u_gate_a.u_cell_copy_4_3/SCE
         1.571 ns (at most 1.5)
   ERROR routing      5 of 6 items passed
         [ERROR DRT-0416] Term axil_rst_n contains offgrid pin shape. Pin shape ( 1476760 -2 )
         ( 1476900 488 ) is not a multiple of the manufacturing grid 5.

Every other check that had ended passed (lock, design, size, structure,
bench, equiv, crossings, placement, coverage, grid, macros, gatesim,
parasitics, slack, corners). The pins placed by their centres fell off
the manufacturing grid where a pin's height is an odd number of grid
steps, so commit ``2655012`` draws each pin from the table's exact shape.
The functional constraints hold ``scan_en`` at 0 by case analysis, which
hides the slew of the scan enable's own net from the flow's repair, and
with the pins back at release 1.1's places the net reached engine 1's
clock gates too slowly; the same commit lets ``repair_design`` see that
net in the placement, clock tree and routing stages. The antenna fault
is on a net that the flow's own antenna repair had passed; it was not
worked on.

Run 37, the release run of commit ``2655012``: a fresh checkout beside
the project's own folder with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release``. The flow gave setup +0.21 ns and hold +0.09 ns
on its extraction, 11,917 tracks of global-route overflow and no router
violation. The sign-off run was killed by the kernel for want of memory
after 1,472 s, when a trial of the ECO stage (c7) ran beside it, so it
gave no verdict. The checks that had ended::

   PASS  lock 3, design 14, size 2, structure 7, bench 16, coverage 3, equiv 6, placement 4,
         crossings 4, antenna 1, gatesim 24, grid 7, mutants 2, parasitics 3, slack 45, corners 12,
         power 4, macros 11, exceptions 3, clocks 16, constrained 19, sdc 21, ir 2
   FAIL  electrical   17 of 19 items passed
         slew/func/ss_100C_1v60: 2 pins over; worst load_slew16392/A 1.835 ns (at most 1.5),
         antbuf18589/A 1.762 ns (at most 1.5)
   not ended: rtl, routing, lvs, drc; not reached: goals, record

Its power table sums to 224.43 mW, 309.03 mW with the SRAM allowance, so
the power goal holds on the layout with release 1.1's pins too. Its own
checks ran to the end: the rule report, clock report (core_clk skew
0.561 ns and insertion 3.738 ns at ss, 0.330 and 2.099 ns at tt, 0.212
and 1.400 ns at ff; axil_clk 0.372 and 3.816 ns at ss) the scan shift, the reset X check, the spare cell check (1,008 of
1,008), the power monitor runs (depth 39.150 against 39.143 dB, 16 bad
inputs failing as they must) and the four mutant proofs passed, and
the utilization failed at 55.54%, which ``tb/pending`` lists.

The routed repair, too, ran with ``scan_en`` held at 0. Run on run 37's
routed database with the scan enable freed for that repair (trial c7,
commit ``43f0ae4``), the sign-off electrical check left one pin over the
limit, the input of an antenna buffer at 1.771 ns. That fault and a
whole release run of the layout with release 1.1's pins are left for the
next session.

Sign-off
--------

Run 34::

   PASS  lock 3, design 14, size 2, structure 7, bench 16, grid 7, coverage 3, equiv 6, placement 4,
         crossings 4, antenna 1, mutants 2, macros 11, parasitics 3, electrical 19, slack 45, corners 12,
         gatesim 24, exceptions 3, constrained 19, clocks 16, sdc 21, power 4, ir 2, routing 6, rtl 7,
         lvs 11, drc 3, goals 5
   figures: bench_cycles_per_sample=32 bench_latency_cycles=2 synth_cells=82404 cell_area_um2=1.2838e+06
            power_mw=307.59 setup_slack_ns=0.19722 hold_slack_ns=0.095233
   SIGNOFF PASS shamal_pcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check caught 28 of 30 mutants over all modules and 19 of 20 in
control logic, with survivors 7, 32 and 106 (*Shamal-PCC verification*,
section Mutants and proofs). Line and branch coverage were 99.79% and
99.08%. The notes of the sign-off command: SRAM timing and power rest on
the kit's typical-only views and are estimates, the rtl check rests 1,024
of 77,022 compare points on 20,000 random cycles, and glitch power is not
counted.

Power
-----

.. list-table:: Power by kind, release 1.1 (run 25) against run 34, mW
   :header-rows: 1

   * - Kind
     - Release 1.1
     - Release 2.0
     - Change
   * - SRAM, without the fixed allowance of 84.60
     - 50.62
     - 23.68
     - -26.95
   * - registers
     - 118.88
     - 99.37
     - -19.51
   * - clock tree and pads
     - 64.95
     - 55.92
     - -9.03
   * - datapath logic
     - 32.96
     - 32.63
     - -0.33
   * - repair buffers
     - 10.47
     - 9.73
     - -0.74
   * - clock gates
     - 1.57
     - 1.66
     - +0.08
   * - spare cells
     - none
     - 0.00
     -
   * - ``power_mw``
     - 364.05
     - 307.59
     - -56.46 (-15.5%)

The sign-off command's groups for release 2.0: clock 57.58, sequential
99.37, combinational 42.36, macro 108.28 mW; internal 145.67, switching
77.19, leakage 0.13 mW. By unit the lanes fell from 146.96 to 111.40 mW,
the engines from 41.00 to 35.31 mW (their history SRAMs' write port) and
the fine delay from 8.77 to 3.56 mW (the window's ports).

.. list-table:: Each measure's saving, measured on layouts
   :header-rows: 1

   * - Measure
     - Runs
     - ``power_mw``
     - Saving
   * - release 1.1's RTL built natively
     - 26
     - 365.57
     - baseline (release 1.1's ECO layout: 364.05)
   * - M1, SRAM port clocks stopped when idle
     - 26 to 27
     - 335.85
     - 29.72 mW (planned 27.3)
   * - M2, the lanes' history in two gated halves, with the spare cells,
       reset trees and the monitor's region
     - 27 to 30
     - 310.13
     - 25.72 mW (planned about 23)
   * - clkbuf_8 leaves in the clock tree
     - 30 to 31
     - 307.59
     - 2.54 mW
   * - M2 as four sub-rings, not taken
     - 27 to 28
     - 298.21
     - 37.64 mW, at 55.69% utilization

The spare cells, reset trees and the monitor's region draw no power on
the workload, so run 30's saving is M2's, within the spread between
layouts.

Own checks
----------

Every own check of run 34 passed (``make signoff`` exit status 0)::

   PASS rule_report     rule 3 over the SRAM outlines NOT MET, listed in tb/pending as rule3-sram-outlines
   PASS clock_report    core_clk skew 0.516 ns, insertion 3.808 ns at ss
   PASS utilization     55.43% (target 55% +- 0.50)
   PASS scan_shift      25,464 scan flops in 8 chains, 144 spare flops left out
   PASS reset_xcheck
   PASS spare_cells     1008 spare cells in all, 1008 asked for
   run_power: power PASS; depth PASS, 39.150 dB from 64 register pairs, 39.143 dB measured,
              residual echo 46.86 dB below the echo; 16 bad inputs fail as they must
   prove_mutant: canceller_gap_unreset, canceller_short_spacing, engine1_read_pointer,
                 engine1_read_pointer_shift PASS

Timing, clocks and resets
-------------------------

.. list-table:: Run 34, sign-off extraction
   :header-rows: 1

   * - Corner
     - Setup, func
     - Hold, func
     - core_clk insertion
     - core_clk skew
   * - ss_100C_1v60
     - +0.197 ns
     - +0.451 ns
     - 3.808 ns
     - 0.516 ns
   * - tt_025C_1v80
     - +1.625 ns
     - +0.199 ns
     - 2.116 ns
     - 0.274 ns
   * - ff_n40C_1v95
     - +2.133 ns
     - +0.095 ns
     - 1.415 ns
     - 0.182 ns

In shift mode setup is +15.77 ns at ss and hold as in func. The sign-off
clocks check read the worst clock slew as 121.7 ps at the typical corner
and the skew at the port registers as 0.130 ns.

On the flow's extraction of the same layout (``6_final_resets.txt``), the
worst recovery slack of a reset copy's tree is +5.360 ns at ss
(``u_regs_reset`` to ``u_regs.held_clean_power[23]``, 5 buffers), against
+1.7 ns through about thirty buffers in release 1.0, and the worst
removal slack +0.162 ns at ff (lane 3's copy to its ``read_disable``
flop, 2 buffers). The ports' own bound of one period to the first flops
has +4.555 ns (``core_rst_n``, 13 buffers) and +7.142 ns
(``axil_rst_n``). The path from ``core_rst_n`` still passes 7 repair
buffers ahead of its tree. The sign-off slack check, which covers
recovery and removal, passed at every corner.

Layout
------

Run 34: utilization 55.43% (1,283,766 um2 of cells, 101,052 placed
cells), in the band. 1,008 spare cells in 72 groups, checked present, tied and
unloaded. Global routing ended 6,452 tracks over the adjusted capacity,
most of it where lane 6's and lane 5's logic reaches the middle band
(run 30's record), against release 1.0's 3,961 and release 1.1's 10,254.
Detailed routing, the ECO stage and fill found no violation, and the
sign-off DRC none. The rule report: rule 1 and rule 2 clean, rule 3
clean for the block's own wiring and open over the SRAM outlines (580 of
835 reserved tracks, DR-18), as listed in ``tb/pending``.

Run 37, with release 1.1's pins: utilization 55.54% (1,291,247 um2,
100,843 placed cells), 11,917 tracks of global-route overflow, worst in
the 200 um squares at x 1,200 to 1,400 um and y 400 to 800 um (lane 6's
region and the middle band, 1,400 and 1,297 tracks). Of the 72 spare
groups, 33 stand in squares with no overflow, 28 in squares with under
100 tracks and 11 in squares with more. The worst recovery slack of a
reset tree on the flow's extraction is +4.332 ns (``u_regs_reset``, 5
buffers) and the worst removal slack +0.182 ns at ff.

Views
-----

``make views check-views compare-views-1.1`` ran in run 34's folder on
its sign-off extraction. ``check_views`` passed. Against release 1.1's
committed views the abstract's size was equal, but 199 of the 239 signal
pins stood elsewhere and 8 more differed only in their antenna areas, and
the obstruction lines (2,292 in each) differed where the pins had moved.
The largest Liberty differences, all at the moved AXI4-Lite pins, were
1.200 ns at ss (setup of ``s_axil_awaddr[9]``), 0.598 ns at tt (the same
pin) and 0.366 ns at ff (setup of ``s_axil_wvalid``). This is what led
to the pin table. The views of run 37's layout were not written, since
its sign-off run gave no extraction of record.

Not run or open
---------------

* No release run of the layout with release 1.1's pins has passed. Run
  36 failed antenna, electrical and routing, and run 37 was killed with
  electrical failed (2 pins, 1 after trial c7) and rtl, routing, lvs and
  drc not ended.
* The utilization of that layout is 55.54% (run 37) against 55.5%,
  listed with its attempts; run 34's 55.43% was inside the band.
* Run 35 passed as a release run, but on a layout whose pins moved.
* The sign-off command's mutant check leaves survivor 32, which the
  locked testbench cannot reach. M3's power was not measured.
* The cell area moves by up to 18,000 um2 between builds of nearly equal
  netlists (run 32), more than the band's margin.
