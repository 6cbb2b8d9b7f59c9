Shamal-PCC verification
=======================

Shamal-PCC is verified against a bit-exact reference model of its
datapath. The model computes every cleaned sample, the coefficient banks,
the page bits and the status counters from the two input streams and the
register writes, each write tagged with the sample index from which it
takes effect. Because the block decides everything by sample index, the
same expected output serves every ``tvalid`` and ``tready`` pattern, every
reference lead and every power-up content of the SRAMs. The top-level
testbench drives the RTL with those patterns and compares. Unit
testbenches check each unit at its own boundary, and the flow's own
scripts check the floorplan and the placed design.

Reference model and cases
-------------------------

``model/pcc_model.py`` is the model. ``model/gen_cases.py`` builds the
stimulus of each bench run, runs the model on it and writes the case into
``tests/cases/NAME/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``count.mem``
     - number of samples, with the expected ``SAT_COUNT``, ``IRQ_STATUS``,
       ``DELAY`` and ``SAMPLE_COUNT`` as comments
   * - ``ref.mem``, ``comp.mem``
     - reference and composite samples
   * - ``clean.mem``
     - expected cleaned samples
   * - ``events.mem``
     - register writes as ``(k, address, data)``, each applied before
       sample ``k``
   * - ``coef.mem``, ``pages.mem``
     - expected 2,048 coefficient words and ``ACTIVE_PAGE`` after the last
       sample, for the cases that check them

The files are generated and say so. To rebuild them, run
``python3 model/gen_cases.py`` (or name the cases to rebuild).

Top-level testbench
-------------------

``tb/shamal_pcc_tb.sv`` instantiates ``shamal_pcc`` with an AXI4-Lite
master (``tb/pcc_tb_axil_master.sv``), an AXI4-Lite protocol checker
(``tb/pcc_tb_axil_checker.sv``) and a checker on each stream
(``tb/pcc_tb_stream_checker.sv``). You select the run with
``+test=NAME`` and may add ``+seed=N`` and ``+period_ns=P``. The bench
loads the case of that name and plays it. It applies the writes of sample
``k`` while both streams are held and the FIR rests, which fixes the
sample index of each write as the interface describes. It prints its
progress every 512 samples and ends with ``BENCH PASS`` or with a
``BENCH FAIL`` line that names the sample, the cycle and the values.

The bench runs in Verilator 5 (``verilator --binary --timing``), built from
the design and bench files that ``design.json`` lists, from the project's
root, because it reads its cases from ``tests/cases/``. The sign-off
command builds and runs it in the same way, for each run that
``design.json`` lists, on the RTL and on netlists from random SRAM
contents.

Every run checks the following:

* every cleaned sample against ``clean.mem``, with junk in the ignored
  bits of the inputs in most runs;
* the stream rules, that is ``tdata`` and ``tvalid`` held until
  ``tready``, no ``tvalid`` or ``tready`` during a core reset, composite
  accepts at least 32 cycles apart, and no accept while a cleaned sample
  waits;
* the AXI4-Lite rules, that is requests held until ready, address and
  data taken together, one request at a time, exactly one response for
  each, no accept during a core reset, and SLVERR for a request cut short
  by a core reset unless it was answered within 4 ``axil_clk`` cycles;
* ``DELAY`` read back after each write that cannot clamp;
* at the end, ``SAMPLE_COUNT``, ``LATE_COUNT``, ``SAT_COUNT`` (no more
  than the cleaned samples with a full-scale component), the bits of
  ``IRQ_STATUS``, and, where the case has them, ``ACTIVE_PAGE`` and all
  2,048 coefficient words read over AXI4-Lite.

The RTL also carries assertions that fire in every run. Among them the
lane checks that each delta meets the fetch of its own tap and set, the
updater checks that each step is ready at its readout and that each delta
leaves in its cycle, and the engines and the canceller check their queue
bounds.

Bench runs
----------

