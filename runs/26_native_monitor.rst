Run 26: release 1.1's RTL built natively
========================================

What was run
------------

Commit ``bdd3e5b`` (release 1.1's RTL patch folded into ``rtl/``, no power
measure) was built with ``make gds`` into an empty folder in 636 s, and
``signoff run signoff/shamal_pcc.toml --only power`` judged its power on
the workload run. ``checks/utilization.py`` ran on the final DEF. No other
sign-off check ran. This run is the baseline against which each power
measure of release 2.0 is measured on a layout.

Results
-------

::

   flow, final:   setup +0.23 ns (ss), hold +0.10 ns (ff), on the flow's extraction
   global route:  5,658 tracks over the adjusted capacity; router: 0 violations
   [utilization] standard cells      98380 cells, 1283701 um2
   [utilization] utilization         55.43% (target 55% +- 0.50)
   figures: power_mw=365.57

``flow/scripts/power_breakdown.py`` on the power run: registers 119.12 mW,
clock tree 65.95 mW, SRAM 50.64 mW without the allowance of 84.60 mW,
datapath 32.80 mW, repair buffers 10.88 mW. Release 1.1's layout (run 25)
gave 364.05 mW.

The native build closed timing without the release 1.1 ECO's clock
offsets on the monitor's operand register and sums (design review finding
DR-25): the monitor's paths are not among the worst at ss.

Noticed
-------

Left free, the placer strung the monitor's 178 cells from x = 853 to
2,406 um along the middle band, centre (1,099, 623) um, between the
canceller at the east edge and the register file in the south-west
corner. Commit ``d31141a`` puts the monitor into the canceller's region.
The clock tree stage held the path from ``u_regs_reset`` to the register
file to 0.436 ns of recovery slack through 29 buffers (run 29).
