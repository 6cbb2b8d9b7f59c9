Shamal-PCC interface
====================

``shamal_pcc`` removes the station's own delayed downlink copy from the
received composite. You feed it the reference (the transmit stream) on the
west edge and the composite on the east edge, and it returns the cleaned
composite on the east edge. You set it up and read its status through an
AXI4-Lite slave on the south edge. This description gives everything that
you can see at the ports and registers, including the outcome wherever two
requests meet on one address or resource. The datapath arithmetic is in
*Shamal-PCC specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 106 MHz
   * - ``axil_clk``
     - in
     - 1
     -
     - south
     - AXI4-Lite clock, ``core_clk`` divided by 2, rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core domain reset, active low
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - south
     - AXI domain reset, active low
   * - ``s_axis_ref_tdata``
     - in
     - 32
     - ``core_clk``
     - west
     - reference sample, I in 11:0, Q in 27:16
   * - ``s_axis_ref_tvalid``
     - in
     - 1
     - ``core_clk``
     - west
     -
   * - ``s_axis_ref_tready``
     - out
     - 1
     - ``core_clk``
     - west
     -
   * - ``s_axis_comp_tdata``
     - in
     - 32
     - ``core_clk``
     - east
     - composite sample, I in 11:0, Q in 27:16
   * - ``s_axis_comp_tvalid``
     - in
     - 1
     - ``core_clk``
     - east
     -
   * - ``s_axis_comp_tready``
     - out
     - 1
     - ``core_clk``
     - east
     -
   * - ``m_axis_clean_tdata``
     - out
     - 32
     - ``core_clk``
     - east
     - cleaned sample, I in 11:0, Q in 27:16, each sign-extended to 16 bits
   * - ``m_axis_clean_tvalid``
     - out
     - 1
     - ``core_clk``
     - east
     -
   * - ``m_axis_clean_tready``
     - in
     - 1
     - ``core_clk``
     - east
     -
   * - ``s_axil_awaddr``
     - in
     - 16
     - ``axil_clk``
     - south
     - byte address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``axil_clk``
     - south
     -
   * - ``s_axil_wdata``
     - in
     - 32
     - ``axil_clk``
     - south
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``axil_clk``
     - south
     - byte enables
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``axil_clk``
     - south
     -
   * - ``s_axil_bresp``
     - out
     - 2
     - ``axil_clk``
     - south
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``axil_clk``
     - south
     -
   * - ``s_axil_araddr``
     - in
     - 16
     - ``axil_clk``
     - south
     - byte address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``axil_clk``
     - south
     -
   * - ``s_axil_rdata``
     - out
     - 32
     - ``axil_clk``
     - south
     -
   * - ``s_axil_rresp``
     - out
     - 2
     - ``axil_clk``
     - south
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``axil_clk``
     - south
     -
   * - ``irq``
     - out
     - 1
     - ``axil_clk``
     - south
     - level interrupt, high while ``IRQ_STATUS & IRQ_ENABLE`` is not
       zero
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - 1 in test, bypasses the reset synchronisers
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - south
     - 1 while shifting, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - shift clock
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift clock
     - south
     - scan chain outputs, 0 in functional mode

Streams
-------

All three streams are AXI4-Stream with 32-bit ``tdata`` on ``core_clk``.
``tdata[11:0]`` holds I and ``tdata[27:16]`` holds Q, each a 12-bit two's
complement number. The block ignores bits 15:12 and 31:28 of the reference
and the composite, and drives them with the sign of their half on the
cleaned stream.

Samples are numbered from 0 after every core reset, separately on each
stream. Cleaned sample ``n`` is computed from composite sample ``n``. The
cleaned values depend only on the samples, on the register writes and on
the sample index from which each write takes effect. They never depend on
``tvalid`` and ``tready`` timing or on the power-up contents of the
memories.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Sustained rate
     - one sample per 32 ``core_clk`` cycles (3.3125 Msps)
   * - Least spacing of composite accepts
     - 32 ``core_clk`` cycles
   * - Composite accept to ``m_axis_clean_tvalid``
     - 2 ``core_clk`` cycles (the specification allows 5)
   * - Samples taken ahead of the accepted composites
     - at most 3, with their estimates queued in the canceller
   * - Reference lead
     - reference ``m`` accepted at least 128 ``core_clk`` cycles (4
       samples) before composite ``m`` is offered
   * - Reference run-ahead
     - reference index below ``m + 446 - i`` at a steady delay, where
       ``m`` is the last sample taken and ``i`` the integer part of the
       delay

