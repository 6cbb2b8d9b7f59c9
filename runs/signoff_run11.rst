First full sign-off run
=======================

The sign-off command ran every check in both modes (``func`` and
``shift``) at the slow, typical and fast corners on the routed layout of
run 11 (RTL of ``cf765b3``). Its verdict was SIGNOFF FAIL. Every failing
item is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Excerpt of the report
   * - slack
     - fail
     - ``setup/func/ss_100C_1v60: -0.13478 ns, u_canceller.queue_read[0] to
       u_canceller.sat_event; 9 of 50216 endpoints miss``;
       ``recovery/func/ss_100C_1v60: -0.23674 ns, u_core_reset.stage[1] to
       g_lane[3].u_lane.port_select/RESET_B; 14 of 928 endpoints miss``
   * - electrical
     - fail
     - ``slew: 7 pins over; worst scan_out[6] 1.992 ns (at most 1.5)``;
       ``capacitance: u_canceller.east_i[3][22]/Q 106.2 fF (at most
       102.5)``; ``port_buffers: 41 ports meet logic with no buffer``
   * - drc
     - fail
     - ``7 of 'npc.2 : min. npc spacing'`` beside tie cells
   * - structure
     - fail
     - ``20 unread inputs``: the tdata and address bits that the interface
       ignores, now listed under ``[[allow]]``
   * - record
     - error
     - ``runs/signoff.csv has no row for shamal_pcc``
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
       crossings, placement, macros, grid, routing, antenna, power, ir,
       lvs, corners, parasitics, clocks, sdc, constrained, exceptions,
       goals
     - pass
     -

Figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``bench_cycles_per_sample``, ``bench_latency_cycles``
     - 32, 2
   * - ``lines_percent``, ``branches_percent``
     - 99.8, 99.3
   * - ``mutants_percent``, ``control_mutants_percent``
     - 96.7, 95.0
   * - ``setup_slack_ns`` (worst, ss), ``hold_slack_ns`` (worst, ff)
     - -0.237, +0.119
   * - ``clock_latency_ns``, ``clock_skew_ns``, ``port_skew_ns``
     - 4.73, 0.66, 0.22
   * - ``placed_cells``, ``logic_cells``, ``registers``
     - 100,969, 81,356, 25,156
   * - ``die_area_um2``, ``utilisation_pct``
     - 6,899,289, 54.6
   * - ``power_mw``, ``ir_drop_pct``
     - 347.5, 0.04
   * - ``router_violations``, ``drc_violations``
     - 0, 7

Every figure through an SRAM rests on the kit's typical-only view derated
by 10%, so it is an estimate. The IR drop was computed with the block fed
over all of its met5 supply straps, which is why it is so low.

Runs 12 and 13 changed the flow after this run (port buffers, tie-cell
padding in the final stage, a setup margin in the repair on extracted
wires). Their layout has not been through a full sign-off run.