The findings DR-1 to DR-17 are those of *Shamal-PCC design review
findings*. The lead is the number of ``core_clk`` cycles between the
accept of reference ``m`` and the offer of composite ``m``.

.. list-table::
   :header-rows: 1
   :widths: 12 40 36 12

   * - Run
     - Stimulus
     - Checks in particular
     - Findings
   * - ``workload``
     - 2,048 samples of a Gaussian reference, delay 37.5 written before
       traffic, adaptation on, an echo of four taps under a wanted signal
       and noise, lead 128, no stalls
     - the sustained rate and the latency, printed as
       ``FIGURE cycles_per_sample`` and ``FIGURE latency_cycles``, no late
       sample, and reads of unwritten window and history entries. Its
       activity gives the power.
     - DR-6, DR-17
   * - ``lead_phases``
     - 2,048 samples, preloaded coefficients and a drifting echo, the lead
       stepped through all 32 values from 128 to 159 cycles (one per
       block), a 7-cycle reference gap at each block start, random
       composite stalls up to 40 cycles
     - updated working pages and page bits against the model at every
       lead phase, no late sample
     - DR-1, DR-17
   * - ``stalls``
     - 2,048 samples, random reference gaps up to 12 cycles, random
       composite stalls up to 12 cycles and fixed stalls of 20 and 40
       cycles every 48 samples, background reads of ``SAMPLE_COUNT``
     - cleaned samples and coefficients independent of the stalls, error
       queue order
     - DR-2
   * - ``power_steps``
     - 3,072 samples with the reference level stepped by -10 dB and
       -20 dB for eight blocks each and muted for four blocks, lead 128 to
       159
     - the step normalized by the regressors' power, no update below
       ``POWER_FLOOR``
     - DR-3
   * - ``interp``
     - a full-scale quarter-rate tone at half a sample, a sweep of 16
       fractions with tap 0 at -1.0 so that the output is ``x_d`` itself,
       and a full-scale random reference
     - the interpolator's overshoot to 2559 and its arithmetic at each
       fraction
     - DR-4
   * - ``resets``
     - 512 samples. First each reset kind (AXI alone, core alone, both with
       the core released first, both with the AXI released first), at the
       minimum length, asserted in each of 32 ``core_clk`` cycles of a
       write and of a read. Then responses held with ``bready`` or
       ``rready`` low through each kind. Then the case played with six
       mid-run resets, four of them at the minimum length of 8 ``core_clk``
       cycles and two of random length, from a random power-up order
     - one response per request, SLVERR rules, no register change across
       an AXI reset, the case restarted exactly after a core reset
     - DR-5, DR-6, DR-13, DR-14
   * - ``unwritten``
     - 1,024 samples, delay 37.5 before traffic, ``POWER_FLOOR`` 0, echo
       taps up to 250
     - reads of entries never written since reset return zero
     - DR-6
   * - ``delay_steps``
     - 2,048 samples with the reference always valid, so that the window
       is full, delay raised from 10.0 by 0.5 and 1.5, then set to 0, 64
       and 128 at three consecutive samples, then rates of 20,000,
       -32,768 and 0
     - the hold-off and the clamp by sample index, ``IRQ_STATUS.clamp``
     - DR-7, DR-16
   * - ``saturation``
     - 1,024 samples of full-scale reference and composite, coefficients
       near the limits of 2, then ``MU`` 0xFFFF with ``EPS`` and
       ``POWER_FLOOR`` 0, and random cleaned back-pressure of up to 150
       cycles
     - output saturation and ``SAT_COUNT``, the ``EPS`` floor of 4096,
       the clamps of delta and coefficient, back-pressure
     -
   * - ``sets``
     - 2,048 samples with different echoes loaded in sets 0 and 1, a
       switch to set 1 at sample 700 and back at 1400, a coefficient write
       to lane 6 set 3 page 1 at sample 1800, short random cleaned
       back-pressure
     - one page bit per lane and set, updates and swaps tagged with their
       set, the update cancelled at a set change
     - DR-12
   * - ``axi``
     - 256 samples after a register test: reset values, ``STATUS`` and a
       coefficient read during the clearing, read-back of every RW
       register, writes to read-only registers, byte strobes, the
       coefficient map in every lane, set and page, 11 unmapped
       addresses, a write and a read offered together, and an access in
       the first cycle after each reset kind. One composite is then made
       late, and the interrupt is tested at the end.
     - the register map, SLVERR with zero data, write before read, the
       first access after each reset, ``LATE_COUNT`` 1, ``irq`` and
       ``IRQ_STATUS`` write-one-to-clear
     - DR-5
   * - ``zeroing``
     - 1,024 samples with a core reset alone of the minimum length at
       cleaned sample 250, after which the case is played again
     - the banks, histories and window cleared after a core reset
     - DR-15
   * - ``depth``
     - 24,576 samples of the transponder echo of *Shamal-PCC
       specification*, section Cancellation depth and convergence, with
       ``MU`` 0x3333 and then 0x1000 from sample 12,288, lead 128 to 159.
       ``tests/bench/run_depth.py`` builds the bench and runs it on the
       RTL in about 20 s. The run is not in the sign-off command's list,
       because on a netlist it would take about ten times as long, far
       past that command's limit of 40 s per run.
     - the residual echo over the last 4,096 samples at least 46.0 dB below
       the echo, taken from the cleaned samples, the composite and the
       case's ``echo.mem``. The script also runs ``depth_mu0``, the same
       echo with ``MU`` 0, which must fail that check.
     -