Reference
~~~~~~~~~

``s_axis_ref_tready`` is driven from a register. It is low during a core
reset and during the bank clearing that follows it. Otherwise it is high
while the window has room, which is the hold-off rule of the
specification (section Reference hold-off). The room that sample ``m``
makes shows in ``s_axis_ref_tready`` from cycle 5 of the slot that takes
``m``. The reference can run ahead as
far as that rule allows, and a held reference loses nothing.

Composite
~~~~~~~~~

``s_axis_comp_tready`` is driven from a register and does not depend on
``s_axis_comp_tvalid``. It is high in a cycle exactly when all of these held
in the cycle before:

* the banks are not being cleared;
* the estimate for the next composite index is queued, or enters the
  queue in that cycle;
* at least 31 cycles have passed since the previous accept;
* no composite was accepted in that cycle, and none is in the output
  stage;
* the cleaned output is not holding a sample that
  ``m_axis_clean_tready`` refused.

Composite accepts are therefore at least 32 cycles apart. You may hold
``s_axis_comp_tvalid`` low for as long as you like. While the composite
stalls, the FIR takes up to three samples ahead and then waits, and the
reference is held off once the window is full.

Cleaned output
~~~~~~~~~~~~~~

``m_axis_clean_tvalid`` rises two cycles after the composite accept, and
the sample is held until ``m_axis_clean_tready`` is high. While it is
held, no composite is accepted, so back-pressure on the cleaned stream
reaches the composite stream. The next composite can be accepted from the
cycle after the cleaned transfer, once the 32-cycle spacing has passed.
``SAMPLE_COUNT`` counts the cleaned transfers two cycles after each one.

Late composite
~~~~~~~~~~~~~~

A composite sample is late when ``s_axis_comp_tvalid`` is high, every
other condition for ``s_axis_comp_tready`` holds, and its estimate is
neither queued nor entering the queue. This happens when the reference arrives with less
than the lead above, and also when you offer composites during the bank
clearing or before the reference has started after a core reset. The
block then holds ``s_axis_comp_tready`` low until the estimate is queued.
It counts the sample once in ``LATE_COUNT``, however long it waits, and
sets ``IRQ_STATUS.late``, which raises ``irq`` when ``IRQ_ENABLE.late`` is
1. The late sample is then accepted and cleaned exactly as an on-time one.
Only the throughput suffers.

AXI4-Lite
---------

The slave runs on ``axil_clk`` and serves one request at a time. It raises
``awready`` and ``wready`` together, for one cycle, after it has seen both
``awvalid`` and ``wvalid``, so the address and data of a write are taken in
the same cycle. It takes a read when it is idle and no write has both its
address and its data offered. When a complete write and a read are offered
in the same cycle, the write goes first. The next request is taken only
after the response to the previous one has been taken. Every accepted
request gets exactly one response, unless an AXI reset intervenes (see
`Resets`_).

.. list-table::
   :header-rows: 1

   * - Access
     - Performed in the core domain
     - Response offered
   * - Register
     - in the ``core_clk`` cycle that begins at the ``axil_clk`` edge of
       the handshake
     - one ``axil_clk`` cycle after the handshake
   * - Coefficient word
     - in the bank three ``core_clk`` cycles after the handshake, plus any
       wait for port 0
     - three ``axil_clk`` cycles after the handshake, plus the wait for
       port 0 rounded up to whole ``axil_clk`` cycles

Register map
------------

