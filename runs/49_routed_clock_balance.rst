Runs 49 and 50: the clock trees balanced on the routed layout
=============================================================

What was run
------------

Issue 32: run 47's layout, which carries the late core reset, missed the
core clock's targets at ss, with 4.062 ns of insertion delay and 0.654 ns
of skew against 4.0 and 0.6 ns. Run 49 is ``make gds`` at 8 threads with
the ECO stage's new clock balance, then ``make signoff
SIGNOFF_FLAGS=--record``; run 50 is its release run.

Where run 47's tree was late
----------------------------

Read on run 47's routed DEF with the sign-off command's SPEF at ss
(probe scripts outside the project, not kept). The figures match the clock
report's (3.407 to 4.062 ns over 25,399 sinks):

* The latest sinks sit under one trunk pad, ``clock_pad_8914838`` (a
  ``clkbuf_8`` in front of ``clock_trunk_17``, 2,431 sinks below it,
  3.659 to 4.062 ns). Below it, lane 6's second ring gate drives its 385
  registers through three tree levels (``clkbuf_0``, ``clkbuf_3_*``,
  leaf), where lane 5's, split by region, has two. Those registers reach
  4.048 ns. Lane 6's first ring gate carries three leaf pads (``clock_pad_3314722``
  and the two after it, 35 registers, up to 4.062 ns).
* The earliest sinks are lane 0's history registers at 3.407 ns.
* The run 47 record named only the leaf pad. Taking out the leaf pads
  alone leaves lane 6's second ring at 4.048 ns; no pad sits between it
  and the trunk pad.

The router's own extraction read the same layout 3.3% faster (lane 6's
latest sink at 3.932 ns, spread 0.631 ns; per sink 2.1 to 5.3% below, a
residual of up to 0.07 ns after one factor). The long trunk nets carry 5
to 14% less capacitance there than in the sign-off SPEF
(``clock_trunk_1_net``: 0.278 against 0.317 pF). Its options for coupling
reach and context changed nothing. The balance therefore measures in
OpenROAD with the sign-off extraction's rules and cut resistances
(``flow/clock_measure.tcl``), which gave run 47's clock report figures to
the picosecond.

A trial on run 47's ECO database took out ``clock_pad_8914838`` and the
three leaf pads, routed in 8 s and measured again. Lane 6's second ring
fell from 4.048 to 3.786 ns, which is 0.26 ns of the pad's 0.43 ns, and
the first ring's leaf pads gave about 0.21 of 0.26 ns each. The trunk
net before the pad, now with a larger load, made ``u_regs``' coefficient
registers 0.05 ns later (4.003 ns). Hence the rounds, and a pad's removal
counted at 0.7 of its delay.

The mend
--------

The ECO stage (``flow/eco.tcl``) now starts with up to three rounds of
``flow/clock_balance.tcl``. Each writes the routed DEF, measures it
and lets ``flow/scripts/clock_balance.py`` plan:

* above each sink later than 3.96 ns, the nearest pad whose branch stays
  within 0.56 ns of the top once the pad is out; where none does, the
  nearest pad goes and its branch is padded again further down;
* a pad (``clkbuf_4``, ``clkbuf_8`` before a ``_16`` cell) in front of the
  highest clock cell whose whole branch lies more than 0.56 ns below the
  latest sink, or in front of the early sinks of a net, chained where one
  is not enough; no branch that held a late sink is padded in the round
  that took its pad out.

The changes are routed incrementally (about 8 s a round); the next round
measures again. The 3.96 and 0.56 ns leave 0.04 ns for the clock pin
rerouting and the repair that follow.

Run 49
------

The stage reads ``flow/settings.tcl``, so every layout stage ran again;
the route stage's DEF equals run 47's. The balance, from the ECO stage's
log:

.. list-table::
   :header-rows: 1

   * - Round
     - core_clk at ss before (ns)
     - Changes
   * - 1
     - 3.412 to 4.067, span 0.655
     - ``clock_pad_8914838`` out; pads before ``clock_trunk_18`` (710
       sinks), ``clock_pad_2814712`` (367), ``clock_pad_4114737`` (406)
       and ``clock_pad_3614725`` (4)
   * - 2
     - 3.412 to 4.009, span 0.597
     - 7 pads out (``clock_pad_45915444`` before ``clock_trunk_14``, 52
       sinks, the register file's coefficient registers among them; six
       pads below a copy of lane 6's second ring gate, 9 to 12 sinks
       each)
   * - 3
     - 3.412 to 3.975, span 0.563
     - 2 pads out (10 sinks)
   * - end
     - 3.412 to 3.960, span 0.548
     -

