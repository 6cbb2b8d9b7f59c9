Shamal-PCC integration notes
============================

``shamal_pcc`` is the paired-carrier canceller of the modem, a hard block
on sky130hd with eleven SRAM macros of the kit. It takes the reference on
its west edge, the composite and the cleaned output on its east edge, and
its AXI4-Lite slave, interrupt, scan, clock and reset pins on its south
edge. These notes give what you need to place it on the chip and to close
timing around it. The ports and registers are described in *Shamal-PCC
interface*, and the floorplan and power grid in *Shamal-PCC
specification*, section Floorplan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode
     - Scan shift
   * - ``core_clk``
     - ``core_clk``
     - 106 MHz (9.433 ns)
     - 25 MHz
   * - ``axil_clk``
     - ``axil_clk``
     - 53 MHz (18.866 ns)
     - 25 MHz, in phase with ``core_clk``

The chip's clock generator must derive ``axil_clk`` from ``core_clk`` by
dividing it by two, with the rising edges aligned at the block's pins. The
two clocks are synchronous, every path between them is timed, and the
block has no synchroniser on data. Route both clocks to the block with
balanced latency, because the block balances its own two trees against
each other from the pins. The block's targets are an insertion delay of at
most 4.0 ns and a skew of at most 0.6 ns, and the figures of its clock
trees are recorded in ``runs/``. The timing targets use a setup
uncertainty of 0.28 ns and a hold uncertainty of 0.05 ns, with 5% on-chip
variation.

Both clock pins stand at the middle of the south edge, 9.2 um apart.

Resets
------

``core_rst_n`` and ``axil_rst_n`` are active low and may be asserted
asynchronously. The block releases each of them through its own two-stage
synchronisers, so you need not synchronise the release. Hold each reset
low for at least 4 cycles of ``axil_clk`` (8 of ``core_clk``, 75.5 ns),
with both clocks running, because some of the block's reset copies assert
on a clock edge. You can reset either domain alone or both together, in
either order. The outcome of each case is given in *Shamal-PCC
interface*, section Resets.

After a core reset the block clears its coefficient banks for 256
``core_clk`` cycles and holds both input streams off meanwhile.

Port timing
-----------

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's port registers. The rest of the period belongs to
the block. Every input is driven by ``sky130_fd_sc_hd__buf_4``, and every
output loads 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input and output delay
     - Left inside the block
   * - ``s_axis_comp_*``, ``m_axis_clean_*``
     - east
     - ``core_clk``
     - 6.1 ns
     - 3.33 ns
   * - ``s_axis_ref_*``
     - west
     - ``core_clk``
     - 4.2 ns
     - 5.23 ns
   * - ``s_axil_*``, ``irq``
     - south
     - ``axil_clk``
     - 7.5 ns
     - 11.37 ns
   * - ``scan_in``, ``scan_out``
     - south
     - ``core_clk`` in scan shift
     - 10 ns
     - 30 ns

The east budget is tight because the demodulator launches and captures
deep in its own logic. The block registers the composite at its east edge
and drives the cleaned output and ``s_axis_comp_tready`` from registers
there.
The reset ports are held to one ``core_clk`` period from the pin to their
first flops, and they have no hold check, because they assert
asynchronously.

Every timing figure through an SRAM is an estimate, because the kit gives
the SRAMs a typical view only. The block derates those views by a further
10%.

Reference lead
--------------

Your delay-buffer block must deliver reference sample ``m`` at least four
samples (128 ``core_clk`` cycles) before it offers composite sample ``m``,
and both streams must run at the same mean rate of one sample per 32
``core_clk`` cycles. The composite then never waits for its estimate, and
the cleaned sample follows each composite accept after 2 cycles. If the
lead is shorter, the composite waits and the sample is counted as late
(``LATE_COUNT`` and ``IRQ_STATUS.late``). Its cleaned value is still
exact. Start the reference first after every core reset, because
composites offered before it count as late too.

The reference may run further ahead. The block holds it off only when the
fine-delay window is full, which at a steady delay of ``i`` whole samples
is ``446 - i`` samples beyond the last sample taken.

