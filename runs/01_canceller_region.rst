Run 01: compact canceller region and repair on legal positions
==============================================================

Cause
-----

The placement of the previous netlist closed setup before legalisation (worst slack +0.22 ns after
repair) and lost it in legalisation. Legalisation moved 320 cells by more than 20 um, the largest by
857 um, and the timing was never repaired on the legal positions. The moved cells were mostly the 4-input
gates of the coefficient read-back mux and the buffers in front of them. Their drivers, sized for short
wires, then drove long ones: an ``a21boi_2`` in the canceller saw a 2.76 ns slew and a ``nor4_1`` in the
read-back mux 4.93 ns.

The canceller region filled the whole east part of the middle band (about 885,000 um2 free for 39,000 um2
of cells, 6.4% dense), so the adder tree from ``east_i`` to ``quad_i`` spread over hundreds of microns.

Fix
---

* The canceller region is sized from the synthesized area of its cells at a density of 55%, as a
  160 um wide block at the east edge, centred on the middle band beside the stream pins (36,048 um2 of
  cells in 2782.2 to 2942.2 by 854.1 to 1264.8 um).
* Placement now legalises once after the first electrical repair, then repairs slew, capacitance and setup
  on the legal positions and legalises again. Each legalisation writes the cells it moved by more than
  20 um to ``3_place_moves_LABEL.txt``.

Result
------

======================  ===============  ===============
Placement, ss, func     Before           After
======================  ===============  ===============
WNS                     -2.96 ns         -0.54 ns
TNS                     -92.30 ns        -0.95 ns
Worst hold              +0.14 ns         +0.14 ns
Largest legal move      857 um           0 um after repair (404 um in the first pass)
Canceller zone density  6.4%             63.9%
======================  ===============  ===============

The remaining misses are no longer register paths (worst core_clk path +0.32 ns) but the reset ports'
bound to their synchronisers (``set_max_delay`` of one core period): ``core_rst_n`` to
``u_regs_reset.stage[0]`` took 9.5 ns through 40 buffers, run 02.
