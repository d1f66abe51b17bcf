Design
======

Memory wrappers and common cells
--------------------------------

Every macro, clock gate and synchronizer is instantiated through a wrapper in
``rtl/common``. Each memory wrapper holds its macro, its own March C- engine
(``ulfh_mbist_march``) and the multiplexer that gives the macro to the engine
while ``bist_mode`` is 1. Read data appears the cycle after a read and is
undefined at other times.

.. list-table::
   :header-rows: 1

   * - Module
     - Macro
     - Ports
   * - ``ulfh_ram_256x128``
     - ``fakeram_256x128``
     - ``clk, rst_n, ce, we, addr[7:0], wdata[127:0], rdata[127:0], bist_mode, bist_start, bist_done, bist_fail``
   * - ``ulfh_ram_64x28``
     - ``fakeram7_64x28``
     - ``clk, rst_n, ce, we, addr[5:0], wdata[27:0], rdata[27:0], bist_mode, bist_start, bist_done, bist_fail``
   * - ``ulfh_rf_128x64``
     - ``fakeregfile_128x64``
     - ``clk, rst_n, wen, waddr[6:0], wdata[63:0], ren, raddr[6:0], rdata[63:0], bist_mode, bist_start, bist_done, bist_fail``. A read of the address written in the same cycle returns the old word
   * - ``ulfh_rf_64x64``
     - ``fakeregfile_64x64``
     - Slice table, write port on ``clk_reg``, read port on ``clk_core`` (top only)
   * - ``ulfh_clock_gate``
     - ``ICGx1_ASAP7_75t_R``
     - ``clk, enable, test_enable, gclk``
   * - ``ulfh_sync2``
     - two flops
     - ``clk, rst_n, d, q``
   * - ``ulfh_reset_sync``
     - two flops
     - ``clk, rst_async_n, rst_n``: asserts asynchronously, releases after two edges

``bist_start`` is a one-cycle pulse. ``bist_done`` rises when the engine has
finished and stays high until the next start. ``bist_fail`` is valid with
``bist_done``. Both are cleared by reset.

Top units
---------

The top is split into three units and the integration module. Every unit
registers its outputs to the lanes and registers what it takes from them, so
each top-to-lane path has a register at both ends. Per-lane buses are packed,
lane ``L`` on slice ``[L*W +: W]``.

``ulfh_ingress`` holds the timing unit, the C-plane parser, the immediate
list, the pending queue, the map expander and the slice table.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Notes
   * - ``clk_core, clk_reg, rst_n, rst_async_n, rst_reg_n, test_mode``
     - in
     - ``rst_reg_n`` is the synchronized register reset
   * - ``cp_tdata[63:0], cp_tkeep[7:0], cp_tvalid, cp_tlast`` / ``cp_tready``
     - in / out
     - ``cp_tready`` is low while ``rst_async_n`` is 0
   * - ``tim_strobe, tim_frame[7:0], tim_subframe[3:0], tim_slot[5:0], tim_symbol[3:0]``
     - in
     -
   * - ``tm_slot_id[17:0], tm_prev_slot_id[17:0]``
     - out
     - Current and previous slot, to the lanes and the egress
   * - ``mw_valid[3:0], mw_bank[3:0], mw_addr[31:0], mw_mask[63:0], mw_field[31:0], mw_clear[3:0], mw_open[7:0]``
     - out
     - To the lanes
   * - ``mw_credit[3:0], mw_idle[7:0]``
     - in
     - From the lanes
   * - ``slice_wr_en, slice_wr_index[5:0], slice_wr_data[63:0]``
     - in
     - Slice table write port, ``clk_reg`` domain
   * - ``slice_rd_req, slice_rd_index[5:0]`` / ``slice_rd_grant, slice_rd_valid, slice_rd_data[63:0]``
     - in / out
     - Framer's read client, highest priority
   * - ``slice_reg_req, slice_reg_index[5:0]`` / ``slice_reg_grant, slice_reg_valid, slice_reg_data[63:0]``
     - in / out
     - Register read client, lowest priority
   * - ``cfg_enable``
     - in
     -
   * - ``ev_cp_msg, ev_cp_section, ev_drop_late, ev_drop_full, ev_drop_bad, ev_drop_slice, ev_map_timeout``
     - out
     - One-cycle event pulses, counted in the core registers
   * - ``bist_mode, bist_start`` / ``bist_done, bist_fail[1:0]``
     - in / out
     - ``bist_fail[0]`` pending queue, ``[1]`` slice table

A read client raises ``req`` with ``index``. ``grant`` answers in the same
cycle, and ``valid`` with ``data`` follows two cycles after the grant.

``ulfh_egress`` holds the two movers, the two class queues and the framer.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Notes
   * - ``clk_core, rst_n, rst_async_n, test_mode``
     - in
     - ``up_tvalid`` is low while ``rst_async_n`` is 0
   * - ``lp_head_valid[3:0], lp_head_class[3:0], lp_head_done[3:0], lp_head_len[27:0]``
     - in
     - From the lanes
   * - ``lp_grant[3:0]``
     - out
     - To the lanes
   * - ``lp_valid[3:0], lp_data[895:0], lp_bytes[19:0], lp_last[3:0], lp_start_prb[35:0], lp_stream[19:0], lp_symbol[15:0], lp_slot_id[71:0], lp_slice[23:0], lp_width9[3:0]``
     - in
     - From the lanes
   * - ``tm_slot_id[17:0]``
     - in
     - For the age check
   * - ``slice_rd_req, slice_rd_index[5:0]`` / ``slice_rd_grant, slice_rd_valid, slice_rd_data[63:0]``
     - out / in
     -
   * - ``cfg_mac_da[47:0], cfg_mac_sa[47:0]``
     - in
     -
   * - ``up_tdata[255:0], up_tkeep[31:0], up_tvalid, up_tlast`` / ``up_tready``
     - out / in
     -
   * - ``ev_up_packet, ev_drop_stale``
     - out
     -
   * - ``bist_mode, bist_start`` / ``bist_done, bist_fail[7:0]``
     - in / out
     - High class queue macros 0 to 3, then low 0 to 3

``ulfh_regs`` holds the register port, the bridge, the core registers and
counters, and the MBIST control. ``ulfh_top`` holds the reset generation,
``ulfh_regs``, ``ulfh_ingress``, ``ulfh_egress`` and the four lanes, and
chains ``dl_west`` through the lanes to ``dl_east`` with no register of its
own.
