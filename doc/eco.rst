Shamal-PCC release 1.1 ECO
==========================

This guide describes release 1.1 as it stands at commit ``b7914f4``.
Check that commit out to rebuild release 1.1 (records at ``a259706``).
Later commits carry release 2.0, whose RTL holds the power monitor
itself. They keep the ECO's scripts, patches and sign-off configuration
(``eco.mk``, ``eco/``, ``flow/eco1*.tcl``, ``flow/scripts/eco_*``,
``signoff/shamal_pcc_eco1*.toml``) as they were at ``b7914f4``, outside
the build and CI, and only run them at that commit.

Release 1.1 is release 1.0 with the block power monitor (*Shamal-PCC
specification*, section Block power monitor) added as a functional ECO on
release 1.0's routed layout. Release 1.0's RTL, testbench and flow scripts
stay as they are, so ``make`` still rebuilds release 1.0. The ECO keeps
the outline, the ports and their pin shapes, the place of every release
1.0 cell and the clock tree, and with them the abstract, the pin timing
and the clock figures that chip integration builds against.

Building release 1.1
--------------------

Run ``make release-1.1`` from a clean checkout. It rebuilds release 1.0's
layout (``make gds``), applies the ECO, runs the whole sign-off of
``signoff/shamal_pcc_eco1.toml`` with every own check, and runs the power
monitor runs and the mutant proofs. Add ``SIGNOFF_FLAGS=--record`` to renew the release 1.1
rows of ``runs/signoff.csv``. The ECO's stages are make targets of their
own, and each is redone only when the content of its inputs changes:

.. list-table::
   :header-rows: 1

   * - Target
     - Result in ``build/eco1/``
   * - ``eco-rtl``
     - ``rtl/`` and ``tb/``, copies of release 1.0's with ``eco/rtl.patch``
       and ``eco/tb.patch`` applied
   * - ``eco-synth``
     - ``synth/synth.v``, the patched RTL synthesized as release 1.0's
   * - ``eco-layout``
     - ``6_final.def``, ``6_final.odb`` and ``6_final.v``, the ECO layout
       after fill and extraction, with ``scan_chains.txt``
   * - ``eco-gds``
     - ``6_final.gds``
   * - ``eco-equiv``
     - the equivalence of the ECO's synthesized netlist with the patched
       RTL, and of the ECO layout's netlist with the synthesized one
   * - ``eco-power``
     - the power monitor and depth runs on the patched RTL, with their bad
       inputs (*Shamal-PCC verification*, section Release 1.1 testbench)

``make signoff-eco1`` runs the sign-off command on the ECO layout and then
the rule report, clock report, utilization, scan shift and reset X checks
on it. ``make views-eco1 check-views-eco1`` writes the ECO layout's
hand-off views from that run's extraction, reads them back against the
layout, and compares them with release 1.0's views, which ``make views``
writes first. ``make image-eco1`` draws the layout and the ECO's new cells.

How the ECO works
-----------------

The patched RTL is synthesized with release 1.0's script, and
``flow/scripts/eco_cones.py`` compares its netlist with release 1.0's
routed netlist. Register names match between the two, while gate and net
names do not. The script copies the fan-in cones of the new registers and
of the release registers whose cones the change rewrites (the register
file's read data and error flag, named in ``flow/eco1_settings.tcl``) up to
the registers and ports that both netlists hold, and writes them as a
patch of the database. The equivalence check of the ECO layout shows
whether that list is complete.

The ECO steps then run on release 1.0's ``6_final.odb``:

#. ``flow/eco1.tcl`` removes fill, sets every release cell LOCKED, creates
   the new cells (plain flops as their scan twins), joins each boundary pin
   to the nearest net that carries its value, sweeps the gates that drive
   nothing any more, and takes the wires off every net whose pins changed.
#. ``flow/eco1_place.tcl`` places and legalizes the new cells around the
   locked ones, draws each new gate's registers together, and builds a
   clock tree under each new gate with the main flow's settings. (A
   setting lets a gate with few registers drive them itself; it met the
   skew limit but broke the clock-pin slew limit, and is off.) Every new
   gate is an ``sdlclkp_4``. Each gate takes its clock through a
   ``clkbuf_8`` of its own from a nearby release clock net, chosen to bring
   its registers near the release registers' mean arrival. The operand
   register's gate aims 0.15 ns earlier, and the two running sums' gates
   0.15 ns later, which delay cells ahead of their feeds give: the
   monitor's deepest paths run from the operand and phase registers
   through the squarer and an adder to the sums. ``flow/eco1_scan.tcl``
   then inserts the
   new flops into the eight chains as segments, and cuts the chains again
   so that no two differ by more than one flop.
#. ``flow/eco1_route.tcl`` takes the wires off every signal net but the
   clock trees' and routes them again, since routing only the changed nets
   left global-route overflow where the lanes' buses meet the canceller and
   557 router violations. It repairs the new cells' nets on the global
   routes, routes in detail, runs the clock-stub and antenna rounds, and
   repairs timing on the extracted wires. The nets that join only release
   cells are kept from the repair on the global routes, whose estimates
   had it add about 280 cells to them that the routed wires did not need
   (ECO rounds 7 and 12 in run 23's record); only the repair on extracted
   wires may buffer them. The release cells
   are never sized or removed. Every release cell is set PLACED again at
   the end.
#. Release 1.0's ``flow/finish.tcl`` fills, extracts and writes the final
   reports, and the GDS is merged as for release 1.0.

Each step saves its database (``eco_1_patch.odb``, ``eco_2_place.odb``,
``eco_3_route.odb``), so a changed step can start from the one before it.

What the sign-off judges
------------------------

``signoff/shamal_pcc_eco1.toml`` includes the locked limits of release
1.1, which are release 1.0's. It names the patched RTL and testbench
(``eco/design.json``) as the design, the ECO's synthesized netlist, and the
ECO layout's DEF and GDS. Its ``[frozen]`` table takes release 1.0's routed
DEF as the start and keeps the ports, pin shapes and order, the outline,
the place of every release 1.0 cell and the clock tree. Its ``except``
list names the cells that the ECO adds to the clock tree and the release
cells that it sweeps, with the reason. The ECO's own goals are that no
release 1.0 cell moves and that the cells added stay within the size that
the design review estimated (DR-20).
