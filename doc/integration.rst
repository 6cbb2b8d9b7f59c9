Shamal-PCC integration notes
============================

``shamal_pcc`` is the paired-carrier canceller of the modem, a hard block
on sky130hd with eleven SRAM macros of the kit. It takes the reference on
its west edge, the composite and the cleaned output on its east edge, and
its AXI4-Lite slave, interrupt, scan, clock and reset pins on its south
edge. These notes give what you need to place the block on the chip, to
clock, reset and test it, to connect its supplies and to route chip nets
over it. The ports and registers are described in *Shamal-PCC interface*,
and the floorplan, clock trunk and power grid in *Shamal-PCC
specification*, section Floorplan.

Every measured figure names the layout run that gave it, in the caption
of its table or in its sentence. The run records and the run table are in ``runs/``. The
figures come from release 1.0, the release run (run 21), whose whole
sign-off run ended in SIGNOFF PASS. Its layout equals run 20's but for one
blockage shape at the die's east edge, and the README gives the block's
status. What release 1.1 changed is in `Release 1.1`_, and what release
2.0 changes in `Release 2.0`_.

Outline
-------

The outline was fixed at RTL freeze and is derived in the specification's
section Outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die
     - 3,073.26 by 2,195.04 um (6.746 mm2), 1.40:1
   * - Core
     - 3,048.42 by 2,167.84 um, 12.42 um inside the die at the west and
       east and 13.6 um at the north and south

The block's origin is the die's lower left corner. You may place it
unturned or flipped about the x axis, which keeps its reserved met4
tracks on their x positions (see `Chip wiring over the block`_).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode (``func``)
     - Scan shift (``shift``)
   * - ``core_clk``
     - ``core_clk``
     - 106 MHz (9.433 ns)
     - 25 MHz (40 ns)
   * - ``axil_clk``
     - ``axil_clk``
     - 53 MHz (18.866 ns), ``core_clk`` divided by 2
     - 25 MHz (40 ns), in phase with ``core_clk``

In the functional mode the chip's clock generator must derive
``axil_clk`` from ``core_clk`` by dividing it by two, so that every rising
edge of ``axil_clk`` coincides with a rising edge of ``core_clk`` at the
block's two clock pins. The constraints declare ``axil_clk`` as a clock
generated from the ``core_clk`` port with a division of two, and the
AXI4-Lite ports and ``irq`` are timed against ``axil_clk`` as it arrives
at its pin. Time them in the chip against that clock, or against the
rising edges of ``core_clk`` that it keeps. Which of the two ``core_clk``
edges the divider keeps does not matter to the function, because the
hand-off between the AXI4-Lite slave and the register file works at
either phase.

The two clocks are synchronous and every path between them is timed. The
block has no synchroniser on data, so deliver both clocks to its pins with
the same latency. Any skew between them at the pins adds to the block's
own skew on every path between the domains, because the block balances
its two trees to each other from the pins. In scan shift the two clocks
are separate clocks of the same period and must also rise together at the
pins.

Both clock pins stand at the middle of the south edge, 9.2 um apart, so
that each tree starts near the centre of the core. The timing targets use
a setup uncertainty of 0.28 ns and a hold uncertainty of 0.05 ns, with 5%
on-chip variation.

The specification's limits are an insertion delay of at most 4.0 ns and a
skew of at most 0.6 ns. The table gives the measured trees. The earliest
and latest arrival are counted from the clock pin over every sink of the
group, with the on-chip variation applied, and the skew is the larger of
the spreads of the early and of the late arrivals over those sinks. They
were measured by the project's clock report on the sign-off extraction at
each corner, and are the same in both modes. The SRAM clock pins are timed
with the kit's typical SRAM view at every corner. The mean arrival is the
sign-off run's figure, from which every port budget counts, and the last
column gives how far the clock arrival at any register on a port path lies
from that mean in the functional mode.

