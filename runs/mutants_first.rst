First mutant runs
=================

The sign-off command's mutant check ran on the RTL and bench of ``3c66ad8``
and again after the bench additions of ``491aacf``.

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules (30)
     - Control logic (20)
     - Survivors
   * - ``3c66ad8``
     - 28 caught
     - 19 caught
     - 7, 13, 105
   * - ``491aacf``
     - 29 caught
     - 19 caught
     - 7, 105

Survivor 13 bypassed the synchroniser that asserts the AXI domain's reset
on the hand-off registers, so a register write accepted just before
``axil_rst_n`` fell was lost. The ``resets`` run now drops the AXI reset
0.25 and 1.25 core cycles after a register write is accepted and checks
that the write was performed. On a copy of the RTL with the same change
the run failed with ``MU is 00000000 after a write of 00003000``.

Survivor 7 removes the reset of the canceller's 32-cycle spacing counter.
After every core reset ``s_axis_comp_tready`` stays low through the 256
cycles of bank clearing, and the counter saturates at 32 within 63
cycles, so both versions hold 32 when the first composite can be accepted.

Survivor 105 inverts the clock-gate enable of engine 1's queue read
pointer. Both pointers reset together with the slot counter, so they
differ by ``slot_cycle[0]``. The pointer is read only when an error is
taken, in cycle 22, where that bit is 0, so every read is the same.

Neither of these two changes a port value for any input, by the reasoning
above. No formal proof was run on them.

After the RTL freeze
--------------------

The sign-off run of run 15 (RTL ``7f95176``) drew the mutants anew for the
changed RTL and caught enough to pass, with three survivors: 7 and 105 as
above, and a new 13 that removes the clear of lane 5's reset copy
(``pcc_reset_copy``). Without its clear the copy still loads the
synchroniser's last stage, which is 0 throughout a core reset, so it
follows the reset one core_clk edge later. The specification requires at
least 8 core_clk cycles of reset with the clock running, so the lane is
cleared long before the release, and it leaves reset on the same edge as
the other units. No port value differs, by this reasoning. No formal proof
and no test with a stopped clock was run on it.

The run record *Mutant closure* answers all three survivors: 13 with a bench
check, 7 and 105 with proof runs.