The runs ``unwritten`` and ``zeroing`` show their findings only on a
netlist that starts from random SRAM contents.

Block power monitor
-------------------

Release 1.1 added the block power monitor (*Shamal-PCC specification*,
section Block power monitor), and release 2.0 carries it in the RTL. The
testbench in ``tb/`` is release 1.1's, which is locked for release 2.0,
and ``design.json`` lists release 1.1's twelve runs. Each case folder
holds the model's block sums in ``power.mem``.

In every run, about 8 cycles after the last cleaned sample of each block
is offered, the testbench reads ``COMP_POWER`` and then ``CLEAN_POWER``.
It compares both with the model and with its own exact sums of the
composite and cleaned streams, and checks the tag. The last block's pair
is read again at the end, and a read that a reset cuts is repeated. The
``axi`` run checks ``ID`` 0x5043_0802, reads of 0 from both new registers
at reset, writes to them that change nothing, and SLVERR at 0x0040,
0x0044, 0x007C and 0x7FFC.

The sign-off command takes at most 12 runs, so the testbench can play
several cases in one run (``+test=zeroing,power``), with both domains
reset in between. The ``power`` run plays 24 blocks and the reads that
``tests/cases/power/reads.mem`` places:

.. list-table::
   :header-rows: 1

   * - Situation
     - Expected
   * - reads before the first block ends
     - ``COMP_POWER`` 0, and ``CLEAN_POWER`` 0 until the first
       ``COMP_POWER`` read
   * - a core reset between a ``COMP_POWER`` and a ``CLEAN_POWER`` read
     - both 0 afterwards, also in the cycle in which the first new block
       lands, and the cut block never reported
   * - a pair read across a block end
     - the held pair of the first block
   * - ``COMP_POWER`` read 4, 5, 6 and 7 cycles after ``tvalid`` rises
       with a block's last sample
     - the earlier block up to 5 cycles, the new block from 6 (the
       testbench fails if it cannot place the read)
   * - an AXI4-Lite reset alone mid-block
     - the held pair kept
   * - four blocks with adaptation off, a full-scale block, a pair read
       twice
     - the model's sums, ``COMP_POWER`` of 2^29 at full scale, the same
       tag twice

The ``depth`` run forms the power ratio of its last 64 blocks from the
register pairs, and checks it against the ratio that the testbench
derives from the echo, the noise and the residual echo, within the
specification's 0.1 dB. In the release 1.1 records (runs 23 and 25) the pairs gave
39.150 dB against the testbench's 39.143 dB, with the residual echo
46.86 dB below the echo.