.. list-table:: Clock trees of the release run
   :header-rows: 1

   * - Corner
     - Clock and sinks
     - Sinks
     - Earliest (ns)
     - Latest, insertion delay (ns)
     - Skew (ns)
     - Mean arrival (ns)
     - Port registers from the mean (ns)
   * - ss_100C_1v60
     - ``core_clk``, all
     - 25,144
     - 2.985
     - 3.722
     - 0.422
     - 3.343
     - 0.159
   * - ss_100C_1v60
     - ``core_clk``, SRAM clock pins
     - 22
     - 2.985
     - 3.693
     - 0.393
     -
     -
   * - ss_100C_1v60
     - ``axil_clk``, all
     - 101
     - 3.202
     - 3.741
     - 0.202
     - 3.499
     - 0.129
   * - tt_025C_1v80
     - ``core_clk``, all
     - 25,144
     - 1.671
     - 2.095
     - 0.247
     - 1.889
     - 0.075
   * - tt_025C_1v80
     - ``core_clk``, SRAM clock pins
     - 22
     - 1.687
     - 2.081
     - 0.217
     -
     -
   * - tt_025C_1v80
     - ``axil_clk``, all
     - 101
     - 1.760
     - 2.110
     - 0.165
     - 1.929
     - 0.077
   * - ff_n40C_1v95
     - ``core_clk``, all
     - 25,144
     - 1.111
     - 1.403
     - 0.175
     - 1.266
     - 0.055
   * - ff_n40C_1v95
     - ``core_clk``, SRAM clock pins
     - 22
     - 1.132
     - 1.386
     - 0.135
     -
     -
   * - ff_n40C_1v95
     - ``axil_clk``, all
     - 101
     - 1.153
     - 1.383
     - 0.109
     - 1.262
     - 0.053

Resets
------

``core_rst_n`` and ``axil_rst_n`` are active low and may be asserted
asynchronously. The block releases each of them through its own two-stage
synchronisers on each clock that uses them, so you need not synchronise
the release. You can reset either domain alone or both together, and
release them in either order. No port accepts a transfer while the logic
behind it is in reset. The outcome of each case is given in *Shamal-PCC
interface*, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset port
     - Domain
     - Minimum low time
     - After the release
   * - ``core_rst_n``
     - ``core_clk``
     - 4 cycles of ``axil_clk`` (8 of ``core_clk``, 75.5 ns)
     - the datapath leaves reset at the third ``core_clk`` edge, then
       clears the coefficient banks, and the streams start 258
       ``core_clk`` cycles after the release
   * - ``axil_rst_n``
     - ``axil_clk``
     - 4 cycles of ``axil_clk`` (8 of ``core_clk``, 75.5 ns)
     - the slave raises its ready at the third rising edge of
       ``axil_clk``

Both clocks must run while a reset is low, because the block's reset
copies assert on a clock edge. The minimum length covers the
two-stage synchronisers on the slower clock and the hand-off registers
behind them.

Each reset port is held to one ``core_clk`` period from the pin to its
first flops, with the clock latency left out, and it has no hold check,
because its assertion is asynchronous to both clocks.
In test mode ``scan_mode`` bypasses the synchronisers, so the reset pins
reach the flops' clears directly. Both reset pins stand within 60 um of
the middle of the south edge, beside the clock pins.

Ports and timing budgets
------------------------

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers (given in the clock table). The rest of
the period belongs to the block, before the clock uncertainty. Every input
is driven by ``sky130_fd_sc_hd__buf_4`` in the block's timing, and every
output loads 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Clock
     - Input and output delay
     - Left inside the block
   * - ``s_axis_comp_*``, ``m_axis_clean_*``
     - east, met3
     - ``core_clk``
     - 6.1 ns
     - 3.33 ns
   * - ``s_axis_ref_*``
     - west, met3
     - ``core_clk``
     - 4.2 ns
     - 5.23 ns
   * - ``s_axil_*``, ``irq``
     - south, met2
     - ``axil_clk``
     - 7.5 ns
     - 11.37 ns
   * - ``scan_in``, ``scan_out`` in scan shift
     - south, met2
     - ``core_clk`` at 25 MHz
     - 10 ns
     - 30 ns
   * - ``scan_in``, ``scan_out`` in the functional mode
     - south, met2
     - ``core_clk``
     - 3.7 ns
     - 5.73 ns
   * - ``core_rst_n``, ``axil_rst_n``
     - south, met2
     - none
     - one ``core_clk`` period to the first flops
     -