Scan
----

The block has eight scan chains of near-equal length, from ``scan_in[k]``
to ``scan_out[k]``. In test mode you hold ``scan_mode`` at 1, which
bypasses every reset synchroniser so that the reset pins reach the flops
directly. During shift you hold ``scan_en`` at 1, which also opens every
clock gate, and run both clocks at 25 MHz in phase. The chains are
stitched by location after global placement. Only the last chain passes
from the ``core_clk`` flops to the ``axil_clk`` flops, once, through a
lockup latch. In functional mode you hold ``scan_mode`` and ``scan_en`` at
0. Each ``scan_out`` is gated by ``scan_mode``, so it is 0 whenever
``scan_mode`` is 0.

Chip wiring over the block
--------------------------

The chip's yield rules reserve every fourth met4 track over the whole
block for chip nets that cross it. These tracks stand at
``x = 0.46 + 3.68 k`` um from the block's origin and are 0.3 um wide. The
block keeps its own wires and vias off them, and its met4 power straps
stand midway between them. You may route chip nets across the block on these tracks
only. Note that the kit's SRAM macros draw met4 inside their own
outlines, so a reserved track is blocked wherever it crosses an SRAM. In
run 15, 255 of the 835 reserved tracks are free over the block's whole
height, and the abstract obstructs the others over each SRAM that they
cross. The block uses met1 to met4 for its signals and met4 and met5 for
its power. Its supply pins are its met5 straps, 1.6 um wide at a pitch of
27.2 um, running east to west over the whole block.

The other two rules act inside the block. Clock nets above the leaf level
are routed on met3 and met4 only, and every cell with five or more signal
pins has one placement site of padding on each side, filled with fill
cells.

Power
-----

The block's static IR drop must stay under 2% of the supply on each rail,
with 4 mA for each 256x32 macro and 5 mA for each 512x32 macro. That
budget belongs to the block alone. The chip's own grid adds its drop on
top, so the chip must share its limit between the levels. The block's
power figures are recorded in ``runs/``.

Outline and views
-----------------

The outline is fixed: a die of 3,073.26 by 2,195.04 um (6.746 mm2)
around a core of 3,048.42 by 2,167.84 um. The specification derives it
from the measured cell area.

Run ``make views`` to build the hand-off views from the routed and filled
layout. The target reads the flow's final DEF, netlist, SPEF and GDS and
writes the views to ``build/shamal_pcc/views/``. Each timing view and each
mode is written in an OpenROAD session of its own, because a session with
several corners loaded gives the fast view the slow delays. The folder is
moved into place only when every step has passed, and
``views/work/`` keeps the log of each step.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
     - Made by
   * - GDS
     - ``shamal_pcc.gds``
     - the routed and filled layout, merged with the kit's cell and SRAM
       layouts
     - a copy of the flow's final GDS
   * - LEF
     - ``shamal_pcc.lef``
     - the abstract with size, pins, supply pins and obstructions
     - ``flow/scripts/views_lef.py``, from the final DEF and GDS
   * - Liberty
     - ``shamal_pcc_ss_100C_1v60.lib``, ``shamal_pcc_ff_n40C_1v95.lib``
     - timing models at the slow and the fast corner
     - OpenSTA's ``write_timing_model``
   * - Netlist
     - ``shamal_pcc.v``, ``shamal_pcc_power.v``
     - the routed netlist with scan, without and with supply connections
     - a copy of the flow's final netlist, and ``write_verilog
       -include_pwr_gnd`` from the final DEF
   * - SPEF
     - ``shamal_pcc.spef``
     - parasitics of the routed wires
     - a copy of the flow's final extraction
   * - SDC
     - ``shamal_pcc_func.sdc``, ``shamal_pcc_shift.sdc``
     - constraints of the functional and the scan shift mode
     - ``write_sdc`` from ``constraints/shamal_pcc.sdc`` and
       ``constraints/shamal_pcc_shift.sdc``

Abstract
~~~~~~~~

