Run 09: regions for global placement only
=========================================

Cause
-----

Run 08 showed that the lane and canceller regions push every buffer of repair out of them, since such
buffers join no group.

Fix
---

The regions and their groups are removed once global placement and scan stitching are done. The cells
stay where the regions put them, legalisation moves them only locally, and repair may place buffers
beside the cells that they serve. The join of repair cells to regions is gone.

Result
------

======================  ===============  ===============
Placement, ss, func     Run 08           Run 09
======================  ===============  ===============
WNS                     -1.11 ns         0.00 ns
Worst slack             -1.11 ns         +0.24 ns
TNS                     -40.33 ns        0.00 ns
Worst hold              +0.15 ns         +0.14 ns
Reset port bound        (-6.48 ns CTS)   +5.04 ns
Recovery worst slack    -0.90 ns         +0.54 ns
======================  ===============  ===============

Every path group is met at placement: core_clk by 0.24 ns (``u_fine_delay.fd_ready``), axil_clk by
2.43 ns, the reset port bound by 5.04 ns and recovery by 0.54 ns. The first legalisation still moves 350
cells by more than 20 um (at most 344 um, buffers from the timing-driven placement such as
``rebuffer5851``), and the repair on legal positions recovers their timing.

Region densities after global placement
---------------------------------------

=============  ======  ==========  ==========  =======
Zone           Cells   Cell um2    Free um2    Density
=============  ======  ==========  ==========  =======
lane_0         8660    93336       210105      44.4%
lane_1         8524    92178       211141      43.7%
lane_2         8658    92549       204595      45.2%
lane_3         8653    92865       211909      43.8%
lane_4         8648    92771       212536      43.6%
lane_5         8701    92882       204960      45.3%
lane_6         8562    92566       211420      43.8%
lane_7         8734    93655       209657      44.7%
canceller      3111    42113       118408      35.6%
west_column    2858    7231        197295      3.7%
middle_band    67811   525280      2146321     24.5%
rows_between   2930    5214        242690      2.1%
=============  ======  ==========  ==========  =======