``scan_mode`` and ``scan_en`` are held constant in each mode and carry no
port delay. In scan shift the functional ports keep their functional
budgets against the 40 ns period.

The east budget is tight because the demodulator launches and captures
deep in its own logic. The block registers the composite at its east edge
and drives the cleaned output and ``s_axis_comp_tready`` from registers
there. Every timing figure through an SRAM is an estimate, because the kit
gives the SRAMs a typical view only. The block derates those views by a
further 10%.

Reference lead
~~~~~~~~~~~~~~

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
to ``scan_out[k]``. They are stitched by location after global placement,
and their lengths change with each layout. Every register group with an
enable is clock gated through a gate whose test enable is ``scan_en``.
Only the last chain changes clock domain, once, from the ``core_clk``
flops to the ``axil_clk`` flops through a lockup latch.

To shift the chains:

#. Hold ``scan_mode`` at 1 for the whole test. This bypasses every reset
   synchroniser, so hold ``core_rst_n`` and ``axil_rst_n`` high unless you
   mean to clear the flops.
#. Set ``scan_en`` to 1. This selects every flop's scan input and opens
   every clock gate.
#. Run ``core_clk`` and ``axil_clk`` at 25 MHz, in phase.
#. Change ``scan_in`` after each falling edge of the clocks, and sample
   ``scan_out`` while the clocks are high. A bit applied to ``scan_in[k]``
   before a rising edge appears at ``scan_out[k]`` after as many rising
   edges as chain ``k`` has cells.

In the functional mode you hold ``scan_mode`` and ``scan_en`` at 0. Each
``scan_out`` is gated by ``scan_mode``, so it is 0 whenever ``scan_mode``
is 0.

.. list-table:: Scan chains of the release run
   :header-rows: 1

   * - Chains
     - Length each
     - Clock domain changes
   * - 0 to 6
     - 3,153
     - none
   * - 7
     - 3,151
     - one, through the lockup latch

The project's scan shift check ran the routed netlist of the release run in this
way. At each chain's output it compared 161 bits (163 at chain 7) with the
bits applied one chain length earlier, and found none wrong or unknown. A capture cycle was not
simulated, no capture mode is constrained, and no test patterns have been
generated for the block. The hand-off views contain no scan chain
description. The flow's chain file, ``scan_chains.txt`` beside the final
database, gives each chain's length and its first and last flop.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.8 V nominal. Its
supply pins are its met5 straps, and the kit's SRAMs are joined to the
same nets. The grid is the specification's, section Power grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - met1
     - rails along every row
     - 0.48 um
     - 2.72 um
   * - met4
     - vertical straps, a VDD and a VSS strap in each pitch, each midway
       between two reserved tracks
     - 1.6 um
     - 29.44 um
   * - met5
     - horizontal straps across the block, which are the supply pins
     - 1.6 um
     - 27.2 um for each net
   * - met5 over the SRAMs
     - the core straps are cut back over each macro, and straps along the
       sides of its supply ring join it to the nearest core met4 straps
     -
     -

The static IR figure assumes that the chip holds every met5 supply pin of
the block at the supply over its whole length. Connect your grid to every
one of them. The specification's limit is a drop of 2% of the supply on
each rail, with 4 mA for each 256x32 macro and 5 mA for each 512x32 macro
and the cells' current from the workload's activity. That limit is shared
between the levels. Your grid's drop from the chip's supply to the block's
straps adds to the block's own, so keep the sum within the chip's share.

.. list-table:: Supply pins, power and static IR drop of the release run
   :header-rows: 1

   * - Rail
     - met5 supply pins
     - Worst static drop
     - Share of the supply
   * - ``VDD``
     - 221
     - 0.544 mV
     - 0.030%
   * - ``VSS``
     - 226
     - 0.626 mV
     - 0.035%

