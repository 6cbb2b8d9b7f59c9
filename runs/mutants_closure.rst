Mutant closure
==============

The first mutant runs (*First mutant runs*) left three survivors on the
frozen RTL ``7f95176``, each argued by reasoning only. Survivor 13 now
fails a bench run. Survivors 7 and 105 change no output of the units that
hold them, for any input, by proof runs that compare the mutated RTL with
the frozen RTL. The RTL was not changed.

What was run
------------

The sign-off command's mutant check ran on the bench of commit ``64c8e7c``
(``signoff run signoff/shamal_pcc.toml --only mutants``, 311 s). The draw
is the one of the run 17 sign-off, so the mutant numbers are the same.

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules (30)
     - Control logic (20)
     - Survivors
   * - run 17 sign-off
     - 28 caught, 1 equivalent, 1 set aside
     - 19 caught
     - 7, 13, 105
   * - ``64c8e7c``
     - 29 caught, 1 equivalent, 1 set aside
     - 19 caught
     - 7, 105

The check still lists 7 and 105 as survivors, because its own proof of
each stays undecided within its time limit. Both bars pass.

Survivor 13: lane 5's reset copy without its clear
--------------------------------------------------

Without its asynchronous clear, lane 5's copy of the core reset asserts at
the first ``core_clk`` edge after ``core_rst_n`` falls instead of at once.
Lane 5 therefore runs one more cycle, and a coefficient acknowledge that
it raised just before the reset stays up into the reset. The register
file's hand-off logic takes its reset two edges later, so it finishes the
read, and the slave answers OKAY with the data where every other lane
answers SLVERR. The reset in that test is legal: it lasts 8 ``core_clk``
cycles with both clocks running, as the section *Resets* of *Shamal-PCC interface*
requires.

The ``resets`` run now writes a word of each lane's bank, reads it, and
asserts the core reset in each of ten ``core_clk`` cycles around the read
(offsets 2 to 11, counted in ``core_clk`` edges from the ``axil_clk`` edge
after which the read is offered).
Every lane must give lane 0's outcome at every offset, and the outcomes
must pass in order from an accept after the reset, through SLVERR with
zero data, to OKAY with the written word. On the RTL every lane gives
``0011111222``. The mutant's patch, ``tests/cases/mutants/lane5_reset_copy_unreset/``,
is the bad input::

   python3 tests/run_bench.py +test=resets \
     --patch tests/cases/mutants/lane5_reset_copy_unreset/mutant.patch \
     --expect-fail "lane 5 gives outcome"

   BENCH FAIL coefficient read cut by a core reset at offset 8: lane 5 gives
   outcome 2, lane 0 gives 1 (0 accepted after, 1 SLVERR, 2 answered)

The sweep adds about 210 us of simulated time to the ``resets`` run, which
took 3.6 s in the sign-off bench build. The sign-off bench passed all 12 runs
with it (``--only design,bench``: design 14 of 14, bench 16 of 16).

Survivors 7 and 105: proof runs
-------------------------------

``tests/mutants/prove_mutant.py`` takes a patch and a proof case from
``tests/cases/mutants/NAME/`` and writes the mutated copy of the RTL in
the build folder. It reads the frozen RTL and the copy side by side, each
inside the same environment: the core reset synchroniser, the reset copies
and the sequencer, connected as in ``shamal_pcc``, with the unit that
holds the mutant (``tests/mutants/canceller_env.sv``,
``tests/mutants/engine_env.sv``). Every other input of the environment,
the clock and ``core_rst_n`` among them, is free and shared by both
copies. Every output of the environment is compared in every cycle, and
so are the pins of the history SRAM, whose read data both copies share.
Both copies start from all zeros. Each clock gate is read as the enable of
the registers behind it, which is its function at the clock edge. An x of
the RTL takes a free value of its own in each copy. Yosys writes the
model, and ABC searches it (signal correspondence, then ``dprove``). A
proof case also names a relation between one register of each copy, which
is checked with the outputs and guides the search.

