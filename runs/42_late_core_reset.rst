Runs 42 to 48: the late core reset
==================================

What was run
------------

Issue 28: a request that the AXI slave takes at the first or second
``axil_clk`` edge after ``core_rst_n`` falls reached lanes and units that
were already in reset. The mend (``3561eb5`` and after) lets every unit's
reset copy assert at the tenth ``core_clk`` edge after the fall, gives
port 0 of each lane to a coefficient access while the reset is on its
way, and closes only the stream handshakes at once. Each run below is
``make gds`` at 8 threads (about 8 minutes) on the build of the one
before, judged by the sign-off command's checks named, and then the whole
sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow WNS, hold (ns)
     - Overflow
     - Utilization
     - Sign-off checks run
   * - 42
     - late reset; stream gates as two flops cleared by ``core_rst_n``
     - +0.243, +0.083
     - not read
     - 55.66%
     - crossings failed, 8 others passed
   * - 43
     - stream gates as asynchronous-assert synchronisers by the stream
       edges
     - +0.10, +0.07
     - 10,022
     - 55.73%
     - 8 passed
   * - 44
     - ``core_hold`` and ``pending`` held until the copies assert
     - -0.19, +0.09
     - 8,592
     - 55.67%
     - crossings and slack failed
   * - 45
     - the canceller closes its own handshakes; no first stage before the
       lockup latch
     - +0.21, +0.10
     - 8,675
     - 55.60%
     - crossings, electrical, slack, clocks passed
   * - 46
     - the canceller's tready register keeps its name (locked mutant)
     - +0.21, +0.08
     - 8,231
     - 55.69%
     - whole sign-off stopped after electrical failed

Run 42
------

The sign-off command's crossings check refused the stream gates::

   fail reset/core_rst_n: core_rst_n to ref_open: stage 1 of 2 (ref_open) must feed one
        flip-flop of its own clock and nothing else, and feeds s_axis_ref_tready, ...

A flop that the raw reset clears may feed only the next stage of its
synchroniser. Each gate became a ``pcc_reset_sync`` that asserts at once
(``u_ref_gate``, ``u_stream_gate``), ANDed with a registered copy of
``u_core_late``'s settled flag. The flow's reset placement would have
moved both to the middle of the core with the other synchronisers, so the
settings name them as units, which stay by their loads.

Run 44
------

A helper's unit bench found that a core reset shorter than the minimum
could hang the AXI bus: ``u_core_down`` let the slave go before the
copies asserted at the tenth edge, and a request taken in between met a
register file in reset and never got a response ("request taken at
axil_clk edge 6 after core_rst_n fell, with the register file in
reset"). ``pending`` now lasts until the fall has passed the last delay
stage, and ``core_hold``, a flop on ``axil_clk``, keeps the slave closed
while it is high. Run 44 then failed two checks::

   fail reset/core_rst_n: core_rst_n to u_stream_gate.stage[0]: stage 1 of 2 (u_stream_gate.stage[0])
        must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_7, ...
   fail setup/func/ss_100C_1v60: -0.14722 ns (at least 0), m_axis_clean_tready to
        u_canceller.late_seen$_DFFE_PP0P_/D; 2 of 51152 endpoints miss

The scan stitch had put the stream gate's first stage last among the core
flops of chain 7, ahead of the lockup latch, because its test for a first
stage never matched an escaped name. It now matches every ``.stage[0]``
and keeps such a flop off that place (``f9ea028``). The setup miss ran
from the cleaned-sample ready through the stream gate's AND, an
``or4b_4`` of 1.12 ns and the late-composite logic. The canceller now
gates its own registered valid and ready with ``stream_open``, so the
late inputs meet only the gate they met before the mend.

Run 46
------

The canceller's change in run 45 renamed the register that the locked
mutant case ``canceller_gap_unreset`` patches, and a whole sign-off
started on run 45 stopped at once, since the lock check failed on edits
of the locked cases. The cases were restored, the register kept its name
(``c76fa02``), and the proof environments take the late reset as a free
input. Run 46 passed lock,
design, bench, coverage, mutants, gatesim, equiv, crossings, slack,
clocks, power and ir, and failed electrical::

   fail slew/func/ss_100C_1v60: 6 pins over; worst _31242_/S 2.306 ns (at most 1.5),
        _31244_/S 2.268 ns (at most 1.5)

The pins are the test bypass selects of six reset copies, on one
``scan_mode`` net that a ``buf_12`` drove across the die. Both modes'
constraints hold ``scan_mode`` constant, so the flow's repair passed the
net by, as it had passed ``scan_en`` before run 36. Repair now frees
both test ports of their case analysis while it runs, and run 47
follows.

Run 47
------

``make signoff SIGNOFF_FLAGS=--record`` on the content of ``6b963e6``
(recorded as ``b91b9e6``)::

   PASS  lock 3, design 14, size 2, structure 7, equiv 6, crossings 4, bench 16, placement 4,
         coverage 3, antenna 1, grid 7, parasitics 3, electrical 19, corners 12, slack 45, macros 11,
         gatesim 24, mutants 2, power 4, exceptions 3, clocks 16, constrained 19, sdc 21, ir 2, rtl 7,
         routing 6, lvs 11, drc 3
   figures: bench_cycles_per_sample=32 bench_latency_cycles=2 synth_cells=82985 cell_area_um2=1.299e+06
            wire_length_um=8.2286e+06 power_mw=310.72 setup_slack_ns=0.28872 hold_slack_ns=0.09955
   SIGNOFF PASS shamal_pcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check caught 27 of 30 (one proved equivalent, two set aside)
and 18 of 20 in control logic, with survivors 7, 9, 16, 94 and 107
(*Shamal-PCC verification*, section Mutants and proofs). The own checks
passed but two::

   FAIL clock_report: 4 faults, first: func ss_100C_1v60 core_clk all sinks: insertion delay 4.062 ns over 4.0 ns
   FAIL utilization: utilization 55.66% is off the 55% target by more than 0.50 points

Run 39 had 3.918 ns of insertion delay and 0.598 ns of skew at ss; run 47
has 4.062 ns and 0.654 ns. The 443 latest sinks are lane 6's history
registers behind its first ring gate. Their path after the gate runs
through two tree levels, a ``clkbuf_4`` pad (``clock_pad_3314722``,
0.24 ns) and a leaf buffer, where lane 5's same registers see one tree
level and a leaf. The trunk balancing padded that branch at the clock
tree stage, where the placement estimate showed it early by a step;
after routing it is the latest. Both misses stand in ``tb/pending``. No
run has yet tried a mend, such as balancing again on the routed
extraction or taking out pads that end up late.

Run 48, the release run
-----------------------

Commit ``b91b9e6`` (run 47's content with its record) cloned afresh beside
the project's own folder, with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--release``. It rebuilt every result, with a routed DEF equal
to run 47's (SHA-256 ``f92489d82f1ef2bf...``), and gave::

   PASS  record       17 of 17 items passed
   SIGNOFF PASS shamal_pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its own checks ended as run 47's: the clock report and the utilization
failed with the same figures, and the rule report, scan shift, reset
check, spare cells, power monitor runs and mutant proofs (4 of 4) passed.
The run took 78 minutes. ``.ci/run`` on a clean clone of ``f2c313e``, with
an empty home, passed in 1,931 s beside its end. The hand-off views were written from run
47's layout and extraction (``make views check-views``), and are
committed under ``views/release_2_0/``.