The drop was computed by the release run's sign-off run at the typical corner
(tt_025C_1v80), with the kit's layer resistances and a total power of
363 mW from the workload run on the routed netlist in the functional mode,
the macros' currents included. The SRAMs' power is only what the kit's
typical SRAM views and the specification's macro currents give, so the
power and the drop are estimates.

Chip wiring over the block
--------------------------

The chip's yield rules reserve every fourth met4 track over the whole
block for chip nets that cross it. The technology LEF gives met4 a pitch
of 0.92 um at an offset of 0.46 um, so the reserved tracks stand at
``x = 0.46 + 3.68 k`` um from the block's origin. Each is 0.3 um wide and
keeps 0.3 um of spacing, a band 0.45 um either side of its centre. Place
the block with its origin at a multiple of the met4 pitch, so that these
tracks fall on the chip's own met4 tracks. Where the chip reserves every
fourth track in one phase over the whole die, the origin must stand at a
multiple of 3.68 um.

The block keeps its own wires and vias off the reserved tracks, and its
met4 power straps stand midway between them. You may route chip nets over
the block on met4 on these tracks only. The block uses met1 to met4 for
its signals and met4 and met5 for its power. The abstract leaves met5 open
between the supply straps.

The reserved-track rule holds for the block's own wiring, and it does not
hold over the SRAM outlines (design review finding DR-18). The kit's SRAM
layouts draw met4 of their own inside their outlines, across the reserved
tracks that cross them, and the block cannot move that metal. A reserved
track is therefore blocked wherever it crosses an SRAM, and the abstract
obstructs it there. A track that crosses no SRAM is free over the
block's whole height. To cross the block where the SRAM columns stand, go
round them or cross on met5 between the straps, as the chip's rules allow.
The chip's yield rule needs a decision for blocks that contain kit SRAMs.

.. list-table:: Reserved tracks of the release run
   :header-rows: 1

   * - Item
     - Count
     - Source
   * - Reserved tracks over the block
     - 835
     - rule report, and the abstract script on the routed DEF and GDS
   * - The block's own met4 wires and vias within 0.45 um of a reserved
       track's centre
     - 0 of 148,497
     - rule report
   * - Tracks blocked by SRAM met4, as placed (R90 and R270)
     - 580
     - rule report, and the abstract script on the routed DEF and GDS
   * - Tracks free over the block's whole height
     - 255
     - rule report, and the abstract script on the routed DEF and GDS

The rule report (``make check-rules``) prints the free tracks as bands
of consecutive reserved tracks, each with the x of its first and last
track centre and its count, and it fails if the bands do not add up to
the free count. On release 1.0's layout (run 21) it finds five bands,
which hold the 255 free tracks. It prints rule 3 over the SRAM outlines
as NOT MET, and fails on it unless ``tb/pending`` lists the item
with the blocked and free counts that it measures. The item is listed
there with release 1.0's counts (580 tracks blocked, 255 free).

.. list-table:: Bands of free reserved tracks, rule report on release 1.0's layout (run 21)
   :header-rows: 1

   * - Band
     - Track centres (x, um)
     - Tracks
   * - die margin west of the reference window
     - 0.46 to 11.50
     - 4
   * - write channel between banks 0 and 1 (7 and 6)
     - 810.06 to 857.90
     - 14
   * - between the two gradient histories, over the updater
     - 1,343.66 to 1,730.06
     - 106
   * - write channel between banks 2 and 3 (5 and 4)
     - 2,193.74 to 2,241.58
     - 14
   * - east of banks 3 and 4, over lanes 3 and 4 and the canceller
     - 2,642.70 to 3,069.58
     - 117

