Shamal-PCC interface
====================

This is what an integrator sees of ``shamal_pcc``: its ports, its
registers, and the outcome wherever two requests can meet on one address or
resource. The datapath rules behind it are in *Shamal-PCC specification*.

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
     - level interrupt, ``IRQ_STATUS & IRQ_ENABLE`` not zero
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

AXI4-Lite
---------

The slave takes one request at a time. A write needs both its address and
its data, in either order, before it is performed; ``awready`` and
``wready`` rise together once both are valid. A read is taken when no
write is in progress. When a write and a read are offered in the same
cycle, the write goes first. Every accepted request gets exactly one
response.

Register map
------------

All registers are 32 bits wide. A write honours ``wstrb`` byte by byte.
Reserved bits read as zero and ignore writes. An address outside the map
gives SLVERR, with read data zero, and changes nothing.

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
     - 0x5043_0801
     - design code 0x5043, lanes (8), version (1)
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
     - bit 0 ``CLEARING`` (banks being cleared after reset)
   * - 0x000C
     - ``DELAY``
     - RW
     - 0
     - bits 30:22 integer, bits 21:0 fraction; reads the delay of the last
       sample taken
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
     - bits 23:0, added to the power; values below 4096 act as 4096
   * - 0x001C
     - ``POWER_FLOOR``
     - RW
     - 0x1_0000
     - bits 30:0, least block power that updates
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
     - bits 15:0, late composite samples, saturating
   * - 0x002C
     - ``SAT_COUNT``
     - RO
     - 0
     - bits 15:0, saturated cleaned samples, saturating
   * - 0x0030
     - ``ACTIVE_PAGE``
     - RO
     - 0
     - bit ``4L + s``: active page of lane ``L``, set ``s``
   * - 0x0034
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - cleaned samples sent since reset
   * - 0x8000 to 0x9FFC
     - ``COEF``
     - RW
     - 0 (cleared)
     - word index ``{lane[2:0], set[1:0], page, tap[4:0]}``; bits 15:0 I,
       bits 31:16 Q
