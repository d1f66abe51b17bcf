// Packs headers and PRBs into 32-byte beats at a running byte offset.
module ulfh_aligner (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         advance,

  // CHUNK IN THE FIRST STAGE
  input  logic         chunk_valid,
  input  logic         chunk_prb,
  input  logic         chunk_header,
  input  logic         chunk_last,    // last PRB of the packet
  input  logic [5:0]   chunk_fill,    // bytes in the window before the chunk
  input  logic [4:0]   chunk_bytes,
  input  logic [223:0] chunk_word,    // from the class queue, valid with a PRB chunk
  input  logic [287:0] header,        // valid with a header chunk

  // BEAT
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [5:0]   beat_bytes,    // 1 to 32
  output logic         beat_last
);

  // The window holds up to 64 bytes, so a packet's tail leaves in the cycle that
  // takes the next header and every chunk gives at most one beat.

  function automatic logic [255:0] rotate_bytes(input logic [255:0] word, input logic [4:0] amount);
    return (word << (8 * amount)) | (word >> (256 - 8 * amount));
  endfunction

  // STAGE ONE CONTROL
  // The flush chunk has no data and sends the tail of the last packet.
  logic [6:0]  fill_end;
  logic        shift;
  logic        emit;
  logic        last;
  logic [5:0]  keep_count;
  logic [31:0] low_mask;
  logic [31:0] high_mask;

  assign fill_end = {1'b0, chunk_fill} + {2'd0, chunk_bytes};
  assign shift = chunk_prb && fill_end >= 7'd32;

  always_comb begin
    if (chunk_prb) begin
      emit = shift || chunk_last;
      last = chunk_last && fill_end <= 7'd32;
      keep_count = shift ? 6'd32 : fill_end[5:0];
    end else if (chunk_header) begin
      emit = 1'b1;
      last = chunk_fill != 6'd0;
      keep_count = (chunk_fill != 6'd0) ? chunk_fill : 6'd32;
    end else begin
      emit = 1'b1;
      last = 1'b1;
      keep_count = chunk_fill;
    end
  end

  /* verilator lint_off CMPCONST */
  for (genvar position = 0; position < 32; position++) begin : g_mask
    assign low_mask[position] = chunk_prb && 7'(position) >= {1'b0, chunk_fill} && 7'(position) < fill_end;
    assign high_mask[position] = chunk_prb && 7'(position + 32) >= {1'b0, chunk_fill} && 7'(position + 32) < fill_end;
  end
  /* verilator lint_on CMPCONST */

  // STAGE ONE
  // Rotate by whole 8-byte steps straight from the register file output.
  logic         stage_valid;
  logic         stage_prb;
  logic         stage_header;
  logic         stage_tail;
  logic         stage_shift;
  logic         stage_emit;
  logic         stage_last;
  logic [5:0]   stage_bytes;
  logic [2:0]   stage_rotate;
  logic [31:0]  stage_low_mask;
  logic [31:0]  stage_high_mask;
  logic [255:0] stage_data;
  logic [31:0]  stage_extra;      // header bytes 32 to 35
  logic         stage_clk;

  ulfh_clock_gate u_stage_gate (
    .clk         (clk_core),
    .enable      (advance && chunk_valid),
    .test_enable (test_mode),
    .gclk        (stage_clk)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else if (advance)
      stage_valid <= chunk_valid;
  end

  always_ff @(posedge stage_clk) begin
    stage_prb       <= chunk_prb;
    stage_header    <= chunk_header;
    stage_tail      <= chunk_fill != 6'd0;
    stage_shift     <= shift;
    stage_emit      <= emit;
    stage_last      <= last;
    stage_bytes     <= keep_count;
    stage_rotate    <= chunk_fill[2:0];
    stage_low_mask  <= low_mask;
    stage_high_mask <= high_mask;
    stage_extra     <= header[287:256];
    if (chunk_header)
      stage_data <= header[255:0];
    else
      stage_data <= rotate_bytes({32'd0, chunk_word}, {chunk_fill[4:3], 3'd0});
  end

  // STAGE TWO
  // Finish the rotate by 0 to 7 bytes and merge into the window.
  logic [255:0] window_low;
  logic [255:0] window_high;
  logic [255:0] rotated;
  logic [255:0] merged_low;
  logic [255:0] merged_high;
  logic         window_clk;

  assign rotated = rotate_bytes(stage_data, {2'd0, stage_rotate});

  for (genvar position = 0; position < 32; position++) begin : g_merge
    assign merged_low[8*position +: 8] = stage_low_mask[position] ? rotated[8*position +: 8] : window_low[8*position +: 8];
    assign merged_high[8*position +: 8] = stage_high_mask[position] ? rotated[8*position +: 8] : window_high[8*position +: 8];
  end

  ulfh_clock_gate u_window_gate (
    .clk         (clk_core),
    .enable      (advance && stage_valid && (stage_prb || stage_header)),
    .test_enable (test_mode),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (stage_prb) begin
      window_low  <= stage_shift ? merged_high : merged_low;
      window_high <= merged_high;
    end else if (stage_tail) begin
      window_low  <= stage_data;
      window_high <= {224'd0, stage_extra};
    end else begin
      window_low  <= {224'd0, stage_extra};
      window_high <= {224'd0, stage_extra};
    end
  end

  // BEAT
  always_comb begin
    if (stage_prb)
      beat_data = merged_low;
    else if (stage_header && !stage_tail)
      beat_data = stage_data;
    else
      beat_data = window_low;
  end

  assign beat_valid = stage_valid && stage_emit;
  assign beat_bytes = stage_bytes;
  assign beat_last = stage_last;

endmodule