``python3 tests/bench/run_power.py`` builds the testbench and
runs ``power`` and ``depth``, then each bad input of
``tests/cases/power_bad/`` (a wrong expected sum, tag or landing cycle),
each of which must fail with its own message, and ``depth_mu0``. With
``--faults`` it also builds the testbench on each fault of
``tests/cases/power_faults/`` (a block landing a cycle late, no held
pair, a held pair kept through a core reset or cleared by an AXI reset,
a sum carried into the next block), which its run must catch. Each build
takes about 10 minutes, so the script runs in ``make power-monitor``,
which ``make signoff`` calls (without the faults), not in CI. On release
1.1's patch all five faults were caught, each by its run (run 23's
record).

Not tested: an AXI4-Lite reset that cuts a ``COMP_POWER`` read in flight,
and the reset sweep of the ``resets`` run with the new registers.

Unit testbenches
----------------

The benches in ``tests/unit/`` check one unit each against their own
models of the unit boundaries in *Shamal-PCC unit boundaries*. The kit
cells and SRAMs that they need are modelled in ``tests/unit/models/``.

.. list-table::
   :header-rows: 1

   * - Bench
     - Unit
     - Covers
   * - ``lane_tb.sv``
     - FIR lane
     - clearing and read-back of the bank, sums over several sets, set
       changes at block starts, update sweeps with page swaps and register
       traffic, a sample in every slot, a core reset in mid-run after
       traffic with non-zero coefficients loaded after the clearing, each
       fetch of the history's halves against a plain shift register, a
       delta sent one cycle late and a fetch from the wrong half, each of
       which must fail
   * - ``canceller_tb.sv``
     - canceller
     - composites that follow their estimates and composites always
       valid, accept spacing, latency, rounding and saturation, and late
       events against a model of the definition in *Shamal-PCC interface*
       (section Late composite): 300 composites offered back to back with
       the estimates ahead (one late, offered during the clearing),
       estimates entering from 11 cycles after the offer to 40 cycles
       before it (none late, accepts exactly 32 cycles apart) and a short
       lead (each sample late once). A wrong rounding and a late event
       after each accept must fail
   * - ``fine_delay_tb.sv``
     - fine delay
     - delay 37.5 before traffic, delays of 440 and above, rises of 0.5
       and 1.5, delays of 0, 64 and 128 at consecutive samples, a rate
       drifting through zero, the quarter-rate tone with a sweep of the
       fraction, large delays, and the hold-off
   * - ``engine_tb.sv``
     - gradient engines
     - gradients of every tap and block against the bench's own sums, the
       readout cycle of each tap, and the block tags
   * - ``updater_tb.sv``
     - updater
     - power, leading zeros, reciprocal and step of each block, every
       delta and its cycle, clamping, and the blocks skipped by the update
       rules
   * - ``axil_tb.sv``
     - AXI4-Lite slave and register file, with the reset synchronisers,
       copies and ``core_hold`` wired as in the top
     - the register map, events, counters and interrupt, unmapped
       addresses, coefficient accesses, and resets of each kind around
       each transfer; a master that decides on the readies 3.0, 6.0 or
       7.5 ns before its edge while a core reset falls 1.0 to 17.0 ns
       before one of the four edges after the offer (136 cases), with
       both sides' handshake and response counts compared; every output
       change away from an ``axil_clk`` edge while ``axil_rst_n`` is
       high; the readies low from the third edge after a core reset
       falls, no handshake while the register file is in reset, and
       SLVERR for a request cut short; core resets of the minimum length
       to 11 ``core_clk`` cycles and below it (2, 4 and 6 cycles); writes
       with no strobe to every writable register and to a coefficient
       word. Readies cleared at once, readies left ungated, OKAY for a cut
       request, a delay step on a write with no strobe and a slave that is
       not held while a short reset is on its way must fail
   * - ``reset_window_tb.sv``
     - the whole RTL
     - 33 requests taken at the first or second ``axil_clk`` edge after
       ``core_rst_n`` falls (3.0, 8.0, 12.0 and 16.0 ns before the edge,
       lows of 8, 12 and 20 ``core_clk`` cycles): coefficient reads and
       writes to every lane with port 0 free, during the bank clearing,
       during update sweeps and held back for the tap that port 1 reads;
       reads of ``STATUS``, ``DELAY``, ``ACTIVE_PAGE``, ``COMP_POWER`` and
       ``CLEAN_POWER``; writes of ``CTRL``, ``DELAY`` and ``MU``. At every
       edge at which a unit acts on the request its reset must be high,
       the request must be performed, and its response must be the one
       that the interface's Resets table gives; the readies must be low
       from the third edge, the stream handshakes closed at once, every
       unit reset, and the block working after the release. A lane or
       every unit but the register file entering the reset at once must
       fail

