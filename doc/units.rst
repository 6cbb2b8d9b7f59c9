Shamal-PCC unit boundaries
==========================

The units meet at the signals below. All run on ``core_clk`` except the
AXI4-Lite slave. ``rst_n`` is the unit's copy of the late core reset
(asserted and released on ``core_clk``, at the tenth edge after
``core_rst_n`` falls and the third after it rises). Sample indices are
carried as ``idx[9:0]`` (the index modulo 1024) with ``idx_hi``, which is 1
once the index has reached 1024 since reset. An index ``j = n - k`` with
``k < 1024`` is negative exactly when ``idx_hi`` is 0 and ``idx < k``.

Sequencer (``pcc_sequencer``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``slot_cycle[4:0]``
     - out
     - free-running slot counter, 0 after reset
   * - ``take_next``
     - out
     - high in cycle 31 when the next slot takes a sample
   * - ``take``
     - out
     - high in cycle 0 of a slot that takes a sample
   * - ``take_idx[9:0]``, ``take_idx_hi``
     - out
     - index of the sample taken (next one while ``take_next`` is high),
       valid from cycle 31 before the slot to cycle 31 of the slot
   * - ``block_start_next``
     - out
     - ``take_next`` and ``take_idx[5:0] == 0``
   * - ``blk_set[1:0]``
     - out
     - set latched at each block start (changes at the end of cycle 31
       with ``block_start_next``)
   * - ``clearing``
     - out
     - high during the 256 cycles of bank clearing after reset
   * - ``clear_addr[7:0]``
     - out
     - word being cleared while ``clearing`` is high
   * - ``fd_ready``
     - in
     - from the fine delay: the window holds reference ``take_idx + 1``
       of the next sample to take
   * - ``comp_accept``
     - in
     - pulse from the canceller for every accepted composite
   * - ``set_reg[1:0]``
     - in
     - ``CTRL.SET`` from the register file

Fine delay (``pcc_fine_delay``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``s_axis_ref_*``
     - in/out
     - reference stream, seen through its stream gate in the top
   * - ``next_idx[9:0]``, ``next_idx_hi``
     - in
     - index of the next sample to take
   * - ``fd_ready``
     - out
     - the window holds reference ``next_idx + 1``
   * - ``take``, ``take_idx``, ``take_idx_hi``, ``slot_cycle``
     - in
     - from the sequencer
   * - ``delay_wr``, ``delay_wdata[30:0]``
     - in
     - pending write to ``DELAY``
   * - ``rate[15:0]``
     - in
     - ``DELAY_RATE``
   * - ``delay_now[30:0]``
     - out
     - ``D`` of the last sample taken
   * - ``clamp_event``
     - out
     - pulse when step 3 of the delay clamps
   * - ``xd_valid``
     - out
     - pulse before cycle 28 of a slot that took a sample
   * - ``xd_i[12:0]``, ``xd_q[12:0]``
     - out
     - ``x_d[n]``, held until the next ``xd_valid``
   * - ``xd_idx[9:0]``, ``xd_idx_hi``
     - out
     - its index
   * - ``clearing``
     - in
     - holds ``s_axis_ref_tready`` low

FIR lane (``pcc_fir_lane``)
---------------------------

Parameter ``LANE`` (0 to 7).

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``slot_cycle``, ``take_next``, ``take``, ``block_start_next``,
       ``blk_set``
     - in
     - from the sequencer
   * - ``hist_in_i[12:0]``, ``hist_in_q[12:0]``
     - in
     - lane 0: ``x_d[n]`` from the fine delay (valid before cycle 28);
       lane ``L``: ``hist_out`` of lane ``L - 1``
   * - ``hist_out_i[12:0]``, ``hist_out_q[12:0]``
     - out
     - ``x_d[n - 32L - 31]`` of the last slot that took a sample, held for
       the whole of the next slot
   * - ``delta_valid``
     - in
     - this lane's update of one tap, at the port in cycle ``(32 - t) mod 32``, registered by the lane
   * - ``delta_tap[4:0]``, ``delta_set[1:0]``
     - in
     - its tap and the set to write
   * - ``delta_i[16:0]``, ``delta_q[16:0]``
     - in
     - the clamped delta
   * - ``clearing``, ``clear_addr[7:0]``
     - in
     - zero writes on port 0
   * - ``reset_pending``
     - in
     - a core reset is on its way: port 0 stops the clearing and updates
       and serves a coefficient access at once
   * - ``coef_req``, ``coef_we``, ``coef_addr[7:0]``, ``coef_wdata[31:0]``,
       ``coef_wmask[3:0]``
     - in
     - one AXI4-Lite coefficient access, held until ``coef_ack``
   * - ``coef_ack``, ``coef_rdata[31:0]``
     - out
     - pulse when done; ``coef_rdata`` valid with it, zero otherwise
   * - ``psum_valid``
     - out
     - pulse when a slot that took a sample has finished its sum
   * - ``psum_i[35:0]``, ``psum_q[35:0]``
     - out
     - the partial sum, held until the next ``psum_valid``
   * - ``active_page[3:0]``
     - out
     - active page bit of each set

A lane that receives ``delta_valid`` for all 32 taps of one slot flips its
page bit of ``delta_set`` at the next ``block_start_next``.

Canceller (``pcc_canceller``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``psum_valid``, ``psum_i[8][35:0]``, ``psum_q[8][35:0]``
     - in
     - the lanes' partial sums, flattened as ``psum_i_all[8*36-1:0]``
   * - ``s_axis_comp_*``, ``m_axis_clean_*``
     - in/out
     - the demodulator streams
   * - ``stream_open``
     - in
     - the stream gate; low holds ``s_axis_comp_tready`` and
       ``m_axis_clean_tvalid`` low at once
   * - ``clearing``
     - in
     - holds ``s_axis_comp_tready`` low
   * - ``comp_accept``
     - out
     - pulse for every accepted composite
   * - ``err_valid``, ``err_i[11:0]``, ``err_q[11:0]``, ``err_idx[9:0]``,
       ``err_idx_hi``
     - out
     - the error, one pulse per cleaned sample
   * - ``late_event``, ``sat_event``
     - out
     - pulses for the counters and ``IRQ_STATUS``
   * - ``comp_i[11:0]``, ``comp_q[11:0]``
     - out
     - the composite register, loaded at each accept (release 1.1)

Power monitor (``pcc_power_monitor``)
-------------------------------------

Added in release 1.1. It takes ``comp_i``, ``comp_q`` and the ``err_*``
outputs of the canceller and gives the block sums to the register file.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``comp_i[11:0]``, ``comp_q[11:0]``
     - in
     - the composite of the cleaned sample that ``err_valid`` marks
   * - ``err_valid``, ``err_i[11:0]``, ``err_q[11:0]``, ``err_idx[9:0]``
     - in
     - the cleaned sample and its index (only ``err_idx[5:0]`` is used)
   * - ``block_tag[1:0]``, ``comp_power[29:0]``, ``clean_power[29:0]``
     - out
     - the tag and sums of the last block that ended, all changing at the
       edge that ends cycle ``t + 5`` of its last sample

The register file holds ``block_tag`` and ``clean_power`` when a
``COMP_POWER`` read is performed and returns the held value for
``CLEAN_POWER``.

Gradient engine (``pcc_gradient_engine``) and updater (``pcc_updater``)
-----------------------------------------------------------------------

Parameter ``ENGINE`` (0 or 1) for the engine. The engine takes
``slot_cycle``, the ``xd_*`` outputs of the fine delay, and ``err_*``. The
updater takes both engines' gradients, the ``xd_*`` outputs, the sequencer
strobes and the register values ``adapt``, ``set_reg``, ``mu[15:0]``,
``eps[23:0]`` and ``power_floor[30:0]``. The engine-to-updater signals are
their own. The updater drives one delta bus for each engine:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``delta0_valid``, ``delta0_lane[1:0]``, ``delta0_tap[4:0]``,
       ``delta0_set[1:0]``, ``delta0_i[16:0]``, ``delta0_q[16:0]``
     - out
     - to lanes 0 to 3; the top decodes ``delta0_lane``
   * - ``delta1_*``
     - out
     - the same for lanes 4 to 7
