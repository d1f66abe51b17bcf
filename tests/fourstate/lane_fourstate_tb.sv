`timescale 1ns / 1ps

module lane_fourstate_tb;

  localparam real PERIOD = 0.8138;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;
  localparam int SETTLE = 4;

  logic         clk_core = 0;
  logic         rst_n = 0;
  logic         rst_async_n = 0;
  logic         iq_ready;
  logic [271:0] dl_out;
  logic         mw_credit;
  logic [1:0]   mw_idle;
  logic         lp_head_valid;
  logic         lp_head_class;
  logic         lp_head_done;
  logic [6:0]   lp_head_len;
  logic         lp_valid;
  logic [223:0] lp_data;
  logic [4:0]   lp_bytes;
  logic         lp_last;
  logic [8:0]   lp_start_prb;
  logic [4:0]   lp_stream;
  logic [3:0]   lp_symbol;
  logic [17:0]  lp_slot_id;
  logic [5:0]   lp_slice;
  logic         lp_width9;
  logic [31:0]  st_data;
  logic         bist_done;
  logic [4:0]   bist_fail;

  ulfh_lane dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .rst_async_n     (rst_async_n),
    .iq_data         ('0),
    .iq_valid        (1'b0),
    .iq_first        (1'b0),
    .iq_stream       ('0),
    .iq_symbol       ('0),
    .iq_slot         (1'b0),
    .iq_ready        (iq_ready),
    .dl_in           ('0),
    .dl_out          (dl_out),
    .tm_slot_id      ('0),
    .tm_prev_slot_id ('0),
    .mw_valid        (1'b0),
    .mw_bank         (1'b0),
    .mw_addr         ('0),
    .mw_mask         ('0),
    .mw_field        ('0),
    .mw_clear        (1'b0),
    .mw_credit       (mw_credit),
    .mw_open         ('0),
    .mw_idle         (mw_idle),
    .lp_head_valid   (lp_head_valid),
    .lp_head_class   (lp_head_class),
    .lp_head_done    (lp_head_done),
    .lp_head_len     (lp_head_len),
    .lp_grant        (1'b0),
    .lp_valid        (lp_valid),
    .lp_data         (lp_data),
    .lp_bytes        (lp_bytes),
    .lp_last         (lp_last),
    .lp_start_prb    (lp_start_prb),
    .lp_stream       (lp_stream),
    .lp_symbol       (lp_symbol),
    .lp_slot_id      (lp_slot_id),
    .lp_slice        (lp_slice),
    .lp_width9       (lp_width9),
    .cfg_enable      (1'b0),
    .cfg_width9      (1'b0),
    .cfg_max_prb     ('0),
    .st_sel          ('0),
    .st_data         (st_data),
    .bist_mode       (1'b0),
    .bist_start      (1'b0),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    // Outside shift, scan_out shows the last flop of a chain in the layout, which need
    // not be reset, so it goes unchecked.
    .scan_out        ()
  );

  fourstate_record record ();

  always #(PERIOD / 2) clk_core = !clk_core;

  // CHECKS
  int cycle;

  always @(negedge clk_core) begin
    cycle++;
    if (!rst_async_n)
      record.expect_value("iq_ready low in reset", iq_ready, 0);
    if (cycle > SETTLE) begin
      record.known("iq_ready", iq_ready);
      record.known("mw_credit", mw_credit);
      record.known("mw_idle", mw_idle);
      record.known("lp_head_valid", lp_head_valid);
      record.known("lp_head_done", lp_head_done);
      record.known("lp_valid", lp_valid);
      record.known("lp_last", lp_last);
      record.known("bist_done", bist_done);
      record.known("bist_fail", bist_fail);
      record.known("lp_head_class", lp_head_class, lp_head_valid === 1'b1);
      record.known("lp_head_len", lp_head_len, lp_head_done === 1'b1);
      record.known("lp_data", lp_data, lp_valid === 1'b1);
      record.known("lp_bytes", lp_bytes, lp_valid === 1'b1);
      record.known("lp_section", {lp_start_prb, lp_stream, lp_symbol, lp_slot_id, lp_slice, lp_width9},
                   lp_valid === 1'b1);
      record.known("dl_out", dl_out);
    end
    // The status counter shows two cycles after its select.
    if (cycle > RESET_CYCLES + 2)
      record.known("st_data", st_data);
  end

  // RESET, THEN IDLE
  initial begin
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_async_n = 1;
    rst_n = 1;
    repeat (RUN_CYCLES) @(negedge clk_core);
    #1;
    record.summary();
    $finish;
  end

endmodule
