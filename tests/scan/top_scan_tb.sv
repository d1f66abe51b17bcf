`timescale 1ns / 1ps

module top_scan_tb;

  logic        clock;
  logic [36:0] scan_in;
  logic [36:0] scan_out;

  // Both clocks shift together, functional inputs rest at 0 and both resets stay released.
  ulfh_top dut (
    .clk_core     (clock),
    .clk_reg      (clock),
    .rst_core_n   (1'b1),
    .rst_reg_n    (1'b1),
    .iq0_data     ('0),
    .iq0_valid    (1'b0),
    .iq0_first    (1'b0),
    .iq0_stream   ('0),
    .iq0_symbol   ('0),
    .iq0_slot     (1'b0),
    .iq0_ready    (),
    .iq1_data     ('0),
    .iq1_valid    (1'b0),
    .iq1_first    (1'b0),
    .iq1_stream   ('0),
    .iq1_symbol   ('0),
    .iq1_slot     (1'b0),
    .iq1_ready    (),
    .iq2_data     ('0),
    .iq2_valid    (1'b0),
    .iq2_first    (1'b0),
    .iq2_stream   ('0),
    .iq2_symbol   ('0),
    .iq2_slot     (1'b0),
    .iq2_ready    (),
    .iq3_data     ('0),
    .iq3_valid    (1'b0),
    .iq3_first    (1'b0),
    .iq3_stream   ('0),
    .iq3_symbol   ('0),
    .iq3_slot     (1'b0),
    .iq3_ready    (),
    .cp_tdata     ('0),
    .cp_tkeep     ('0),
    .cp_tvalid    (1'b0),
    .cp_tlast     (1'b0),
    .cp_tready    (),
    .up_tdata     (),
    .up_tkeep     (),
    .up_tvalid    (),
    .up_tlast     (),
    .up_tready    (1'b0),
    .dl_west      ('0),
    .dl_east      (),
    .tim_strobe   (1'b0),
    .tim_frame    ('0),
    .tim_subframe ('0),
    .tim_slot     ('0),
    .tim_symbol   ('0),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     ('0),
    .reg_wdata    ('0),
    .reg_ack      (),
    .reg_rdata    (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_flush #(.CHAINS(37)) flush (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