All registers are 32 bits wide. Address bits 1:0 are ignored, and a write
honours ``wstrb`` byte by byte. A write with every strobe low changes
nothing and gets its response one ``axil_clk`` cycle after the handshake,
also in the coefficient space. Reserved bits read as zero and ignore
writes. A write to a read-only register gets OKAY and changes nothing. An
address outside the map (0x0040 to 0x7FFC and 0xA000 to 0xFFFC) gives
SLVERR, with read data zero, and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5043_0802
     - design code 0x5043 in bits 31:16, lanes (8) in bits 15:8, version
       (2) in bits 7:0
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ADAPT`` (adaptation enable), bits 2:1 ``SET`` (coefficient
       set)
   * - 0x0008
     - ``STATUS``
     - RO
     - 1
     - bit 0 ``CLEARING`` (banks being cleared after a core reset)
   * - 0x000C
     - ``DELAY``
     - RW
     - 0
     - bits 30:22 integer, bits 21:0 fraction, in samples
   * - 0x0010
     - ``DELAY_RATE``
     - RW
     - 0
     - bits 15:0, signed, in ``2^-22`` sample per sample
   * - 0x0014
     - ``MU``
     - RW
     - 0
     - bits 15:0, step size ``MU / 2^16``
   * - 0x0018
     - ``EPS``
     - RW
     - 0x1000
     - bits 23:0, added to the regressor power
   * - 0x001C
     - ``POWER_FLOOR``
     - RW
     - 0x1_0000
     - bits 30:0, least regressor power of a block that updates
   * - 0x0020
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 ``late``, bit 1 ``sat``, bit 2 ``clamp``
   * - 0x0024
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 2:0, as ``IRQ_STATUS``
   * - 0x0028
     - ``LATE_COUNT``
     - RO
     - 0
     - bits 15:0, late composite samples, saturating at 0xFFFF
   * - 0x002C
     - ``SAT_COUNT``
     - RO
     - 0
     - bits 15:0, cleaned samples with a saturated component, saturating
       at 0xFFFF
   * - 0x0030
     - ``ACTIVE_PAGE``
     - RO
     - 0
     - bit ``4L + s`` is the active page of lane ``L``, set ``s``
   * - 0x0034
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - bits 31:0, cleaned samples sent since the core reset, wrapping
   * - 0x0038
     - ``COMP_POWER``
     - RO
     - 0
     - bits 29:0, sum of ``I^2 + Q^2`` over the 64 composite samples of the
       last block that ended; bits 31:30, its block tag
   * - 0x003C
     - ``CLEAN_POWER``
     - RO
     - 0
     - bits 29:0, sum of ``I^2 + Q^2`` over the 64 cleaned samples of the
       block that the last ``COMP_POWER`` read returned; bits 31:30, its
       block tag
   * - 0x8000 to 0x9FFC
     - ``COEF``
     - RW
     - 0 (cleared)
     - word index ``{lane[2:0], set[1:0], page, tap[4:0]}``, bits 15:0 I
       and bits 31:16 Q, each 16-bit two's complement with 14 fraction
       bits

Register notes
~~~~~~~~~~~~~~

``CTRL``, ``IRQ_ENABLE`` and ``IRQ_STATUS`` take their bits from byte 0
only, so a write with ``wstrb[0]`` low leaves them unchanged.

``DELAY`` reads the delay ``D`` of the last sample taken, not the value
written. A written value shows once a sample has used it, or as its
clamped value if the clamp acted. In a write with some strobes low, the
bytes not written take the value that ``DELAY`` reads at that moment.
Bit 31 is ignored.

``EPS`` reads back as written. A value below 4096 acts as 4096.

A write of 1 to a bit of ``IRQ_STATUS`` clears it. An event in the same
cycle as the clearing write wins, so no event is lost. ``irq`` is a
register in the ``axil_clk`` domain and follows
``IRQ_STATUS & IRQ_ENABLE`` at the next rising edge of ``axil_clk``.

``LATE_COUNT``, ``SAT_COUNT`` and ``SAMPLE_COUNT`` are cleared only by a
core reset.

