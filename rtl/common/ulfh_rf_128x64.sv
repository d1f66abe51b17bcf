// Two-port register file of 128 words of 64 bits, with its own March C- engine.
module ulfh_rf_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  logic        bist_read;
  logic        bist_write;
  logic [6:0]  bist_addr;
  logic [63:0] bist_wdata;
  logic        macro_wen;
  logic        macro_ren;
  logic [6:0]  macro_waddr;
  logic [6:0]  macro_raddr;
  logic [63:0] macro_wdata;

  // MODE REGISTERS
  // Mode and start pass a local flop before any use, because the MBIST control drives
  // thirty wrappers from the far end of the die. Engine and macro select act a cycle late.
  logic mode;
  logic start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= 1'b0;
      start <= 1'b0;
    end else begin
      mode <= bist_mode;
      start <= bist_start && bist_mode;
    end
  end

  // TEST ENGINE
  // A start pulse outside test mode is ignored, so a run never checks mission traffic.
  ulfh_mbist_march #(
    .ADDR_WIDTH(7),
    .DATA_WIDTH(64)
  ) u_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .hold      (1'b0),
    .done      (bist_done),
    .fail      (bist_fail),
    .mem_read  (bist_read),
    .mem_write (bist_write),
    .mem_addr  (bist_addr),
    .mem_wdata (bist_wdata),
    .mem_rdata (rdata)
  );

  // MACRO INPUT SELECT
  assign macro_wen = mode ? bist_write : wen;
  assign macro_ren = mode ? bist_read : ren;
  assign macro_waddr = mode ? bist_addr : waddr;
  assign macro_raddr = mode ? bist_addr : raddr;
  assign macro_wdata = mode ? bist_wdata : wdata;

  // MACRO
  // Both ports run on one clock. A read of the address written in the same cycle returns the old word.
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata)
  );

endmodule
