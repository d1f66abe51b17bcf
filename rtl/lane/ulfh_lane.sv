// Lane partition that turns the IQ of 32 streams into compressed, slice-tagged sections.
module ulfh_lane #(
  parameter int COLUMNS = ulfh_pkg::COLUMNS
) (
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // RESET
  logic         reset_pin_n;
  logic         lane_reset_n;
  logic         input_reset_n;
  logic         map_reset_n;
  logic         compress_reset_n;
  logic         pack_reset_n;
  logic         port_reset_n;
  logic [7:0]   side_reset_n;
  logic         status_reset_n;
  logic [4:0]   counter_reset_n;

  // PIN REGISTERS
  logic [17:0]  slot_id;
  logic [17:0]  prev_slot_id;
  logic [1:0]   bank_open;
  logic         enable;
  logic         width9;
  logic [6:0]   max_prb;
  logic         test_run;
  logic         test_start;
  logic         ready;

  // LOOKUP
  logic         lookup_request;
  logic         lookup_bank;
  logic [7:0]   lookup_address;
  logic [3:0]   lookup_index;
  logic         lookup_first;
  logic [7:0]   prb_field;
  logic         prb_change;

  // COMPRESSOR INPUT
  logic [127:0] beat_data;
  logic         beat_keep;
  logic [1:0]   beat_index;
  logic         beat_width9;
  logic         transfer;
  logic         transfer_first;
  logic         transfer_last;
  logic [8:0]   transfer_prb;
  logic [5:0]   transfer_slice;
  logic         transfer_high;
  logic [3:0]   transfer_symbol;
  logic [4:0]   transfer_stream;
  logic [17:0]  transfer_slot_id;
  logic         stop;

  // PACKER INPUT
  logic         pack_valid;
  logic         stage_write;
  logic [255:0] pack_word;
  logic         pack_first;
  logic         pack_last;
  logic [8:0]   pack_prb;
  logic [5:0]   pack_slice;
  logic         pack_high;
  logic         pack_width9;
  logic [3:0]   pack_symbol;
  logic         pack_stop;

  // STAGING AND DESCRIPTORS
  logic         stage_read;
  logic [7:0]   stage_address;
  logic [255:0] stage_data;
  logic         descriptor_read;
  logic [5:0]   descriptor_address;
  logic [27:0]  descriptor_data;
  logic         close_valid;
  logic [6:0]   close_length;
  logic         staging_free;
  logic         section_free;

  // EVENTS AND TEST
  logic         dropped_beat;
  logic         discarded_prb;
  logic         stalled;
  logic [4:0]   test_done;
  logic [4:0]   test_fail;

  // PASS-THROUGH
  // One stage without reset or enable, so the downlink bus takes exactly one
  // cycle per lane whatever the core reset does.
  always_ff @(posedge clk_core) begin
    dl_out <= dl_in;
  end

  // RESET
  // The reset is registered at its pin like every other lane input, then
  // copied once per unit so that no one flop drives the whole lane.
  always_ff @(posedge clk_core) begin
    reset_pin_n <= rst_n;
    lane_reset_n <= reset_pin_n;
    input_reset_n <= reset_pin_n;
    map_reset_n <= reset_pin_n;
    compress_reset_n <= reset_pin_n;
    pack_reset_n <= reset_pin_n;
    port_reset_n <= reset_pin_n;
    side_reset_n <= {8{reset_pin_n}};
    status_reset_n <= reset_pin_n;
    counter_reset_n <= {5{reset_pin_n}};
  end

  // PIN REGISTERS
  always_ff @(posedge clk_core) begin
    if (!lane_reset_n) begin
      slot_id <= '0;
      prev_slot_id <= '0;
      bank_open <= '0;
      enable <= 1'b0;
      width9 <= 1'b0;
      max_prb <= 7'd1;
      test_run <= 1'b0;
      test_start <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      slot_id <= tm_slot_id;
      prev_slot_id <= tm_prev_slot_id;
      bank_open <= mw_open;
      enable <= cfg_enable;
      width9 <= cfg_width9;
      max_prb <= cfg_max_prb;
      test_run <= bist_mode;
      test_start <= bist_start;
      bist_done <= &test_done;
      bist_fail <= test_fail;
    end
  end

  // IQ READY
  // The asynchronously asserted reset forces ready low in the cycle the
  // reset starts, before the synchronized reset reaches the flop.
  assign iq_ready = ready && rst_async_n;

  // IQ INPUT
  ulfh_lane_input #(
    .COLUMNS (COLUMNS)
  ) u_input (
    .clk              (clk_core),
    .rst_n            (input_reset_n),
    .test_mode        (test_mode),
    .iq_data          (iq_data),
    .iq_valid         (iq_valid),
    .iq_first         (iq_first),
    .iq_stream        (iq_stream),
    .iq_symbol        (iq_symbol),
    .iq_slot          (iq_slot),
    .ready            (ready),
    .halt             (test_run),
    .slot_id          (slot_id),
    .prev_slot_id     (prev_slot_id),
    .bank_open        (bank_open),
    .enable           (enable),
    .width9           (width9),
    .max_prb          (max_prb),
    .lookup_request   (lookup_request),
    .lookup_bank      (lookup_bank),
    .lookup_address   (lookup_address),
    .lookup_index     (lookup_index),
    .lookup_first     (lookup_first),
    .prb_field        (prb_field),
    .prb_change       (prb_change),
    .beat_data        (beat_data),
    .beat_keep        (beat_keep),
    .beat_index       (beat_index),
    .beat_width9      (beat_width9),
    .transfer         (transfer),
    .transfer_first   (transfer_first),
    .transfer_last    (transfer_last),
    .transfer_prb     (transfer_prb),
    .transfer_slice   (transfer_slice),
    .transfer_high    (transfer_high),
    .transfer_symbol  (transfer_symbol),
    .transfer_stream  (transfer_stream),
    .transfer_slot_id (transfer_slot_id),
    .stop             (stop),
    .staging_free     (staging_free),
    .section_free     (section_free),
    .bank_idle        (mw_idle),
    .dropped_beat     (dropped_beat),
    .discarded_prb    (discarded_prb),
    .stalled          (stalled)
  );

  // MAP
  ulfh_lane_map u_map (
    .clk            (clk_core),
    .rst_n          (map_reset_n),
    .mw_valid       (mw_valid),
    .mw_bank        (mw_bank),
    .mw_addr        (mw_addr),
    .mw_mask        (mw_mask),
    .mw_field       (mw_field),
    .mw_clear       (mw_clear),
    .mw_credit      (mw_credit),
    .lookup_request (lookup_request),
    .lookup_bank    (lookup_bank),
    .lookup_address (lookup_address),
    .lookup_index   (lookup_index),
    .lookup_first   (lookup_first),
    .prb_field      (prb_field),
    .prb_change     (prb_change),
    .bist_mode      (test_run),
    .bist_start     (test_start),
    .bist_done      (test_done[1:0]),
    .bist_fail      (test_fail[1:0])
  );

  // COMPRESSOR
  ulfh_lane_compress #(
    .COLUMNS (COLUMNS)
  ) u_compress (
    .clk             (clk_core),
    .rst_n           (compress_reset_n),
    .test_mode       (test_mode),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .beat_index      (beat_index),
    .beat_width9     (beat_width9),
    .transfer        (transfer),
    .transfer_first  (transfer_first),
    .transfer_last   (transfer_last),
    .transfer_prb    (transfer_prb),
    .transfer_slice  (transfer_slice),
    .transfer_high   (transfer_high),
    .transfer_symbol (transfer_symbol),
    .stop            (stop),
    .pack_valid      (pack_valid),
    .stage_write     (stage_write),
    .pack_word       (pack_word),
    .pack_first      (pack_first),
    .pack_last       (pack_last),
    .pack_prb        (pack_prb),
    .pack_slice      (pack_slice),
    .pack_high       (pack_high),
    .pack_width9     (pack_width9),
    .pack_symbol     (pack_symbol),
    .pack_stop       (pack_stop)
  );

  // PACKER
  ulfh_lane_pack u_pack (
    .clk                (clk_core),
    .rst_n              (pack_reset_n),
    .pack_valid         (pack_valid),
    .pack_word          (pack_word),
    .pack_first         (pack_first),
    .pack_last          (pack_last),
    .pack_prb           (pack_prb),
    .pack_slice         (pack_slice),
    .pack_high          (pack_high),
    .pack_width9        (pack_width9),
    .pack_symbol        (pack_symbol),
    .pack_stop          (pack_stop),
    .stage_read         (stage_read),
    .stage_address      (stage_address),
    .stage_data         (stage_data),
    .descriptor_read    (descriptor_read),
    .descriptor_address (descriptor_address),
    .descriptor_data    (descriptor_data),
    .close_valid        (close_valid),
    .close_length       (close_length),
    .bist_mode          (test_run),
    .bist_start         (test_start),
    .bist_done          (test_done[4:2]),
    .bist_fail          (test_fail[4:2])
  );

  // LANE PORT
  ulfh_lane_port u_port (
    .clk                (clk_core),
    .rst_n              (port_reset_n),
    .side_rst_n         (side_reset_n),
    .test_mode          (test_mode),
    .lp_grant           (lp_grant),
    .lp_head_valid      (lp_head_valid),
    .lp_head_class      (lp_head_class),
    .lp_head_done       (lp_head_done),
    .lp_head_len        (lp_head_len),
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
    .alloc              (transfer && transfer_first),
    .alloc_prb          (transfer_prb),
    .alloc_slice        (transfer_slice),
    .alloc_high         (transfer_high),
    .alloc_width9       (beat_width9),
    .alloc_symbol       (transfer_symbol),
    .alloc_stream       (transfer_stream),
    .alloc_slot_id      (transfer_slot_id),
    .close_valid        (close_valid),
    .close_length       (close_length),
    .stage_busy         (stage_write),
    .stage_read         (stage_read),
    .stage_address      (stage_address),
    .stage_data         (stage_data),
    .descriptor_read    (descriptor_read),
    .descriptor_address (descriptor_address),
    .descriptor_data    (descriptor_data),
    .staging_free       (staging_free),
    .section_free       (section_free)
  );

  // STATUS
  ulfh_lane_status u_status (
    .clk            (clk_core),
    .rst_n          (status_reset_n),
    .counter_rst_n  (counter_reset_n),
    .st_sel         (st_sel),
    .st_data        (st_data),
    .staged_prb     (pack_valid),
    .dropped_beat   (dropped_beat),
    .discarded_prb  (discarded_prb),
    .closed_section (close_valid),
    .stalled        (stalled)
  );

  // SCAN
  // The chains are stitched in the layout, so the outputs are tied off here.
  assign scan_out = '0;

endmodule
