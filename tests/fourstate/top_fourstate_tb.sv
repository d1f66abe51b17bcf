`timescale 1ns / 1ps

module top_fourstate_tb;

  localparam real CORE_PERIOD = 0.8138;
  localparam real REG_PERIOD = 10.0;
  localparam int SETTLE = 4;

  logic         clk_core = 0;
  logic         clk_reg = 0;
  logic         rst_core_n = 0;
  logic         rst_reg_n = 0;
  logic [3:0]   iq_ready;
  logic         cp_tready;
  logic [255:0] up_tdata;
  logic [31:0]  up_tkeep;
  logic         up_tvalid;
  logic         up_tlast;
  logic [271:0] dl_east;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  ulfh_top dut (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .iq0_data     ('0),
    .iq0_valid    (1'b0),
    .iq0_first    (1'b0),
    .iq0_stream   ('0),
    .iq0_symbol   ('0),
    .iq0_slot     (1'b0),
    .iq0_ready    (iq_ready[0]),
    .iq1_data     ('0),
    .iq1_valid    (1'b0),
    .iq1_first    (1'b0),
    .iq1_stream   ('0),
    .iq1_symbol   ('0),
    .iq1_slot     (1'b0),
    .iq1_ready    (iq_ready[1]),
    .iq2_data     ('0),
    .iq2_valid    (1'b0),
    .iq2_first    (1'b0),
    .iq2_stream   ('0),
    .iq2_symbol   ('0),
    .iq2_slot     (1'b0),
    .iq2_ready    (iq_ready[2]),
    .iq3_data     ('0),
    .iq3_valid    (1'b0),
    .iq3_first    (1'b0),
    .iq3_stream   ('0),
    .iq3_symbol   ('0),
    .iq3_slot     (1'b0),
    .iq3_ready    (iq_ready[3]),
    .cp_tdata     ('0),
    .cp_tkeep     ('0),
    .cp_tvalid    (1'b0),
    .cp_tlast     (1'b0),
    .cp_tready    (cp_tready),
    .up_tdata     (up_tdata),
    .up_tkeep     (up_tkeep),
    .up_tvalid    (up_tvalid),
    .up_tlast     (up_tlast),
    .up_tready    (1'b0),
    .dl_west      ('0),
    .dl_east      (dl_east),
    .tim_strobe   (1'b0),
    .tim_frame    ('0),
    .tim_subframe ('0),
    .tim_slot     ('0),
    .tim_symbol   ('0),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     ('0),
    .reg_wdata    ('0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    // Outside shift, scan_out shows the last flop of a chain in the layout, which need
    // not be reset, so it goes unchecked.
    .scan_out     ()
  );

  fourstate_record record ();

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(REG_PERIOD / 2) clk_reg = !clk_reg;

  // CORE CHECKS
  int core_cycle;

  always @(negedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) begin
      record.expect_value("iqN_ready low in core reset", iq_ready, 0);
      record.expect_value("cp_tready low in core reset", cp_tready, 0);
      record.expect_value("up_tvalid low in core reset", up_tvalid, 0);
    end
    if (core_cycle > SETTLE) begin
      record.known("iqN_ready", iq_ready);
      record.known("cp_tready", cp_tready);
      record.known("up_tvalid", up_tvalid);
      record.known("up_tlast", up_tlast);
      record.known("up_tkeep", up_tkeep);
      record.known("up_tdata", up_tdata, up_tvalid === 1'b1);
      record.known("dl_east", dl_east);
    end
  end

  // REGISTER CHECKS
  int reg_cycle;

  always @(negedge clk_reg) begin
    reg_cycle++;
    if (!rst_reg_n) begin
      record.expect_value("reg_ack low in register reset", reg_ack, 0);
      record.expect_value("reg_rdata zero in register reset", reg_rdata, 0);
    end
    if (reg_cycle > SETTLE) begin
      record.known("reg_ack", reg_ack);
      record.known("reg_rdata", reg_rdata);
    end
  end

  // RESETS, THEN IDLE
  // Both resets start asserted. The register reset lets go first, so the core's release
  // crosses a running register domain, then the core runs some 600 cycles.
  initial begin
    #100;
    @(negedge clk_reg) rst_reg_n = 1;
    #20;
    @(negedge clk_core) rst_core_n = 1;
    repeat (600) @(negedge clk_core);
    #1;
    record.summary();
    $finish;
  end

endmodule