The abstract is a ``CLASS BLOCK`` macro of the die's size with its origin
at the die's lower left corner. It lists every port of the layout with
its shapes, on met2 for the south edge and on met3 for the east and west
edges. The supply pins ``VDD`` and ``VSS`` carry the names that the layout
uses, and their shapes are the met5 straps. The obstructions are as
follows:

.. list-table::
   :header-rows: 1

   * - Layer
     - Obstruction
   * - li1, met1
     - the whole block
   * - met2, met3
     - the whole block, except each pin and the layer's minimum spacing
       around it
   * - met4
     - the whole block, except a band 0.45 um either side of each reserved
       track's centre (half the 0.3 um track plus its 0.3 um spacing)
   * - met5
     - none, so you can route between the straps

Each signal pin carries the antenna areas of the cells on its net inside
the block. An input gives the gate area of the cells that it drives, and
an output the diffusion area of its driver. The areas come from the cell
and SRAM LEFs, and the block's own wires add no partial metal area.

A reserved band stays obstructed wherever the layout's own met4 lies
inside it. The script finds that met4 in the final GDS, so the abstract
matches the layout that you stream in. Every SRAM macro of the kit has met4
inside its outline, and the reserved tracks that cross an SRAM are
therefore obstructed over it. The log ``views/work/abstract.log`` gives the
number of tracks that are open over the block's whole height. The abstract
allows only a flip about the x axis, because any other turn or flip moves
the reserved tracks off their x positions.

Timing models and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing models are made from the routed netlist and the flow's SPEF,
with the functional constraints and propagated clocks. The slow model uses
``sky130_fd_sc_hd__ss_100C_1v60`` and the fast model
``sky130_fd_sc_hd__ff_n40C_1v95``. Both use the SRAMs' typical view and the
same SPEF, which is the flow's nominal extraction. The script reads a
run-time copy of the constraints without the ``set_driving_cell`` lines,
because a driving cell would add its own delay to every arc of the model.
The inputs therefore switch ideally, and your own driver adds its delay in
the chip's timing.

Each model holds the clock's insertion delay at both clock ports (as
minimum and maximum clock tree paths), the setup and hold time of each
input against its clock, and each output's delay from its clock as a table
over the load. The models contain the block's own derates, which are 5%
on-chip variation and a further 10% on the SRAMs, but no clock
uncertainty. They describe the functional mode only, so ``scan_en``,
``scan_mode`` and ``scan_out`` have no arcs, and neither have the input
bits that the logic does not read. The reset ports have only the setup
arcs of their one-period bound.

The SDC files are written by ``write_sdc`` after ``set_propagated_clock``,
in a session that reads the routed netlist and the SPEF at the slow corner.
Each port delay names the register whose clock arrival is nearest the mean
at that corner as its reference pin, so the files need no other script.
They keep the driving cell and load of every port.

Checks
~~~~~~

``make views`` fails if an input is missing or any step fails. It checks
the views as follows:

.. list-table::
   :header-rows: 1

   * - View
     - Check
   * - LEF
     - OpenROAD's LEF reader reads the abstract back. Its size and every
       pin's name, direction, use, shapes and antenna areas must equal the
       layout's. li1
       and met1 must be covered whole, and met2 and met3 may be open only
       near the pins. Every met4 obstruction on a reserved track must lie
       over met4 of the GDS within the band. The check fails on the
       abstract of ``write_abstract_lef -bloat_occupied_layers``, which
       covers met4 whole.
   * - Liberty
     - Each model's pins and their directions must equal the abstract's
       signal pins.
   * - Netlist
     - The netlist with supplies must connect as many ``VPWR`` pins to
       ``VDD`` as ``VGND`` pins to ``VSS``.
   * - SDC
     - Each file must create both clocks and set port delays, and every
       port, pin and library cell that it names must exist in the design.

The target does not check the models' arcs against a flat timing of the
block inside a chip, and no chip has been routed against the abstract. The
netlist with supplies is not compared with the layout by LVS. The GDS and the SPEF are copies, and sign-off
checks the layout and extracts its own parasitics at each corner.