The macros stand in R90 and R270 because in R0 or MX their met4 pins
would cover reserved tracks (design review finding DR-8). No orientation
or x position of the kit's SRAMs frees the tracks over their outlines.
Turned a quarter, each macro's own met4 blocks every reserved track
through its outline at each of the 736 x positions on the 5 nm grid
within one track pitch. Unturned, the kit's layout would leave at most 54
tracks free over a 256x32 macro and 73 over a 512x32 macro, but at least
28 and 26 of its signal pins would then stand on a reserved track at every
position. These counts come from ``flow/scripts/sram_tracks.py`` on the
macros' abstracts and the kit's SRAM layouts.

The other two yield rules act inside the block. Clock nets above the leaf
level are routed on met3 and met4 only, and every cell with five or more
signal pins has one placement site of padding on each side, filled with
fill cells.

Views
-----

Run ``make views`` to build the hand-off views from the routed and filled
layout, after ``make signoff``. The timing views and the SPEF read the
sign-off run's extraction, so the target stops if that run judged another
final DEF than the one in the build folder. It writes the views to
``build/shamal_pcc/views/``. Each corner and each mode is written in
OpenROAD sessions of its own, because a session with several corners
loaded gives the fast view the slow delays. The folder is moved into place
only when every step has passed, and ``views/work/`` keeps the log of each
step. Run ``make check-views`` to read the views back against the layout
and the sign-off run (see `Checks of the views`_).

.. list-table::
   :header-rows: 1

   * - To do this
     - Read
   * - Place the block, route chip nets over and around it, and connect
       its supplies
     - the abstract (LEF)
   * - Time the chip with the block as one cell
     - the timing models of each corner, the late view for setup and the
       early view for hold, with the functional constraints
   * - Time the block flat inside the chip, or check the models
     - the netlist without supplies, the SPEF of the corner and the
       constraints of the mode
   * - Time the scan shift mode
     - the shift constraints with the netlist and SPEF, since the models
       describe the functional mode only
   * - Run the chip's LVS
     - the netlist with supplies and the GDS
   * - Run the chip's DRC and stream out
     - the GDS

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
     - ``shamal_pcc_CORNER.lib`` and ``shamal_pcc_CORNER_early.lib`` for
       ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - late and early timing models of each corner
     - ``flow/views.tcl`` and ``flow/scripts/views_lib.py``, from the
       final DEF and the sign-off extraction
   * - Netlist
     - ``shamal_pcc.v``, ``shamal_pcc_power.v``
     - the routed netlist with scan, without and with supply connections
     - ``write_verilog`` and ``write_verilog -include_pwr_gnd`` from the
       final DEF
   * - SPEF
     - ``shamal_pcc_CORNER.spef`` for each of the three corners
     - parasitics of the routed wires
     - copies of the sign-off run's extraction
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
     - the whole block, except the band 0.45 um either side of each
       reserved track's centre outside the SRAM outlines
   * - met5
     - none, so you can route between the straps

The met4 obstruction covers each SRAM outline whole, because the kit's
SRAM layouts draw met4 across the reserved tracks there (design review
finding DR-18). A reserved band outside the SRAMs would also stay
obstructed wherever the layout's own met4 lies inside it. The script finds
that met4 in the final GDS, and in the release run it found none outside the SRAM
outlines. The log ``views/work/abstract.log`` gives the number of tracks
that are open over the block's whole height. The abstract allows only a
flip about the x axis, because any other turn or flip moves the reserved
tracks off their x positions.

Each signal pin carries the antenna areas of the cells on its net inside
the block. An input gives the gate area of the cells that it drives, and
an output the diffusion area of its driver. The areas come from the cell
and SRAM LEFs, and the block's own wires add no partial metal area.

Timing models and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing models are made from the routed DEF and the sign-off run's
extraction of each corner, with the functional constraints and propagated
clocks. The slow models use ``sky130_fd_sc_hd__ss_100C_1v60``, the typical
models ``sky130_fd_sc_hd__tt_025C_1v80`` and the fast models
``sky130_fd_sc_hd__ff_n40C_1v95``. Every model uses the SRAMs' typical
view, because the kit gives no other, so every arc through an SRAM is an
estimate at every corner. Each model says so in its header.

