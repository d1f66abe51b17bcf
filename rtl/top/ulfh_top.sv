// Top level: reset generation, register block, ingress, egress and the four lanes.
module ulfh_top (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  // IQ FROM THE FFT
  input  logic [127:0] iq0_data,
  input  logic         iq0_valid,
  input  logic         iq0_first,
  input  logic [4:0]   iq0_stream,
  input  logic [3:0]   iq0_symbol,
  input  logic         iq0_slot,
  output logic         iq0_ready,

  input  logic [127:0] iq1_data,
  input  logic         iq1_valid,
  input  logic         iq1_first,
  input  logic [4:0]   iq1_stream,
  input  logic [3:0]   iq1_symbol,
  input  logic         iq1_slot,
  output logic         iq1_ready,

  input  logic [127:0] iq2_data,
  input  logic         iq2_valid,
  input  logic         iq2_first,
  input  logic [4:0]   iq2_stream,
  input  logic [3:0]   iq2_symbol,
  input  logic         iq2_slot,
  output logic         iq2_ready,

  input  logic [127:0] iq3_data,
  input  logic         iq3_valid,
  input  logic         iq3_first,
  input  logic [4:0]   iq3_stream,
  input  logic [3:0]   iq3_symbol,
  input  logic         iq3_slot,
  output logic         iq3_ready,

  // C-PLANE
  input  logic [63:0]  cp_tdata,
  input  logic [7:0]   cp_tkeep,
  input  logic         cp_tvalid,
  input  logic         cp_tlast,
  output logic         cp_tready,

  // U-PLANE
  output logic [255:0] up_tdata,
  output logic [31:0]  up_tkeep,
  output logic         up_tvalid,
  output logic         up_tlast,
  input  logic         up_tready,

  // DOWNLINK PASS-THROUGH
  input  logic [271:0] dl_west,
  output logic [271:0] dl_east,

  // SYMBOL TIMING
  input  logic         tim_strobe,
  input  logic [7:0]   tim_frame,
  input  logic [3:0]   tim_subframe,
  input  logic [5:0]   tim_slot,
  input  logic [3:0]   tim_symbol,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [36:0]  scan_in,         // top chains 16 to 36 are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [36:0]  scan_out
);

  // RESETS
  logic         core_rst_n;
  logic         core_rst_async_n;
  logic         reg_rst_n;
  logic         core_up_reg;
  logic [6:0]   unit_rst_n;     // registers, ingress, egress, lanes 0 to 3
  logic [3:0]   lane_rst_n;

  // TIMING AND MAP WRITES
  logic [17:0]  tm_slot_id;
  logic [17:0]  tm_prev_slot_id;
  logic [3:0]   mw_valid;
  logic [3:0]   mw_bank;
  logic [31:0]  mw_addr;
  logic [63:0]  mw_mask;
  logic [31:0]  mw_field;
  logic [3:0]   mw_clear;
  logic [7:0]   mw_open;
  logic [3:0]   mw_credit;
  logic [7:0]   mw_idle;

  // LANE PORTS
  logic [3:0]   lp_head_valid;
  logic [3:0]   lp_head_class;
  logic [3:0]   lp_head_done;
  logic [27:0]  lp_head_len;
  logic [3:0]   lp_grant;
  logic [3:0]   lp_valid;
  logic [895:0] lp_data;
  logic [19:0]  lp_bytes;
  logic [3:0]   lp_last;
  logic [35:0]  lp_start_prb;
  logic [19:0]  lp_stream;
  logic [15:0]  lp_symbol;
  logic [71:0]  lp_slot_id;
  logic [23:0]  lp_slice;
  logic [3:0]   lp_width9;

  // SLICE TABLE
  logic         slice_wr_en;
  logic [5:0]   slice_wr_index;
  logic [63:0]  slice_wr_data;
  logic         slice_rd_req;
  logic [5:0]   slice_rd_index;
  logic         slice_rd_grant;
  logic         slice_rd_valid;
  logic [63:0]  slice_rd_data;
  logic         slice_reg_req;
  logic [5:0]   slice_reg_index;
  logic         slice_reg_grant;
  logic         slice_reg_valid;
  logic [63:0]  slice_reg_data;

  // CONFIGURATION AND STATUS
  logic         cfg_enable;
  logic         cfg_width9;
  logic [6:0]   cfg_max_prb;
  logic [47:0]  cfg_mac_da;
  logic [47:0]  cfg_mac_sa;
  logic [2:0]   st_sel;
  logic [127:0] st_data;

  // EVENTS
  logic         ev_cp_msg;
  logic         ev_cp_section;
  logic         ev_drop_late;
  logic         ev_drop_full;
  logic         ev_drop_bad;
  logic         ev_drop_slice;
  logic         ev_map_timeout;
  logic         ev_up_packet;
  logic         ev_drop_stale;

  // MBIST
  logic         bist_mode;
  logic         bist_start;
  logic         ingress_bist_done;
  logic [1:0]   ingress_bist_fail;
  logic         egress_bist_done;
  logic [7:0]   egress_bist_fail;
  logic         sequence_bist_done;
  logic [1:0]   sequence_bist_fail;
  logic [3:0]   lane_bist_done;
  logic [19:0]  lane_bist_fail;

  // DOWNLINK BETWEEN LANES
  logic [271:0] dl_lane0;
  logic [271:0] dl_lane1;
  logic [271:0] dl_lane2;

  // RESET GENERATION
  ulfh_reset_gen u_reset (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .rst_core_n       (rst_core_n),
    .rst_reg_n        (rst_reg_n),
    .test_mode        (test_mode),
    .core_rst_n       (core_rst_n),
    .core_rst_async_n (core_rst_async_n),
    .reg_rst_n        (reg_rst_n),
    .core_up_reg      (core_up_reg)
  );

  // RESET DISTRIBUTION
  // The core reset reaches the flops of the strip through two register stages:
  // one copy a unit here and one a submodule inside it. The lanes take their
  // second stage here and register it once more at their pins.
  ulfh_reset_stage #(
    .COPIES(7)
  ) u_reset_stage (
    .clk_core  (clk_core),
    .test_mode (test_mode),
    .rst_in_n  (core_rst_n),
    .rst_n     (unit_rst_n)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    ulfh_reset_stage u_stage (
      .clk_core  (clk_core),
      .test_mode (test_mode),
      .rst_in_n  (unit_rst_n[3 + lane]),
      .rst_n     (lane_rst_n[lane +: 1])
    );
  end

  // REGISTER BLOCK
  ulfh_regs u_regs (
    .clk_core           (clk_core),
    .clk_reg            (clk_reg),
    .rst_n              (unit_rst_n[0]),
    .test_mode          (test_mode),
    .rst_reg_n          (reg_rst_n),
    .core_up_reg        (core_up_reg),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .slice_wr_en        (slice_wr_en),
    .slice_wr_index     (slice_wr_index),
    .slice_wr_data      (slice_wr_data),
    .slice_reg_req      (slice_reg_req),
    .slice_reg_index    (slice_reg_index),
    .slice_reg_grant    (slice_reg_grant),
    .slice_reg_valid    (slice_reg_valid),
    .slice_reg_data     (slice_reg_data),
    .cfg_enable         (cfg_enable),
    .cfg_width9         (cfg_width9),
    .cfg_max_prb        (cfg_max_prb),
    .cfg_mac_da         (cfg_mac_da),
    .cfg_mac_sa         (cfg_mac_sa),
    .ev_cp_msg          (ev_cp_msg),
    .ev_cp_section      (ev_cp_section),
    .ev_drop_late       (ev_drop_late),
    .ev_drop_full       (ev_drop_full),
    .ev_drop_bad        (ev_drop_bad),
    .ev_drop_slice      (ev_drop_slice),
    .ev_map_timeout     (ev_map_timeout),
    .ev_up_packet       (ev_up_packet),
    .ev_drop_stale      (ev_drop_stale),
    .st_sel             (st_sel),
    .st_data            (st_data),
    .bist_mode          (bist_mode),
    .bist_start         (bist_start),
    .ingress_bist_done  (ingress_bist_done),
    .ingress_bist_fail  (ingress_bist_fail),
    .egress_bist_done   (egress_bist_done),
    .egress_bist_fail   (egress_bist_fail),
    .sequence_bist_done (sequence_bist_done),
    .sequence_bist_fail (sequence_bist_fail),
    .lane_bist_done     (lane_bist_done),
    .lane_bist_fail     (lane_bist_fail)
  );

  // INGRESS
  ulfh_ingress u_ingress (
    .clk_core        (clk_core),
    .clk_reg         (clk_reg),
    .rst_n           (unit_rst_n[1]),
    .rst_async_n     (core_rst_async_n),
    .rst_reg_n       (reg_rst_n),
    .test_mode       (test_mode),
    .cp_tdata        (cp_tdata),
    .cp_tkeep        (cp_tkeep),
    .cp_tvalid       (cp_tvalid),
    .cp_tlast        (cp_tlast),
    .cp_tready       (cp_tready),
    .tim_strobe      (tim_strobe),
    .tim_frame       (tim_frame),
    .tim_subframe    (tim_subframe),
    .tim_slot        (tim_slot),
    .tim_symbol      (tim_symbol),
    .tm_slot_id      (tm_slot_id),
    .tm_prev_slot_id (tm_prev_slot_id),
    .mw_valid        (mw_valid),
    .mw_bank         (mw_bank),
    .mw_addr         (mw_addr),
    .mw_mask         (mw_mask),
    .mw_field        (mw_field),
    .mw_clear        (mw_clear),
    .mw_open         (mw_open),
    .mw_credit       (mw_credit),
    .mw_idle         (mw_idle),
    .slice_wr_en     (slice_wr_en),
    .slice_wr_index  (slice_wr_index),
    .slice_wr_data   (slice_wr_data),
    .slice_rd_req    (slice_rd_req),
    .slice_rd_index  (slice_rd_index),
    .slice_rd_grant  (slice_rd_grant),
    .slice_rd_valid  (slice_rd_valid),
    .slice_rd_data   (slice_rd_data),
    .slice_reg_req   (slice_reg_req),
    .slice_reg_index (slice_reg_index),
    .slice_reg_grant (slice_reg_grant),
    .slice_reg_valid (slice_reg_valid),
    .slice_reg_data  (slice_reg_data),
    .cfg_enable      (cfg_enable),
    .ev_cp_msg       (ev_cp_msg),
    .ev_cp_section   (ev_cp_section),
    .ev_drop_late    (ev_drop_late),
    .ev_drop_full    (ev_drop_full),
    .ev_drop_bad     (ev_drop_bad),
    .ev_drop_slice   (ev_drop_slice),
    .ev_map_timeout  (ev_map_timeout),
    .bist_mode       (bist_mode),
    .bist_start      (bist_start),
    .bist_done       (ingress_bist_done),
    .bist_fail       (ingress_bist_fail)
  );

  // EGRESS
  ulfh_egress u_egress (
    .clk_core           (clk_core),
    .rst_n              (unit_rst_n[2]),
    .rst_async_n        (core_rst_async_n),
    .test_mode          (test_mode),
    .lp_head_valid      (lp_head_valid),
    .lp_head_class      (lp_head_class),
    .lp_head_done       (lp_head_done),
    .lp_head_len        (lp_head_len),
    .lp_grant           (lp_grant),
    .lp_valid           (lp_valid),
    .lp_data            (lp_data),
    .lp_bytes           (lp_bytes),
    .lp_last            (lp_last),
    .lp_start_prb       (lp_start_prb),
    .lp_stream          (lp_stream),
    .lp_symbol          (lp_symbol),
    .lp_slot_id         (lp_slot_id),
    .lp_slice           (lp_slice),
    .lp_width9          (lp_width9),
    .tm_slot_id         (tm_slot_id),
    .slice_rd_req       (slice_rd_req),
    .slice_rd_index     (slice_rd_index),
    .slice_rd_grant     (slice_rd_grant),
    .slice_rd_valid     (slice_rd_valid),
    .slice_rd_data      (slice_rd_data),
    .cfg_mac_da         (cfg_mac_da),
    .cfg_mac_sa         (cfg_mac_sa),
    .up_tdata           (up_tdata),
    .up_tkeep           (up_tkeep),
    .up_tvalid          (up_tvalid),
    .up_tlast           (up_tlast),
    .up_tready          (up_tready),
    .ev_up_packet       (ev_up_packet),
    .ev_drop_stale      (ev_drop_stale),
    .bist_mode          (bist_mode),
    .bist_start         (bist_start),
    .bist_done          (egress_bist_done),
    .bist_fail          (egress_bist_fail),
    .sequence_bist_done (sequence_bist_done),
    .sequence_bist_fail (sequence_bist_fail)
  );

  // LANES
  // The downlink bus runs lane to lane with no register here, so it takes
  // exactly the four lane stages. Lane scan outputs stay open until the
  // chains are stitched in the layout.
  /* verilator lint_off PINCONNECTEMPTY */
  ulfh_lane u_lane0 (
    .clk_core        (clk_core),
    .rst_n           (lane_rst_n[0]),
    .rst_async_n     (core_rst_async_n),
    .iq_data         (iq0_data),
    .iq_valid        (iq0_valid),
    .iq_first        (iq0_first),
    .iq_stream       (iq0_stream),
    .iq_symbol       (iq0_symbol),
    .iq_slot         (iq0_slot),
    .iq_ready        (iq0_ready),
    .dl_in           (dl_west),
    .dl_out          (dl_lane0),
    .tm_slot_id      (tm_slot_id),
    .tm_prev_slot_id (tm_prev_slot_id),
    .mw_valid        (mw_valid[0]),
    .mw_bank         (mw_bank[0]),
    .mw_addr         (mw_addr[7:0]),
    .mw_mask         (mw_mask[15:0]),
    .mw_field        (mw_field[7:0]),
    .mw_clear        (mw_clear[0]),
    .mw_credit       (mw_credit[0]),
    .mw_open         (mw_open[1:0]),
    .mw_idle         (mw_idle[1:0]),
    .lp_head_valid   (lp_head_valid[0]),
    .lp_head_class   (lp_head_class[0]),
    .lp_head_done    (lp_head_done[0]),
    .lp_head_len     (lp_head_len[6:0]),
    .lp_grant        (lp_grant[0]),
    .lp_valid        (lp_valid[0]),
    .lp_data         (lp_data[223:0]),
    .lp_bytes        (lp_bytes[4:0]),
    .lp_last         (lp_last[0]),
    .lp_start_prb    (lp_start_prb[8:0]),
    .lp_stream       (lp_stream[4:0]),
    .lp_symbol       (lp_symbol[3:0]),
    .lp_slot_id      (lp_slot_id[17:0]),
    .lp_slice        (lp_slice[5:0]),
    .lp_width9       (lp_width9[0]),
    .cfg_enable      (cfg_enable),
    .cfg_width9      (cfg_width9),
    .cfg_max_prb     (cfg_max_prb),
    .st_sel          (st_sel),
    .st_data         (st_data[31:0]),
    .bist_mode       (bist_mode),
    .bist_start      (bist_start),
    .bist_done       (lane_bist_done[0]),
    .bist_fail       (lane_bist_fail[4:0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        ()
  );

  ulfh_lane u_lane1 (
    .clk_core        (clk_core),
    .rst_n           (lane_rst_n[1]),
    .rst_async_n     (core_rst_async_n),
    .iq_data         (iq1_data),
    .iq_valid        (iq1_valid),
    .iq_first        (iq1_first),
    .iq_stream       (iq1_stream),
    .iq_symbol       (iq1_symbol),
    .iq_slot         (iq1_slot),
    .iq_ready        (iq1_ready),
    .dl_in           (dl_lane0),
    .dl_out          (dl_lane1),
    .tm_slot_id      (tm_slot_id),
    .tm_prev_slot_id (tm_prev_slot_id),
    .mw_valid        (mw_valid[1]),
    .mw_bank         (mw_bank[1]),
    .mw_addr         (mw_addr[15:8]),
    .mw_mask         (mw_mask[31:16]),
    .mw_field        (mw_field[15:8]),
    .mw_clear        (mw_clear[1]),
    .mw_credit       (mw_credit[1]),
    .mw_open         (mw_open[3:2]),
    .mw_idle         (mw_idle[3:2]),
    .lp_head_valid   (lp_head_valid[1]),
    .lp_head_class   (lp_head_class[1]),
    .lp_head_done    (lp_head_done[1]),
    .lp_head_len     (lp_head_len[13:7]),
    .lp_grant        (lp_grant[1]),
    .lp_valid        (lp_valid[1]),
    .lp_data         (lp_data[447:224]),
    .lp_bytes        (lp_bytes[9:5]),
    .lp_last         (lp_last[1]),
    .lp_start_prb    (lp_start_prb[17:9]),
    .lp_stream       (lp_stream[9:5]),
    .lp_symbol       (lp_symbol[7:4]),
    .lp_slot_id      (lp_slot_id[35:18]),
    .lp_slice        (lp_slice[11:6]),
    .lp_width9       (lp_width9[1]),
    .cfg_enable      (cfg_enable),
    .cfg_width9      (cfg_width9),
    .cfg_max_prb     (cfg_max_prb),
    .st_sel          (st_sel),
    .st_data         (st_data[63:32]),
    .bist_mode       (bist_mode),
    .bist_start      (bist_start),
    .bist_done       (lane_bist_done[1]),
    .bist_fail       (lane_bist_fail[9:5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        ()
  );

  ulfh_lane u_lane2 (
    .clk_core        (clk_core),
    .rst_n           (lane_rst_n[2]),
    .rst_async_n     (core_rst_async_n),
    .iq_data         (iq2_data),
    .iq_valid        (iq2_valid),
    .iq_first        (iq2_first),
    .iq_stream       (iq2_stream),
    .iq_symbol       (iq2_symbol),
    .iq_slot         (iq2_slot),
    .iq_ready        (iq2_ready),
    .dl_in           (dl_lane1),
    .dl_out          (dl_lane2),
    .tm_slot_id      (tm_slot_id),
    .tm_prev_slot_id (tm_prev_slot_id),
    .mw_valid        (mw_valid[2]),
    .mw_bank         (mw_bank[2]),
    .mw_addr         (mw_addr[23:16]),
    .mw_mask         (mw_mask[47:32]),
    .mw_field        (mw_field[23:16]),
    .mw_clear        (mw_clear[2]),
    .mw_credit       (mw_credit[2]),
    .mw_open         (mw_open[5:4]),
    .mw_idle         (mw_idle[5:4]),
    .lp_head_valid   (lp_head_valid[2]),
    .lp_head_class   (lp_head_class[2]),
    .lp_head_done    (lp_head_done[2]),
    .lp_head_len     (lp_head_len[20:14]),
    .lp_grant        (lp_grant[2]),
    .lp_valid        (lp_valid[2]),
    .lp_data         (lp_data[671:448]),
    .lp_bytes        (lp_bytes[14:10]),
    .lp_last         (lp_last[2]),
    .lp_start_prb    (lp_start_prb[26:18]),
    .lp_stream       (lp_stream[14:10]),
    .lp_symbol       (lp_symbol[11:8]),
    .lp_slot_id      (lp_slot_id[53:36]),
    .lp_slice        (lp_slice[17:12]),
    .lp_width9       (lp_width9[2]),
    .cfg_enable      (cfg_enable),
    .cfg_width9      (cfg_width9),
    .cfg_max_prb     (cfg_max_prb),
    .st_sel          (st_sel),
    .st_data         (st_data[95:64]),
    .bist_mode       (bist_mode),
    .bist_start      (bist_start),
    .bist_done       (lane_bist_done[2]),
    .bist_fail       (lane_bist_fail[14:10]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        ()
  );

  ulfh_lane u_lane3 (
    .clk_core        (clk_core),
    .rst_n           (lane_rst_n[3]),
    .rst_async_n     (core_rst_async_n),
    .iq_data         (iq3_data),
    .iq_valid        (iq3_valid),
    .iq_first        (iq3_first),
    .iq_stream       (iq3_stream),
    .iq_symbol       (iq3_symbol),
    .iq_slot         (iq3_slot),
    .iq_ready        (iq3_ready),
    .dl_in           (dl_lane2),
    .dl_out          (dl_east),
    .tm_slot_id      (tm_slot_id),
    .tm_prev_slot_id (tm_prev_slot_id),
    .mw_valid        (mw_valid[3]),
    .mw_bank         (mw_bank[3]),
    .mw_addr         (mw_addr[31:24]),
    .mw_mask         (mw_mask[63:48]),
    .mw_field        (mw_field[31:24]),
    .mw_clear        (mw_clear[3]),
    .mw_credit       (mw_credit[3]),
    .mw_open         (mw_open[7:6]),
    .mw_idle         (mw_idle[7:6]),
    .lp_head_valid   (lp_head_valid[3]),
    .lp_head_class   (lp_head_class[3]),
    .lp_head_done    (lp_head_done[3]),
    .lp_head_len     (lp_head_len[27:21]),
    .lp_grant        (lp_grant[3]),
    .lp_valid        (lp_valid[3]),
    .lp_data         (lp_data[895:672]),
    .lp_bytes        (lp_bytes[19:15]),
    .lp_last         (lp_last[3]),
    .lp_start_prb    (lp_start_prb[35:27]),
    .lp_stream       (lp_stream[19:15]),
    .lp_symbol       (lp_symbol[15:12]),
    .lp_slot_id      (lp_slot_id[71:54]),
    .lp_slice        (lp_slice[23:18]),
    .lp_width9       (lp_width9[3]),
    .cfg_enable      (cfg_enable),
    .cfg_width9      (cfg_width9),
    .cfg_max_prb     (cfg_max_prb),
    .st_sel          (st_sel),
    .st_data         (st_data[127:96]),
    .bist_mode       (bist_mode),
    .bist_start      (bist_start),
    .bist_done       (lane_bist_done[3]),
    .bist_fail       (lane_bist_fail[19:15]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // SCAN
  assign scan_out = 37'd0;

endmodule
