// Block floating point compressor of one PRB at a time, COLUMNS REs a cycle.
module ulfh_lane_compress #(
  parameter int COLUMNS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [127:0] beat_data,
  input  logic         beat_keep,
  input  logic [1:0]   beat_index,
  input  logic         beat_width9,
  input  logic         transfer,
  input  logic         transfer_first,
  input  logic         transfer_last,
  input  logic [8:0]   transfer_prb,
  input  logic [5:0]   transfer_slice,
  input  logic         transfer_high,
  input  logic [3:0]   transfer_symbol,
  input  logic         stop,
  output logic         pack_valid,
  output logic         stage_write,      // copy of pack_valid for the lane port
  output logic [255:0] pack_word,
  output logic         pack_first,
  output logic         pack_last,
  output logic [8:0]   pack_prb,
  output logic [5:0]   pack_slice,
  output logic         pack_high,
  output logic         pack_width9,
  output logic [3:0]   pack_symbol,
  output logic         pack_stop
);

  localparam int GROUPS = (12 + COLUMNS - 1) / COLUMNS;
  localparam int SLOTS = GROUPS * COLUMNS;
  localparam int SLOT_BITS = SLOTS * 32;
  localparam int TAG_BITS = 22;

  // COLLECT
  logic         beat0_clk;
  logic         beat1_clk;
  logic [127:0] beat0;
  logic [127:0] beat1;
  logic [14:0]  beat_or;
  logic [14:0]  running_or;
  logic [14:0]  prb_or;
  logic [3:0]   magnitude_length;
  logic [3:0]   exponent;

  // SHIFT STAGE
  logic                          shift_clk;
  logic [SLOT_BITS-1:0]          shift_data;
  logic                          shift_busy;
  logic [1:0]                    shift_group;
  logic                          shift_final;
  logic [COLUMNS-1:0][1:0][3:0]  shift_exponent;   // one copy per sample
  logic                          shift_width9;
  logic [TAG_BITS-1:0]           shift_tag;
  logic [COLUMNS-1:0][1:0][8:0]  mantissa;         // [column][0 I, 1 Q]

  // MANTISSA REGISTER
  logic                          held_busy;
  logic [COLUMNS-1:0][1:0][8:0]  held;
  logic [3:0]                    held_width9;      // one copy per quarter of the string
  logic [3:0][GROUPS-1:0]        load9;            // [quarter][group]
  logic [3:0][GROUPS-1:0]        load8;

  // PACK REGISTER
  logic                pack_clk;
  logic [215:0]        pack_bits;                  // mantissa string, first bit on the wire at 0
  logic [215:0]        pack_next;
  logic [215:0]        pack_load;
  logic [215:0]        pack_final;                 // bits of the last group
  logic [3:0]          pack_exponent;
  logic [TAG_BITS-1:0] pack_tag;
  logic [GROUPS:0]     stop_line;

  // MAGNITUDE
  // The OR of the magnitudes has the same leading one as their maximum, and
  // the exponent needs nothing else, so the running maximum is kept as an OR.
  always_comb begin
    beat_or = '0;
    for (int k = 0; k < 8; k++) begin
      beat_or = beat_or | (beat_data[16*k +: 15] ^ {15{beat_data[16*k + 15]}});
    end
  end

  assign prb_or = running_or | beat_or;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_or <= '0;
    end else if (beat_keep && beat_index == 2'd0) begin
      running_or <= beat_or;
    end else if (beat_keep && beat_index == 2'd1) begin
      running_or <= running_or | beat_or;
    end
  end

  // EXPONENT
  always_comb begin
    magnitude_length = '0;
    for (int k = 0; k < 15; k++) begin
      if (prb_or[k]) begin
        magnitude_length = 4'(k + 1);
      end
    end
  end

  always_comb begin
    if (beat_width9) begin
      exponent = (magnitude_length > 4'd8) ? magnitude_length - 4'd8 : 4'd0;
    end else begin
      exponent = (magnitude_length > 4'd7) ? magnitude_length - 4'd7 : 4'd0;
    end
  end

  // BEAT BUFFERS
  ulfh_clock_gate u_gate_beat0 (
    .clk         (clk),
    .enable      ((beat_keep && beat_index == 2'd0) || !rst_n),
    .test_enable (test_mode),
    .gclk        (beat0_clk)
  );

  ulfh_clock_gate u_gate_beat1 (
    .clk         (clk),
    .enable      ((beat_keep && beat_index == 2'd1) || !rst_n),
    .test_enable (test_mode),
    .gclk        (beat1_clk)
  );

  always_ff @(posedge beat0_clk) begin
    if (!rst_n) begin
      beat0 <= '0;
    end else begin
      beat0 <= beat_data;
    end
  end

  always_ff @(posedge beat1_clk) begin
    if (!rst_n) begin
      beat1 <= '0;
    end else begin
      beat1 <= beat_data;
    end
  end

  // SHIFT STAGE
  // The buffer moves down by one group a cycle, so the columns always read
  // its lowest REs and need no group select.
  assign shift_final = shift_busy && shift_group == 2'(GROUPS - 1);

  ulfh_clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (transfer || shift_busy || !rst_n),
    .test_enable (test_mode),
    .gclk        (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (!rst_n) begin
      shift_data <= '0;
    end else if (transfer) begin
      shift_data <= SLOT_BITS'({beat_data, beat1, beat0});
    end else begin
      shift_data <= shift_data >> (COLUMNS * 32);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_busy <= 1'b0;
      shift_group <= '0;
      shift_exponent <= '0;
      shift_width9 <= 1'b0;
      shift_tag <= '0;
    end else if (transfer) begin
      shift_busy <= 1'b1;
      shift_group <= '0;
      shift_exponent <= {(2 * COLUMNS){exponent}};
      shift_width9 <= beat_width9;
      shift_tag <= {transfer_first, transfer_last, transfer_prb, transfer_slice, transfer_high, transfer_symbol};
    end else if (shift_busy) begin
      shift_group <= shift_group + 2'd1;
      shift_busy <= !shift_final;
    end
  end

  // COLUMNS
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    ulfh_lane_mantissa u_in_phase (
      .sample   (shift_data[32*c + 16 +: 16]),
      .exponent (shift_exponent[c][0]),
      .width9   (shift_width9),
      .mantissa (mantissa[c][0])
    );

    ulfh_lane_mantissa u_quadrature (
      .sample   (shift_data[32*c +: 16]),
      .exponent (shift_exponent[c][1]),
      .width9   (shift_width9),
      .mantissa (mantissa[c][1])
    );
  end

  // MANTISSA REGISTER
  // The group and width decode is registered beside the mantissas, in four
  // copies, so each string bit loads from a flop or two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_busy <= 1'b0;
      held_width9 <= '0;
      load9 <= '0;
      load8 <= '0;
      held <= '0;
    end else begin
      held_busy <= shift_busy;
      held_width9 <= {4{shift_width9}};
      for (int q = 0; q < 4; q++) begin
        for (int g = 0; g < GROUPS; g++) begin
          load9[q][g] <= shift_busy && shift_width9 && shift_group == 2'(g);
          load8[q][g] <= shift_busy && !shift_width9 && shift_group == 2'(g);
        end
      end
      if (shift_busy) begin
        held <= mantissa;
      end
    end
  end

  // PACKING
  // Every string bit belongs to one mantissa at each width, so it is written
  // only in the cycle its group passes the mantissa register and needs just
  // a width select. The last group is still in that register when the word
  // is written, so the staging word takes its bits from there.
  for (genvar k = 0; k < 216; k++) begin : g_bit
    localparam int M9 = k / 9;
    localparam int B9 = 8 - k % 9;
    localparam int G9 = (M9 / 2) / COLUMNS;
    localparam int C9 = (M9 / 2) % COLUMNS;
    localparam int M8 = (k < 192) ? k / 8 : 0;
    localparam int B8 = 7 - k % 8;
    localparam int G8 = (M8 / 2) / COLUMNS;
    localparam int C8 = (M8 / 2) % COLUMNS;

    localparam int Q = k / 54;

    if (k < 192) begin : g_both
      assign pack_load[k] = load9[Q][G9] || load8[Q][G8];
      assign pack_next[k] = held_width9[Q] ? held[C9][M9 % 2][B9] : held[C8][M8 % 2][B8];
      assign pack_final[k] = held_width9[Q] ? G9 == GROUPS - 1 : G8 == GROUPS - 1;
    end else begin : g_wide
      // Bytes 25 to 27 are cleared in 8-bit PRBs.
      assign pack_load[k] = load9[Q][G9] || load8[Q][0];
      assign pack_next[k] = held_width9[Q] && held[C9][M9 % 2][B9];
      assign pack_final[k] = held_width9[Q] && G9 == GROUPS - 1;
    end
  end

  ulfh_clock_gate u_gate_pack (
    .clk         (clk),
    .enable      (held_busy || !rst_n),
    .test_enable (test_mode),
    .gclk        (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    if (!rst_n) begin
      pack_bits <= '0;
    end else begin
      pack_bits <= (pack_bits & ~pack_load) | (pack_next & pack_load);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
      stage_write <= 1'b0;
      pack_exponent <= '0;
      pack_width9 <= 1'b0;
      pack_tag <= '0;
      stop_line <= '0;
    end else begin
      pack_valid <= shift_final;
      stage_write <= shift_final;
      stop_line <= {stop_line[GROUPS-1:0], stop};
      if (shift_final) begin
        pack_exponent <= shift_exponent[0][0];
        pack_width9 <= shift_width9;
        pack_tag <= shift_tag;
      end
    end
  end

  // STAGING WORD
  assign pack_word[7:0] = {4'd0, pack_exponent};
  assign pack_word[228:224] = pack_width9 ? 5'd28 : 5'd25;
  assign pack_word[255:229] = '0;

  for (genvar j = 1; j < 28; j++) begin : g_byte
    for (genvar b = 0; b < 8; b++) begin : g_bit
      assign pack_word[8*j + 7 - b] = pack_final[8*(j - 1) + b] ? pack_next[8*(j - 1) + b] : pack_bits[8*(j - 1) + b];
    end
  end

  // PRB FIELDS
  // A stop follows the PRBs that entered before it by the depth of the
  // shift stage, so it reaches the packer after the last of them.
  assign {pack_first, pack_last, pack_prb, pack_slice, pack_high, pack_symbol} = pack_tag;
  assign pack_stop = stop_line[GROUPS];

endmodule
