// Lane stand-in whose lp_valid register has no reset, so it stays unknown.
module ulfh_lane (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         rst_async_n,
  input  logic [127:0] iq_data,
  input  logic         iq_valid,
  input  logic         iq_first,
  input  logic [4:0]   iq_stream,
  input  logic [3:0]   iq_symbol,
  input  logic         iq_slot,
  output logic         iq_ready,
  input  logic [271:0] dl_in,
  output logic [271:0] dl_out,
  input  logic [17:0]  tm_slot_id,
  input  logic [17:0]  tm_prev_slot_id,
  input  logic         mw_valid,
  input  logic         mw_bank,
  input  logic [7:0]   mw_addr,
  input  logic [15:0]  mw_mask,
  input  logic [7:0]   mw_field,
  input  logic         mw_clear,
  output logic         mw_credit,
  input  logic [1:0]   mw_open,
  output logic [1:0]   mw_idle,
  output logic         lp_head_valid,
  output logic         lp_head_class,
  output logic         lp_head_done,
  output logic [6:0]   lp_head_len,
  input  logic         lp_grant,
  output logic         lp_valid,
  output logic [223:0] lp_data,
  output logic [4:0]   lp_bytes,
  output logic         lp_last,
  output logic [8:0]   lp_start_prb,
  output logic [4:0]   lp_stream,
  output logic [3:0]   lp_symbol,
  output logic [17:0]  lp_slot_id,
  output logic [5:0]   lp_slice,
  output logic         lp_width9,
  input  logic         cfg_enable,
  input  logic         cfg_width9,
  input  logic [6:0]   cfg_max_prb,
  input  logic [2:0]   st_sel,
  output logic [31:0]  st_data,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [4:0]   bist_fail,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic beat;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mw_credit     <= 1'b0;
      mw_idle       <= 2'b11;
      lp_head_valid <= 1'b0;
      lp_head_done  <= 1'b0;
      lp_last       <= 1'b0;
      bist_done     <= 1'b0;
      bist_fail     <= '0;
      st_data       <= '0;
    end
    dl_out <= dl_in;
  end

  always_ff @(posedge clk_core)
    if (iq_valid)
      beat <= iq_first;

  assign lp_valid = beat;
  assign iq_ready = rst_async_n;
  assign {lp_head_class, lp_head_len, lp_data, lp_bytes} = '0;
  assign {lp_start_prb, lp_stream, lp_symbol, lp_slot_id, lp_slice, lp_width9} = '0;
  assign scan_out = '0;

endmodule