``python3 tests/unit/run_unit.py`` builds the lane, canceller, AXI and
reset window benches with Verilator, runs them, and runs each once more
with each of its planted faults to show that the bench catches it. CI
runs these four. The other three benches are not yet listed in it. Each
new check of the AXI and canceller benches was seen to fail on release
2.0's RTL before the three mends of the AXI readies, the late count and
writes with no strobe (commit ``bb28587``), for example "handshakes:
master counted 1, slave took 0" and "300 late events, 1 expected". The
reset window bench fails on the RTL before the late core reset (commit
``e9964ff``), for example "lane 0 is in reset before the access was done
in its bank" and "STATUS reads 00000001".

The fine delay's bench, run by hand, matches all 2,990 samples but fails
seeds 2 and 3 (and 5 on release 1.1's RTL) with a clamp count one too high
at the end of the run, which is open.

Model tests
-----------

``python3 -m pytest model/test_model.py`` checks the model itself:
the interpolator's 2559 for the quarter-rate tone, ``p1`` at a zero
fraction and the bound over all fractions, a delay clamp worked by hand
and a clamped write applied once, convergence of an echo by 20 dB and of
the workload, no update below ``POWER_FLOOR``, the page swap two blocks
after the gradient, and the ``axi`` and ``resets`` case files against a
fresh run of the generator.

Flow checks
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
     - Findings
   * - ``flow/scripts/check_tracks.py``
     - every macro pin and ring via against the reserved met4 tracks on
       the floorplan
     - DR-8
   * - ``flow/scripts/check_layout.py``
     - the placed design against the floorplan and scan targets
       (utilization, halos, pin sides, macro orientation, scan chains,
       routing layers)
     -
   * - ``flow/density.tcl``
     - cell density of each region after global placement
     - DR-11
   * - ``checks/scan_shift.py``
     - a shift simulation through every scan chain of the netlist
     -

Mutants and proofs
------------------

On release 2.0's RTL the sign-off command's mutant check passes its bars
with five survivors (run 49): 7 (``core_hold`` stuck at 0), 9 (the
canceller's spacing counter without reset), 16 (lane 4's reset copy
reading the reset pin as 1 in its test bypass), 94 (the clearing term of
the late-composite condition stuck at 0) and 107 (engine 1's read pointer
moved on the inverted condition, release 1.0's 105). Mutant 7 lets a core
reset shorter than the minimum hang the AXI bus, which the locked
testbench never tries. The AXI unit bench plants the same fault
(``+bad_no_hold``) and fails on it. Mutant 16 changes only scan mode,
which no functional run enters, and is listed as a weakness. Mutant 94
lets a composite offered during the bank clearing count as late while the
banks are cleared instead of once they are cleared, so the count is the
same and only the cycle differs. The canceller's unit bench, whose model
of the late definition is exact to the cycle, fails on it ("late_event 1
in cycle 89664, expected 0"), run by hand on a copy of the RTL of run 47
with the mutant. Mutants 9 and 107 change no output
of the units that hold them. ``python3 tests/mutants/prove_mutant.py``
shows this by comparing a copy of the RTL with each mutant's patch from
``tests/cases/mutants/`` against the RTL, in an environment of the
reset synchronisers, the reset copies and the sequencer, for every input
from an all-zero start. Both environments take the late core reset as a
free input, which covers every sequence that ``u_core_late`` gives: the
locked file lists of the cases do not name ``pcc_reset_late``, and with
``u_core_late`` inside the engine's environment the read-pointer proof was
still undecided after 900 s. An SRAM that the environment leaves out has its
gated clock pins compared as their gates' enables. Mutant 107 is proved
in the ``func`` mode, with
``scan_mode`` and ``scan_en`` at 0. Two further cases must be found to
differ, and the script fails unless every case ends as it expects. The
locked case ``lane5_reset_copy_unreset`` holds lane 5's reset copy out
of the core reset (its ``sync_n`` held at 1). It is a case of the top-level
bench, not of the proof script, and fails the ``resets`` run::

   python3 tests/run_bench.py +test=resets \
     --patch tests/cases/mutants/lane5_reset_copy_unreset/mutant.patch \
     --expect-fail "lane 5: take does not follow take_next"

The canceller's queue pointers never reach 3, which the equivalence check
of the synthesized netlist relies on. ``tests/formal/queue_bound.sby``
proves it from a reset for every input. The check
``tb/pcc_tb_queue_check.sv`` asserts it in every run of
``python3 tests/run_bench.py``, which builds the top-level bench with it,
and in the canceller's unit bench. The bench that ``design.json`` lists
cannot carry it, because the sign-off command refuses a bench that looks
inside the design.

What is not covered
-------------------

The following is not yet checked by any run or script of the repository:

* a reset shorter than its minimum length in the top-level bench and the
  reset window bench, and a reset with a stopped clock, which the
  specification does not allow. The AXI unit bench tries core resets of
  2, 4 and 6 ``core_clk`` cycles;
* an AXI reset, or a second core reset, during the first ten
  ``core_clk`` cycles of a core reset, in the reset window bench;
* ``NUM_LANES`` other than 8;
* late samples in the top-level bench other than the single one of the
  ``axi`` run (the canceller's unit bench counts them in every case);
* the engine, updater and fine delay unit benches in continuous
  integration, which runs the lane, canceller, AXI and reset window
  benches.

Coverage runs in continuous integration since the RTL freeze. The
sign-off run of run 17 measured it on the frozen RTL, with the figures
in the README.

The bench passed on the synthesized and the routed netlists of run 17
from three random starts and from all ones (the sign-off command's
gate-level check), and the scan shift passed on the routed netlist.

The four-state reset check (``checks/reset_xcheck.py``) runs on the RTL
only. It asserts both resets at power-up with the clocks stopped, holds
them for their minimum length with the clocks running, and then resets
each domain alone and both together in mid-traffic. Besides asking that
no control output is unknown, it compares every register that has a
reset with its reset value. The check reads these registers and values
from the elaborated RTL, and takes from the specification which reset
clears each unit and whether at once, on clock edges or late. A register
that is cleared at once is compared 1 ns after its reset falls, before
any clock edge. One cleared late (every unit and the register file) is
compared after the tenth ``core_clk`` edge after the fall, in the one
cycle in which a reset of the minimum length holds it, and one cleared on
edges at the end of the minimum length. Every register with a reset must
be known after release. A unit whose reset copy asserts an edge late or
never, or whose reset is not connected, therefore fails the check
although its control outputs stay known. The tests in
``tests/checks/test_reset_xcheck.py`` show this for lane 5, the updater
and engine 1, and for a stream gate that asserts on an edge. The design's
assertions are held off from power-up until the copies first assert,
since until then the units' resets are unknown in a four-state
simulation. With the core reset held for 7 cycles at power-up, one below
the minimum, every core unit stays unknown.
