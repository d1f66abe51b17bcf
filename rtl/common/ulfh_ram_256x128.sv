// Single-port RAM of 256 words of 128 bits, with its own March C- engine.
module ulfh_ram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  logic         bist_read;
  logic         bist_write;
  logic [7:0]   bist_addr;
  logic [127:0] bist_wdata;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;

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
    .ADDR_WIDTH(8),
    .DATA_WIDTH(128)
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
  assign macro_ce = mode ? (bist_read || bist_write) : ce;
  assign macro_we = mode ? bist_write : we;
  assign macro_addr = mode ? bist_addr : addr;
  assign macro_wdata = mode ? bist_wdata : wdata;

  // MACRO
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