``axil_clk`` stayed at 3.592 to 3.950 ns. The ECO's repair then ended at
+0.208 ns setup and +0.088 ns hold on the flow's extraction, with no
limit violations and no router violations. The sign-off command's slack
and electrical checks (``--only slack,electrical``) passed with +0.291 ns
setup and +0.078 ns hold, and the clock report on its extraction passed:
core_clk at ss 3.083 to 3.955 ns, skew 0.548 ns; axil_clk 3.955 ns, skew
0.361 ns. Utilization is 55.67%, as before (open).

Then ``make signoff SIGNOFF_FLAGS=--record`` on ``0d63592`` (recorded as
``2ee97cd``)::

   PASS  lock 3, design 14, size 2, structure 7, equiv 6, antenna 1, bench 16, coverage 3,
         placement 4, crossings 4, parasitics 3, electrical 19, slack 45, corners 12, grid 7,
         gatesim 24, macros 11, mutants 2, power 4, exceptions 3, clocks 16, constrained 19,
         sdc 21, ir 2, routing 6, rtl 7, lvs 11, drc 3, goals 5
   figures: ... cell_area_um2=1.2993e+06 wire_length_um=8.2282e+06 power_mw=310.7
            setup_slack_ns=0.29142 hold_slack_ns=0.07823
   SIGNOFF PASS shamal_pcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Mutants 27 of 30 and 18 of 20, with the survivors of run 47; coverage
99.79% and 99.07%; IR drop 0.036%. Hold slack fell from +0.100 to
+0.078 ns at ff. The worst hold path, from engine 0's ``ring_i[3][1]``
to ``ring_i[2][1]``, is captured behind a pad that the balance put in
(``clock_pad_routed_1_3``); the ECO's hold repair, which follows the
balance, works with its 0.10 ns margin on the router's extraction. The
own checks::

   PASS rule_report
   PASS clock_report
   FAIL utilization: utilization 55.67% is off the 55% target by more than 0.50 points
   PASS scan_shift
   PASS reset_xcheck
   PASS spare_cells

The power monitor runs and the mutant proofs (4 of 4) passed. ``make
views check-views`` then wrote the hand-off views from this layout and
extraction and passed every item; they are committed under
``views/release_2_0/``. The readies' clock-to-output is 7.87 ns at ss
into the lightest load, as in run 47's views, and the abstract is
unchanged.

The clock report (``build/checks/clock_report/clock_report.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk sinks (ns)
     - core_clk skew (ns)
     - axil_clk latest, skew (ns)
   * - ss_100C_1v60
     - 3.083 early, 3.955 late
     - 0.548
     - 3.955, 0.361
   * - tt_025C_1v80
     - 1.723 early, 2.211 late
     - 0.307
     - 2.208, 0.246
   * - ff_n40C_1v95
     - 1.139 early, 1.482 late
     - 0.223
     - 1.440, 0.161

Both modes give the same figures. The spare cells stand where run 47 had
them (``runs/spare_cells.txt`` unchanged).

Run 50, the release run
-----------------------

Commit ``2ee97cd`` (run 49's content with its record) cloned afresh
beside the project's own folder, with an empty build folder, and ``make
signoff SIGNOFF_FLAGS=--release``. Its ECO stage's balance took the same
three rounds, and its routed DEF equals run 49's (SHA-256
``1a56034ff32f0dd6...``)::

   PASS  record       17 of 17 items passed
   SIGNOFF PASS shamal_pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its own checks ended as run 49's: the utilization failed with the same
55.67%, and the rule report, clock report, scan shift, reset check, spare
cells, power monitor runs and mutant proofs (4 of 4) passed. The run took
about 120 minutes beside the CI run. ``.ci/run`` on a clean clone of ``c0b2484``,
with an empty home, passed in 2,704 s beside it.