``COMP_POWER`` and ``CLEAN_POWER`` report one block as a pair. Read
``COMP_POWER`` first: the read also copies the cleaned sum and the tag of
the same block into ``CLEAN_POWER``, which keeps them until the next
``COMP_POWER`` read, so the two reads need not fall within one block.
Take the pair only if both tags are equal and not 0. The tag counts the
blocks reported since the core reset as 1, 2, 3, 1, 2 and so on, and is
0 before the first. Only one agent should read pairs, since any
``COMP_POWER`` read renews the held value. The block registers change at
the sixth ``core_clk`` edge after the one at which ``m_axis_clean_tvalid``
rises with the block's last cleaned sample. A ``COMP_POWER`` read
performed in the core cycle that ends at that edge returns the earlier
block and copies its cleaned sum, and a read performed one cycle later
returns the new block. ``COMP_POWER`` reads 0 after
a core reset until the first whole block has ended, and ``CLEAN_POWER``
until the first ``COMP_POWER`` read after that. An AXI reset alone leaves
both unchanged, but it can drop the response of a ``COMP_POWER`` read
that has already copied its pair, so after an AXI reset read
``COMP_POWER`` again before ``CLEAN_POWER``.

Release 1.0 reads version 1 in ``ID`` and has no ``COMP_POWER`` or
``CLEAN_POWER``. There, 0x0038 and 0x003C give SLVERR.

The byte address of coefficient tap ``t`` of lane ``L``, set ``s`` and
page ``p`` is ``0x8000 + 4 * (256 L + 64 s + 32 p + t)``.

When writes take effect
-----------------------

The block applies every register write by sample index, but the sample
that a write meets depends on when the write arrives, so its order against
the samples in flight is free. To give a write a known sample index, hold
both streams until the FIR rests (see *Shamal-PCC specification*, section
Registers). A write then takes effect from the next sample taken, and a
block value from the next block start. The testbench and the reference
model align their writes in this way.

.. list-table::
   :header-rows: 1

   * - Register
     - Takes effect from
   * - ``DELAY``
     - the first sample whose slot starts after the write has reached the
       fine delay. That sample uses the written value without the rate,
       subject to the clamp. A second write before that sample replaces
       the first.
   * - ``DELAY_RATE``
     - the first sample whose slot starts after the write
   * - ``CTRL.SET``
     - the first block start after the write. The first sample of that
       block reads the new set.
   * - ``CTRL.ADAPT``, ``MU``, ``EPS``, ``POWER_FLOOR``
     - the first block start after the write. The values latched at the
       start of block ``b`` govern the update made from the gradient of
       block ``b``, which is written during block ``b + 1``.
   * - ``COEF`` word
     - the first fetch of that tap after the word has landed in the bank
       (tap ``t`` is fetched in cycle ``31 - t`` of every slot)
   * - ``IRQ_ENABLE``, ``IRQ_STATUS``
     - ``irq`` at the next rising edge of ``axil_clk``

Changing ``SET`` between blocks ``b`` and ``b + 1`` cancels the update of
block ``b`` in every lane. After a write that clears ``ADAPT``, the last
update is written during the first block that starts after the write, and
the last page swap happens at the second block start. Each set keeps its
own page bits, so switching sets never mixes pages.

Where requests meet
-------------------

Coefficient bank ports
~~~~~~~~~~~~~~~~~~~~~~

Each lane's bank has two ports. Port 1 serves the FIR, which reads one
word per cycle in every slot, whether or not the slot takes a sample.
Port 0 serves, in this priority, the clearing after a core reset, the
updater's writes and your AXI4-Lite accesses. The table gives the outcome
of every meeting.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Your write and the FIR's read of the same tap in one cycle
     - Your write waits one cycle. The FIR reads the old word in that
       slot and the new one from the next slot on. The check compares the
       tap number alone, so a write to that tap of any set or page waits.
   * - Your read and the FIR's read
     - Both are served in the same cycle.
   * - Your access and an update sweep of the lane
     - The update goes first. Your access waits until the sweep's 32
       writes are done (at most 32 cycles), and then a read returns the
       updated word and a write lands after the update and stands. An
       access that reached the lane before the sweep began is performed
       first, and the sweep then overwrites any working-page word that you
       wrote.
   * - Your access and the clearing
     - Your access waits until the clearing ends. A write then lands and
       is kept, and a read returns zero for any word not yet written.
   * - An update and the FIR's read
     - They never address the same word, because the updater writes the
       working page and the FIR reads the active page of the same set.
   * - A page swap and your access
     - The swap takes effect at a block start, so which page is active
       when your access lands is free. To load coefficients while samples
       run, write a set that is not selected, or clear ``ADAPT`` and wait
       for the second block start before you read ``ACTIVE_PAGE`` and
       write.

