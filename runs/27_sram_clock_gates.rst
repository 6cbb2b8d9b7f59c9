Run 27: SRAM port clocks stopped when idle (M1)
===============================================

What was run
------------

Commit ``f32ebb9``, run 26's RTL with measure M1 of the specification's
power plan (each SRAM port's clock through a clock gate that is open
around its accesses), was built with ``make gds`` in an empty folder in
678 s. ``signoff run signoff/shamal_pcc.toml --only power`` judged its
power, and ``checks/clock_report.py`` and ``checks/utilization.py`` ran
on the final DEF, the clock report with the flow's own extraction at the
three corners (no sign-off extraction was made).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 27
   * - ``power_mw``
     - 365.57
     - 335.85
   * - SRAM power without the allowance (mW)
     - 50.64
     - 23.66
   * - setup, ss (flow)
     - +0.23 ns
     - +0.23 ns
   * - hold, ff (flow)
     - +0.10 ns
     - +0.10 ns
   * - core_clk skew, ss (flow extraction)
     - not run
     - 0.400 ns
   * - core_clk insertion, ss (flow extraction)
     - not run
     - 3.561 ns
   * - utilization
     - 55.43%
     - 55.26%
   * - global-route overflow (tracks)
     - 5,658
     - 5,169

M1 took 29.7 mW off the figure, 27.0 mW of it at the SRAMs (27.3 mW
planned). Each 256x32 bank now draws 2.09 mW, its read port's, each
gradient history 3.14 mW and the window 0.66 mW. The gates hang from the
clock trunk's taps in place of the buffers that drove the SRAM pins
alone, so the skew stayed within the limit (design review finding DR-28).
The utilization fell by 0.17 points, which is synthesis and repair
spread, not the measure.
