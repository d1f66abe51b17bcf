`timescale 1ns / 1ps

module lane_scan_tb;

  logic       clock;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Functional inputs rest at 0 and both resets stay released.
  ulfh_lane dut (
    .clk_core        (clock),
    .rst_n           (1'b1),
    .rst_async_n     (1'b1),
    .iq_data         ('0),
    .iq_valid        (1'b0),
    .iq_first        (1'b0),
    .iq_stream       ('0),
    .iq_symbol       ('0),
    .iq_slot         (1'b0),
    .iq_ready        (),
    .dl_in           ('0),
    .dl_out          (),
    .tm_slot_id      ('0),
    .tm_prev_slot_id ('0),
    .mw_valid        (1'b0),
    .mw_bank         (1'b0),
    .mw_addr         ('0),
    .mw_mask         ('0),
    .mw_field        ('0),
    .mw_clear        (1'b0),
    .mw_credit       (),
    .mw_open         ('0),
    .mw_idle         (),
    .lp_head_valid   (),
    .lp_head_class   (),
    .lp_head_done    (),
    .lp_head_len     (),
    .lp_grant        (1'b0),
    .lp_valid        (),
    .lp_data         (),
    .lp_bytes        (),
    .lp_last         (),
    .lp_start_prb    (),
    .lp_stream       (),
    .lp_symbol       (),
    .lp_slot_id      (),
    .lp_slice        (),
    .lp_width9       (),
    .cfg_enable      (1'b0),
    .cfg_width9      (1'b0),
    .cfg_max_prb     ('0),
    .st_sel          ('0),
    .st_data         (),
    .bist_mode       (1'b0),
    .bist_start      (1'b0),
    .bist_done       (),
    .bist_fail       (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_flush #(.CHAINS(4)) flush (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
