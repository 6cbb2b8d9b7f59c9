Runs 18 to 20: corrected extraction, the ECO stage and clock pin stubs
======================================================================

What was run
------------

Run 17's sign-off found four pins over the 1.5 ns slew limit at ss that the flow's extraction had read
at 1.30 to 1.49 ns. ``flow/scripts/rc_correlation.py`` compared the two extractions of run 17's routed
layout net by net, over the 2,000 longest nets and on the four nets themselves, and fitted the values
per layer. The flow extracted with nominal pattern rules and no cut resistance. The sign-off extraction
uses the kit's max rules at ss (min at ff, nominal at tt) and sets the cut resistances.

.. list-table:: Sign-off over flow, run 17's routed layout, slow corner
   :header-rows: 1

   * - Extraction of the flow
     - Resistance, sample mean
     - Capacitance, sample mean
     - ``net3700`` (rebuffer3701/A) R
     - met4 C per um
   * - Nominal pattern rules (runs up to 17)
     - 1.364 (1.206 to 1.607)
     - 1.056 (0.923 to 1.348)
     - 1.349
     - 1.172
   * - Kit's max rules and cut resistances (run 18 on)
     - 1.020 (1.001 to 1.049)
     - 1.012 (0.891 to 1.239)
     - 1.034
     - 1.102

The resistance of long nets was read 36% low, which hid the slew misses from the routed repair's 25%
margin. The fix has three parts.

* ``flow/extraction.tcl`` extracts each corner with the kit's rules for it and the sign-off cut
  resistances, and times each corner on its own SPEF.
* ``flow/wire_rc.tcl`` gives the estimates the per-layer values fitted to the sign-off extraction (at
  ss, for example, met1 1.925 ohm/um and met3 0.412 ohm/um in place of 0.893 and 0.157), and an average
  signal wire of 1.238 ohm/um and 0.197 fF/um.
* ``flow/eco.tcl`` (``make eco``) is a stage of its own on the routed database. It reports limits and
  slack on the corner extractions, repairs with the slow corner's rules, routes the changes, and reports
  again. On run 17's routed database the corrected extraction read ``_30684_/A`` at 1.64 ns (sign-off
  1.595 on the final layout) and the repair left no slew miss.

Run 18 and run 19
-----------------

Run 18 also blocked the met3 track nearest to every clock branch pin on both sides before detailed
routing, to keep it for the clock net. Rule 1 then found 173 shapes against 78 in run 17, since the
blockages closed tracks that the clock nets needed beside their pins. Run 19 drops them. Its ECO stage
finds the clock branch shapes on met1 and met2 beyond rule 1's 1 um, cuts the signal nets on the met3
tracks within reach of those pins from their pins, routes the clock nets first, and then joins and
routes the signal nets. That took the wire shapes from 30 to 3. The rule report still found 9 shapes on
three nets, all on the trunk's padding buffers (``clock_pad_*``). Each joins two abutting
``clkbuf_4`` cells by a 1.5 um met1 or met2 wire from pin to pin, which no cleared track changes.
Run 20 then moves the cell beside such a stub along its row (3.68, then 7.36 um the other way, and so
on) with every other cell locked, and routes its nets again. On run 19's ECO database this left none.

.. list-table:: Figures
   :header-rows: 1

   * - Run
     - ECO before: slew, cap misses
     - ECO after
     - Setup / hold (flow, ns)
     - Rule 1 shapes
     - Utilization
   * - 17
     - (no ECO stage)
     - 4 slew misses at sign-off, worst 1.635 ns
     - +0.21 / +0.10
     - 78
     - 54.84%
   * - 18
     - 16, 3
     - 0, 0
     - +0.344 / +0.095
     - 173
     - 55.27%
   * - 19
     - 16, 3
     - 0, 0
     - +0.334 / +0.14
     - 9
     - 55.35%

Sign-off on run 19 (``signoff run --only slack,electrical``, 596 s)::

   FAIL  electrical   19 of 21 items passed
         fail pending/slew/func/ss_100C_1v60: nothing fails under the pending row ...: remove the row
         fail pending/slew/shift/ss_100C_1v60: nothing fails under the pending row ...: remove the row
   PASS  slack        45 of 45 items passed
   figures: period_ns=9.433 setup_slack_ns=0.38449 hold_slack_ns=0.13076

No pin is over a slew or capacitance limit at any corner, so both slew rows leave
``signoff/pending``. The flow's final slack on the corrected extraction (+0.334 / +0.14 ns) lies within
50 ps of sign-off's. The corrected wire values added repair buffers: the cell area rose by 28,000 um2
and utilization from 54.84 to 55.35%, inside the 54.5 to 55.5% that the specification's outline
section allows.

Not checked here
----------------

Runs 18 and 19 had no whole sign-off run. Run 20's figures are in its own record once the whole run
has been made.