The script reads a run-time copy of the constraints without the
``set_driving_cell`` lines, because a driving cell would add its own delay
to every arc of the model. A first session at each corner measures the
slew that each input's driving cell gives, and the inputs switch with that
slew in the models. Your own driver then adds its delay in the chip's
timing.

Each model holds the clock's insertion delay at both clock ports (as
minimum and maximum clock tree paths) and the setup and hold time of each
input against its clock. Each output's delay from its clock is a table
over the load from 0.5 fF to 200 fF, with the late arrivals in the late
view and the early arrivals in the early view. Read the late view with
``read_liberty -max`` and the early view with ``read_liberty -min``. The
models contain the block's own derates, which are 5% on-chip variation
and a further 10% on the SRAMs, but no clock uncertainty. They describe
the functional mode only, so ``scan_en``, ``scan_mode`` and ``scan_out``
have no arcs, and neither have the input bits that the logic does not
read. The reset ports have no arcs either, because the block bounds them
by a ``set_max_delay`` of one ``core_clk`` period, which the models
leave out. Bound them in the chip in the same way.

The SDC files are written by ``write_sdc`` after ``set_propagated_clock``,
in a session that reads the routed DEF and the sign-off extraction at the
slow corner. Each port delay names the register whose clock arrival is
nearest the mean at that corner as its reference pin, so the files need
no other script. They keep the driving cell and load of every port.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make views`` fails if an input is missing or any step fails. While it
writes the views, it reads the abstract back against the layout, counts
the ``VPWR`` and ``VGND`` pins of the netlist with supplies, and checks
that every port, pin and library cell that an SDC file names exists in
the design. ``make check-views`` then runs
``flow/scripts/check_views.py``, which compares every view with the
routed DEF, the GDS and the sign-off run. For the Liberty views it times a
top that holds the block as one cell against the same ports timed on the
layout, in a session that must first reproduce the sign-off run's slacks.
``tests/checks/test_views.py`` shows the check failing on a doctored
abstract, a doctored clock-to-output arc, a missing early view and a DEF
that the sign-off run did not judge.

The views of the release run were written from its layout by ``flow/views.tcl`` as
``make views`` runs it, and read back by ``flow/scripts/check_views.py``
against the release run's DEF, GDS and sign-off run. The table gives what was
compared and the largest difference. The Liberty figures rest on the
kit's typical-only SRAM timing, as the models do.

.. list-table:: Views compared with the layout of the release run
   :header-rows: 1

   * - View
     - Compared with
     - Result
   * - All
     - the sign-off run's record of the DEF that it judged
     - the SHA-256 of the final DEF is equal
   * - LEF
     - the routed DEF, for size, pins and edges
     - equal to the die, 241 of 241 pins equal in name, direction, use,
       layer, shapes and edge (largest difference 0 um)
   * - LEF
     - the SRAM outlines and the reserved tracks
     - met4 obstructed over all 11 SRAM outlines (0 um2 open), 835 reserved
       tracks open outside them (0 closed), 255 open over the whole height
   * - LEF
     - met4 of the GDS
     - 149,276 met4 shapes inside an obstruction or a pin (0 um2 bare)
   * - LEF
     - li1 to met3 of the layout
     - covered except near the pins, largest opening 101.0 um2 on met3
       around 24.5 um2 of pins
   * - LEF
     - the layout's antenna areas, at writing
     - 219 pins read back with the gate and diffusion areas of the layout
   * - Liberty, at ss, tt and ff
     - the same ports timed on the layout with the sign-off extraction
     - 410 port setup and hold slacks at each corner, largest difference
       1.3 ps (``s_axil_awvalid`` setup at ss), 0.9 ps at tt and 0.7 ps
       at ff
   * - Liberty, at ss, tt and ff
     - the clock insertion delay on the layout
     - 4 figures at each corner, largest difference 1.0 ps (``core_clk``
       at ss, 3.723 ns through the views against 3.722 ns)
   * - SDC
     - the sign-off session's constraints at ss
     - 724 clocks, exceptions, port delays, drivers and loads in each
       mode, largest difference 0.000001
   * - Netlists
     - the routed DEF
     - 573,956 instances with their masters, and the ports, equal in both
       netlists, and the supply pins in the netlist with supplies (0
       differences)
   * - SPEF
     - the sign-off run's extraction
     - equal byte for byte at all three corners
   * - GDS
     - the flow's final GDS and the die
     - an identical copy, 238 masters each with a layout, every mask
       layer inside the die

