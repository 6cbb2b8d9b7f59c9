Run 29: reset trees and spare cells
===================================

What was run
------------

The synthesis and floorplan of commit ``bdd3e5b`` were built once (run 26) in a
clean folder through the GDS, as the baseline. The same floorplan was then
placed and given its clock trees with the reset trees and spare cells of
this run (``make place cts``). Routing, the ECO stage, fill and the
sign-off run were not run on the new layout. On its placed and clock-tree
databases these were run: ``make check-place`` and ``make early`` (both
pass), the spare cell check, the utilization check, and the equivalence
check of the clock-tree netlist against the synthesized one (equivalent,
in 81 s). ``make image-spares SPARES_DEF=build/shamal_pcc/4_cts.def`` drew
``layout_spares.png`` from the clock-tree layout.

Cause
-----

The placement moved every synchroniser stage and every reset copy to the
middle of the core. Each copy's output then crossed the die to its unit,
and repair built each such net as a chain of single-fanout buffers. At
the clock tree stage of the baseline, ``u_regs_reset`` reached the
register file through 29 buffers with 0.436 ns of recovery slack, and
``core_rst_n`` reached lane 3's copy through 39 buffers, 0.378 ns within
its bound of one core period.

Fix
---

* The reset copies and ``u_regs_reset`` stand at the centre of the set
  and clear pins that they drive. The other synchronisers, their test
  bypass cells and the inverters behind ``core_rst_n`` stay in the middle
  above the reset ports.
* Every net behind a reset root with four or more set and clear pins gets
  a buffer tree from the placement script, and every net from a
  synchroniser in the middle to a tree, a unit or a few such pins gets a
  buffer beside its driver. After the first repair a check on estimated
  wires sizes the buffers up, and adds repeaters on long wires, until the
  pins of each tree net see under 0.6 ns. The trees' nets and buffers are
  dont_touch.
* 72 groups of spare cells (1,008 cells) stand on a grid of 234 um that
  avoids the SRAMs, with 9 more groups around the canceller and the
  register file, which doubles the density there.

Trees
-----

The placement stage built 177 buffers on 199 nets, 14 of them repeaters,
and took 130 buffers of the timing-driven placement off the reset nets.

===========================  =====  ======================  =========
Reset net                    Pins   Leaf, branch, root      Repeaters
===========================  =====  ======================  =========
lanes 0 to 6, each           31     2, 0, 1                 0
lane 7                       31     6, 0, 1                 0
engine 0                     11     6, 0, 1                 1
engine 1                     11     1, 0, 0                 0
``u_canceller_reset``        105    17, 3, 1                1
``u_fine_delay_reset``       81     7, 0, 1                 0
``u_regs_reset``             198    14, 2, 1                0
``u_regs_reset`` and AXI     12     4, 0, 1                 0
``u_sequencer_reset``        39     10, 2, 1                0
``u_updater_reset``          282    22, 4, 1                1
``u_axil_reset``             39     5, 0, 1                 0
``core_rst_n``               36     21, 4, 1                9
four feeders                 1, 2   1 each                  2
===========================  =====  ======================  =========

The farthest pin of a tree lies 1,686 um from the driver of
``core_rst_n``'s net and 1,596 um from the updater's copy. The worst slew
on a tree net is 0.592 ns at placement and after the clock tree.

Results
-------

Slack in ns from ``3_place_resets.txt`` and ``4_cts_resets.txt``, with the
buffers on the worst path in brackets. The port row gives the bound of one
core period from ``core_rst_n``.

================================  ============  ============  ============  ============
                                  Placement,    Placement,    Clock tree,   Clock tree,
                                  before        after         before        after
================================  ============  ============  ============  ============
Worst recovery                    2.026 (21)    5.888 (5)     0.436 (29)    5.457 (5)
``u_regs_reset`` recovery         2.026 (21)    6.795 (4)     0.436 (29)    6.525 (4)
``u_axil_reset_core`` recovery    2.586 (20)    6.699 (3)     1.240 (26)    6.444 (3)
``core_rst_n`` bound              1.501 (32)    4.071 (16)    0.378 (39)    4.495 (14)
Worst removal                     0.283         0.580         0.104         0.092
Setup WNS                         0.23          0.22          0.18          0.21
Hold WNS                          0.28          0.28          0.09          0.09
Utilization (own check)           53.95%        54.10%        55.13%        55.24%
================================  ============  ============  ============  ============

The worst removal after the clock tree is lane 0's copy at the fast
corner, 0.092 ns, against the sequencer's copy at 0.104 ns before.

Spare cells
-----------

The 1,008 spare cells take 8,558 um2 of cells, 0.13 points of the core's
utilization, and the tree buffers 2,200 um2. At the clock tree stage the
layout stands at 55.24% against 55.13% before. The baseline rose by 0.30
points from the clock tree to the final layout (55.43%), so this layout
may end near 55.5%, the edge of the band. Part of that rise came from
repair on the reset nets, which the trees now keep out.

Open
----

* Nothing was routed, so the routed slack, the utilization of the final
  layout and the sign-off checks on it are not known.
* Repair warns of 27 tree nets that it would have buffered against
  crosstalk, the worst a repeater net of engine 0's tree, which a switching
  neighbour could move by 0.74 of the supply. No sign-off limit covers it.
* The net from ``core_rst_n`` to the synchronisers in the middle stays with
  repair. Of the 14 buffers on the port's worst path, the port buffer and 6
  of repair lie on it, and 3 repeaters lie on the top level of the tree,
  which crosses the die.