.. list-table::
   :header-rows: 1

   * - Case
     - Mutant
     - Inputs held
     - Expected
     - Result
     - Search
   * - ``canceller_gap_unreset``
     - 7, the canceller's composite spacing counter without reset
     - none
     - equal
     - equal
     - 72 s
   * - ``engine1_read_pointer``
     - 105, engine 1's read pointer moved on the inverted condition
     - ``scan_mode``, ``scan_en`` at 0
     - equal
     - equal
     - 90 s
   * - ``canceller_short_spacing``
     - a canceller that accepts a composite one cycle early
     - none
     - differs
     - differs, in cycle 31
     - 33 s
   * - ``engine1_read_pointer_shift``
     - mutant 105 with the scan inputs free
     - none
     - differs
     - differs, in cycle 3
     - under 1 s

For mutant 7 the relation is that the original's counter equals the
mutant's, or else the original holds 32 while the banks are cleared,
``s_axis_comp_tready`` is low and the mutant's counter is below 32 and at
least the clearing address. The mutant's counter then reaches 32 long
before the clearing ends. For mutant 105 the relation is that the
original's read pointer equals the mutant's pointer XOR bit 0 of
``slot_cycle``. The queue is read only in slot cycle 22, where that bit
is 0.

Mutant 105 is visible with ``scan_en`` at 1, which opens every clock gate
of the RTL, so engine 1's error register loads the queue head in every
cycle (the fourth case). The specification gives the block no function in
``shift`` mode beyond shifting the scan chains, which only the netlist
has, so the proof claims the ``func`` mode.

The last two cases are the bad inputs of the proof job. The command
``python3 tests/mutants/prove_mutant.py`` ran all four in 4 min 16 s on
the committed files and reported ``4 of 4 cases as expected``. It fails
unless each case ends as it expects, and an undecided search fails.

The runs prove the environment's outputs equal. That the block's ports
are then equal follows because the rest of the block is the same in both
designs and meets the environment only at the outputs compared and the
inputs left free. That last step was not run as a proof of the whole
block. The equivalence checker was tried first and gave no answer (its
log excerpts are in the tools notes).

The canceller's queue pointers
------------------------------

The equivalence check of the synthesized netlist lets the RTL's x take any
value, because the canceller reads its three-entry queue with a 2-bit
pointer. ``tb/pcc_tb_queue_check.sv`` asserts, bound into every
``pcc_canceller``, that neither the write nor the read pointer reaches 3
after the first reset. The sign-off command refuses a bench that looks
inside the design::

   FAIL  design       13 of 14 items passed, 5 s
           fail bench/inside: 1 places where the bench reaches inside the
           design: tb/pcc_tb_queue_check.sv:29 bind pcc_canceller

so the check is not in ``design.json``. ``tests/run_bench.py`` builds the
bench of ``design.json`` with it and runs all 12 runs, which pass. The
canceller's unit bench carries it too, and its ``+bad_pointer`` run forces
the read pointer to 3 for one cycle and fails on the check::

   %Error: pcc_tb_queue_check.sv:23: Assertion failed in
   canceller_tb.u_dut.u_queue_check.pointer_in_range: canceller: estimate
   queue pointer at 3 (write 1, read 3)

``tests/formal/queue_bound.sby`` proves the bound for the canceller alone,
from a reset and for every input after it, in 5 s. Its ``negative`` task
claims that the write pointer never reaches 2, and fails, as it must.

Not run
-------

* Neither proof covers a clock that stops, or a reset that asserts or
  releases between clock edges, since the model ticks once per cycle.
* The proofs start from all zeros, not from every power-up state.
* ``tests/run_bench.py`` runs with zero initial values, as the sign-off
  bench does. With random initial values (``+verilator+rand+reset+2``)
  the runs ``lead_phases``, ``stalls``, ``power_steps`` and ``sets``
  failed at cleaned sample 320 on the unchanged RTL. It was not found
  whether a register of the design or a variable of the bench causes it.
* The gate-level runs were not repeated with the new bench.