Since the release run the floorplan script clips the reserved tracks'
blockages to the die. In run 20's GDS those shapes without mask data
(layer 71, datatype 10) reached 0.15 um past the die's east edge. In the
release run's GDS they end at the die.

The check does not time the block inside a real chip, and no chip has
been routed against the abstract. The netlist with supplies is compared
with the layout's instances and supply pins only, not by LVS. The GDS and
the SPEF are copies, and sign-off checks the layout and extracts its own
parasitics at each corner.

Release 1.1
-----------

Release 1.1 adds the block power monitor as an ECO on release 1.0's
layout (*Shamal-PCC release 1.1 ECO*). The outline, the ports, their pin
shapes and order and the place of every release 1.0 cell are unchanged,
and the abstract equals release 1.0's: ``flow/scripts/compare_views.py``
found the same size, 241 pins and 2,292 obstruction lines in run 25. The
registers 0x0038 and 0x003C and ``ID`` version 2 are described in
*Shamal-PCC interface*.

The ECO routed every signal net again, so the port timing moved. The
timing views of run 25 differ from release 1.0's as follows (the cell
area grew by 17,433 um2 in each):

.. list-table:: Largest difference of each Liberty view from release 1.0's (run 25)
   :header-rows: 1

   * - View
     - Largest difference
     - Where
   * - ``shamal_pcc_ss_100C_1v60.lib`` and ``_early``
     - 0.769 ns
     - setup of ``scan_in[2]``
   * - ``shamal_pcc_tt_025C_1v80.lib`` and ``_early``
     - 0.401 ns
     - setup of ``scan_in[2]``
   * - ``shamal_pcc_ff_n40C_1v95.lib`` and ``_early``
     - 0.232 ns
     - setup of ``scan_in[2]``

Every port still meets the specification's budgets in the sign-off run
of run 25. Re-time the chip's AXI4-Lite and scan paths against the
release 1.1 views. The core clock's insertion delay at ss is 3.860 ns
(release 1.0: 3.722 ns) and its skew 0.564 ns, within the
specification's 0.6 ns.

Release 2.0
-----------

Release 2.0 is a new base-layer layout of the block with the power
monitor in its RTL, the power measures of the specification's section
Power plan, planned reset trees and spare cells. The outline is release
1.1's, and from commit ``6468b97`` on every pin stands at release 1.1's
place, drawn from release 1.1's committed abstract. The registers,
``ID`` 0x5043_0802 included, are release 1.1's, and so is every port's
function but for three mends:

* A core reset does not clear ``awready``, ``wready`` and ``arready``
  inside an ``axil_clk`` cycle. They are low from the third rising edge of
  ``axil_clk`` after ``core_rst_n`` falls, so a master that decides on a
  ready before its edge agrees with the slave on every handshake. A
  request taken at the first two edges gets SLVERR unless it was answered
  first. The core logic enters the reset only at the tenth ``core_clk``
  edge, once such a request is done, and the stream handshakes close at
  once.
* ``LATE_COUNT`` and ``IRQ_STATUS.late`` count a composite only when it
  waits for its estimate and for nothing else, so back-to-back composites
  with the reference ahead do not count as late.
* A write with every strobe low changes nothing, where release 1.1 took
  a ``DELAY`` write with ``wstrb`` 0 as a write of the value read back.

