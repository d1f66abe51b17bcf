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