Reads of unwritten memory
~~~~~~~~~~~~~~~~~~~~~~~~~

Every read of memory not written since the last core reset returns zero.
This covers reference samples with a negative index in the fine-delay
window, ``x_d`` samples with a negative index in the lane histories and the
gradient histories, and every coefficient word, because the banks are
cleared after every core reset. A run from any power-up contents of the
SRAMs therefore gives the same output.

Resets
------

``core_rst_n`` resets the core domain and ``axil_rst_n`` the AXI domain.
Both are active low and asynchronous, and the block releases them through
its own two-stage synchronisers on each clock that uses them. A core reset
closes the stream handshakes at once, and the core logic enters it at the
tenth ``core_clk`` edge after ``core_rst_n`` falls, once every AXI request
that the slave has taken is done. Hold each reset low for at least 4
cycles of ``axil_clk`` (8 of ``core_clk``, 75.5 ns), with both clocks
running, because the reset copies assert on a clock edge. You may reset
either domain alone, at any time, or both together and release them in
either order. No port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1

   * - Item
     - Core reset alone
     - AXI reset alone
   * - ``s_axis_ref_tready``, ``s_axis_comp_tready``
     - low at once, and low through the bank clearing that follows
     - unchanged, the datapath keeps running
   * - ``m_axis_clean_tvalid``
     - low at once, and a cleaned sample not yet taken is lost
     - unchanged
   * - Datapath state (sample numbering, delay, window, histories, queues,
       gradients, power sums, page bits)
     - cleared, and every word of every bank is then cleared to zero
     - kept
   * - Registers at 0x0004 to 0x003C
     - reset values
     - kept
   * - ``awready``, ``wready``, ``arready``
     - low from the third rising edge of ``axil_clk`` after ``core_rst_n``
       falls. A request taken at the first or second edge is done in full
       before the core logic enters the reset, and gets SLVERR, or its
       normal response if it was answered before the second edge
     - low at once
   * - ``bvalid`` or ``rvalid`` already offered
     - held with its response and data until taken
     - cleared at once, with ``rdata`` zero
   * - Request accepted and not yet answered
     - SLVERR, with read data zero. A request answered before the reset
       reached the AXI domain (at the second rising edge of ``axil_clk``
       after ``core_rst_n`` falls) gets its normal response. Its effect
       is undone by the reset in both cases.
     - dropped without a response. A register write accepted before
       ``axil_rst_n`` falls is always performed. A coefficient write is
       performed in full or not at all.
   * - ``irq``
     - falls once ``IRQ_STATUS`` is cleared
     - low at once, and follows the status again after the release

A reset of both domains has the effect of both columns, and the block
then starts as after power-up.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

If you offer a request during a reset or from the first cycle after it
rises (the later one when both are reset), the slave raises its ready at
the third rising edge of ``axil_clk`` after the release and accepts the
request at the fourth. The request is then served normally and gets OKAY.

After a core reset the registers read their reset values. ``STATUS``
reads 1 until the clearing ends. Where R is the ``core_clk`` cycle in which
``core_rst_n`` rises, a read performed in cycle R + 258 or earlier returns
1 and one performed from R + 259 returns 0. A coefficient access waits for the end of the
clearing, so a read returns zero and a write lands after the clearing and
is kept. The streams start when the clearing ends.

After an AXI reset alone the registers and coefficients read as before the
reset, and a write is performed at once.