The README gives the state of its sign-off. Release 2.0's hand-off
views, from run 49's layout, are committed under ``views/release_2_0/``. Their abstract
equals release 1.1's, pin for pin and obstruction for obstruction. Their
timing differs, most in the clock-to-output of ``awready``, ``wready`` and
``arready``, 7.87 ns at ss into the lightest load against release 1.1's
5.22 ns, since the readies are masked by ``u_core_down``, which stands in
the middle of the core. The sign-off run's port check holds them to the
budget of 7.5 ns outside the block. Integrate against release 2.0's
views. ``make compare-views-1.1`` compares the views of a rebuilt
layout with release 1.1's.

Power
~~~~~

Each SRAM port's clock now stops in the cycles in which the port has no
access, and each lane's history is clocked in two halves. The workload's
power is in the release record, with each measure's saving measured on a
layout (runs 26 to 31). The SRAM currents that the static IR figure
assumes, 4 mA for each 256x32 macro and 5 mA for each 512x32 macro, are
unchanged, so the IR figures above still hold as a bound.

Resets
~~~~~~

Each unit's reset copy now stands among its loads, and drives them
through a buffer tree that the layout flow builds from their places
(specification, section Reset distribution). Release 1.0's path from the
register file's synchroniser to its registers ran through about thirty
buffers with 1.7 ns of recovery slack. In run 49, on the flow's
extraction, the worst recovery slack of a reset copy is 5.009 ns
(``u_updater_reset``, 5 buffers) at ss and the worst removal slack
0.204 ns at ff (lane 1's copy). The register file's copy
``u_regs_reset`` has 5.372 ns of recovery through 4 buffers. The reset
ports' own bound of one period holds with 4.307 ns (``core_rst_n``) and
6.347 ns (``axil_rst_n``) to spare. A core reset must still be held low
for 8 ``core_clk`` cycles. The copies assert at the tenth edge after the
fall, so after a shorter low they release later than the third edge after
the rise, and the streams start later than the release table gives.

Spare cells
~~~~~~~~~~~

The block holds 72 groups of spare cells for later changes in metal
alone, 1,008 cells in all. ``runs/spare_cells.txt`` lists each cell's
name, kind and place in release 2.0's layout (run 49), and
``runs/layout_spares.png`` shows them with the SRAMs. In run 37's layout,
before the mends, 33 of the 72 groups stood in 200 um squares where
global routing found no overflow, 28 where it found under 100 tracks over
and 11 where it found more, in the middle band between the lane rows.

.. list-table::
   :header-rows: 1

   * - Kind
     - In each group
     - Name
   * - ``inv_2``
     - 2
     - ``spare_G_inverter_a``, ``spare_G_inverter_b``
   * - ``nand2_1``
     - 2
     - ``spare_G_nand_a``, ``spare_G_nand_b``
   * - ``nor2_1``
     - 2
     - ``spare_G_nor_a``, ``spare_G_nor_b``
   * - ``mux2_1``
     - 1
     - ``spare_G_mux``
   * - ``a21oi_1``, ``o21ai_1``
     - 1 each
     - ``spare_G_and_or``, ``spare_G_or_and``
   * - ``a22oi_1``, ``o22ai_1``
     - 1 each
     - ``spare_G_and_or_pair``, ``spare_G_or_and_pair``
   * - ``sdfxtp_1``, ``sdfrtp_1``
     - 1 each
     - ``spare_G_flop``, ``spare_G_reset_flop``
   * - ``conb_1``
     - 1
     - ``spare_G_tie``

``G`` is the group number, 0 to 71. The groups stand on a square grid
over the core, clear of the SRAMs, with twice the density within 320 um
of the canceller at the east edge and of the register file in the
south-west corner, where release 1.1's change landed. Every input of a
group, clock and reset included, is tied to its ``conb_1``'s low output,
and every output is open. A metal change that uses a spare disconnects its
inputs from the tie net. ``make check-spares`` then fails on that cell
until the list of used spares is kept in the flow's settings.

Power monitor
~~~~~~~~~~~~~

The monitor stands in the canceller's region at the middle of the east
edge, beside the registers that it squares. Its two registered sums cross
the middle band to the register file in the south-west corner.

