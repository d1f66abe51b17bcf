// U-plane framer: one packet per queued section, high class first.
module ulfh_framer (
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              rst_async_n,
  input  logic              test_mode,

  // CLASS QUEUES, LOW 0 AND HIGH 1
  output logic [1:0]        rd_en,
  output logic [1:0][6:0]   rd_addr,
  input  logic [1:0][223:0] rd_data,
  input  logic [1:0]        head_ready,
  input  logic [1:0][65:0]  head_desc,
  output logic [1:0]        head_pop,
  output logic [1:0][6:0]   release_words,

  input  logic [17:0]       tm_slot_id,

  // SLICE TABLE
  output logic              slice_rd_req,
  output logic [5:0]        slice_rd_index,
  input  logic              slice_rd_grant,
  input  logic              slice_rd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       slice_rd_data,    // valid, class and reserved bits unused
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [47:0]       cfg_mac_da,
  input  logic [47:0]       cfg_mac_sa,

  // U-PLANE
  output logic [255:0]      up_tdata,
  output logic [31:0]       up_tkeep,
  output logic              up_tvalid,
  output logic              up_tlast,
  input  logic              up_tready,

  output logic              ev_up_packet,
  output logic              ev_drop_stale
);

  localparam logic [1:0] CHOOSE = 2'd0;
  localparam logic [1:0] LOOKUP = 2'd1;
  localparam logic [1:0] BUILD = 2'd2;
  localparam logic [1:0] READY = 2'd3;

  // DESCRIPTOR FIELDS
  logic [1:0][6:0]  head_start;
  logic [1:0][6:0]  head_count;
  logic [1:0][6:0]  head_span;
  logic [1:0][1:0]  head_lane;
  logic [1:0][8:0]  head_prb;
  logic [1:0][4:0]  head_stream;
  logic [1:0][3:0]  head_symbol;
  logic [1:0][17:0] head_slot;
  logic [1:0][5:0]  head_slice;
  logic [1:0]       head_width9;

  for (genvar queue = 0; queue < 2; queue++) begin : g_field
    assign {head_start[queue], head_count[queue], head_span[queue], head_lane[queue], head_prb[queue],
            head_stream[queue], head_symbol[queue], head_slot[queue], head_slice[queue],
            head_width9[queue]} = head_desc[queue];
  end

  // SECTION CHOICE
  // The next section is chosen while the current packet is sent. The slice lookup
  // and the age check both take two cycles and run side by side. A low section that
  // is ready to go gives way when a high one arrives before its header starts.
  logic [1:0]  prep_state;
  logic        prep_queue;
  logic        pick_queue;
  logic        pick_valid;
  logic        pick_empty;
  logic        age_queue;
  logic [12:0] age;
  logic        preempt;
  logic        stale;
  logic        header_in_stage;
  logic        send_header;
  logic        advance;

  assign pick_queue = head_ready[1];
  assign pick_valid = head_ready != 2'b00;
  assign pick_empty = head_count[pick_queue] == 7'd0;
  assign preempt = prep_state == READY && !prep_queue && head_ready[1];
  assign age_queue = (prep_state == CHOOSE) ? pick_queue : prep_queue;
  assign stale = age > 13'd1;

  ulfh_slot_distance u_age (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .from_id  (head_slot[age_queue]),
    .to_id    (tm_slot_id),
    .distance (age)
  );

  assign slice_rd_req = prep_state == CHOOSE && pick_valid && !pick_empty;
  assign slice_rd_index = head_slice[pick_queue];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      prep_state <= CHOOSE;
      prep_queue <= 1'b0;
    end else begin
      case (prep_state)
        CHOOSE: begin
          if (slice_rd_req && slice_rd_grant) begin
            prep_state <= LOOKUP;
            prep_queue <= pick_queue;
          end
        end
        LOOKUP: begin
          if (slice_rd_valid)
            prep_state <= stale ? CHOOSE : BUILD;
        end
        BUILD: begin
          if (!header_in_stage)
            prep_state <= READY;
        end
        default: begin
          if ((advance && send_header) || preempt)
            prep_state <= CHOOSE;
        end
      endcase
    end
  end

  // DROPS
  // Empty sections and sections more than one slot old leave without a packet.
  logic       drop_empty;
  logic       drop_stale;
  logic       drop;
  logic       drop_queue;

  assign drop_empty = prep_state == CHOOSE && pick_valid && pick_empty;
  assign drop_stale = prep_state == LOOKUP && slice_rd_valid && stale;
  assign drop = drop_empty || drop_stale;
  assign drop_queue = drop_empty ? pick_queue : prep_queue;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      ev_drop_stale <= 1'b0;
    else
      ev_drop_stale <= drop_stale;
  end

  // SLICE ENTRY
  logic [2:0]  slice_pcp;
  logic [11:0] slice_vid;
  logic [8:0]  slice_eaxc;      // eAxC bits 15:7
  logic [11:0] slice_section;

  always_ff @(posedge clk_core) begin
    if (prep_state == LOOKUP && slice_rd_valid) begin
      slice_pcp     <= slice_rd_data[4:2];
      slice_vid     <= slice_rd_data[16:5];
      slice_eaxc    <= slice_rd_data[25:17];
      slice_section <= slice_rd_data[37:26];
    end
  end

  // HEADER
  logic [7:0]   header_byte [36];
  logic [6:0]   count;
  logic [15:0]  payload;
  logic [15:0]  eaxc;
  logic [15:0]  symbol_field;
  logic [31:0]  section_field;
  logic [287:0] header_next;
  logic [287:0] header;
  logic         header_clk;

  assign count = head_count[prep_queue];
  assign payload = head_width9[prep_queue] ? 16'd14 + 16'(count) * 16'd28 : 16'd14 + 16'(count) * 16'd25;
  assign eaxc = {slice_eaxc, head_lane[prep_queue], head_stream[prep_queue]};
  assign symbol_field = {head_slot[prep_queue][9:6], head_slot[prep_queue][5:0], 2'd0, head_symbol[prep_queue]};
  assign section_field = {slice_section, 2'b00, 1'b0, head_prb[prep_queue], 1'b0, count};

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      header_byte[index] = cfg_mac_da[47 - 8*index -: 8];
      header_byte[6 + index] = cfg_mac_sa[47 - 8*index -: 8];
    end
    header_byte[12] = 8'h81;
    header_byte[13] = 8'h00;
    header_byte[14] = {slice_pcp, 1'b0, slice_vid[11:8]};
    header_byte[15] = slice_vid[7:0];
    header_byte[16] = 8'hAE;
    header_byte[17] = 8'hFE;
    header_byte[18] = 8'h10;
    header_byte[19] = 8'h00;
    header_byte[20] = payload[15:8];
    header_byte[21] = payload[7:0];
    header_byte[22] = eaxc[15:8];
    header_byte[23] = eaxc[7:0];
    // Per-eAxC sequence numbers are not implemented, so ecpriSeqid stays 0.
    header_byte[24] = 8'h00;
    header_byte[25] = 8'h80;
    header_byte[26] = 8'h10;
    header_byte[27] = head_slot[prep_queue][17:10];
    header_byte[28] = symbol_field[15:8];
    header_byte[29] = symbol_field[7:0];
    header_byte[30] = section_field[31:24];
    header_byte[31] = section_field[23:16];
    header_byte[32] = section_field[15:8];
    header_byte[33] = section_field[7:0];
    header_byte[34] = head_width9[prep_queue] ? 8'h91 : 8'h81;
    header_byte[35] = 8'h00;
  end

  for (genvar index = 0; index < 36; index++) begin : g_header
    assign header_next[8*index +: 8] = header_byte[index];
  end

  // The header register must hold until its chunk has left the first aligner stage.
  ulfh_clock_gate u_header_gate (
    .clk         (clk_core),
    .enable      (prep_state == BUILD && !header_in_stage),
    .test_enable (test_mode),
    .gclk        (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= header_next;
  end

  // CHUNK SELECT
  // One chunk a cycle: a PRB read, a header, or a flush of the last tail when
  // nothing follows.
  logic       current_queue;
  logic [6:0] current_addr;
  logic [6:0] current_left;
  logic [6:0] current_span;
  logic [4:0] current_bytes;
  logic [5:0] fill;
  logic       send_prb;
  logic       send_flush;
  logic [6:0] fill_end;
  logic [5:0] fill_next;

  assign send_prb = current_left != 7'd0;
  assign send_header = !send_prb && prep_state == READY && !preempt;
  assign send_flush = !send_prb && !send_header && fill != 6'd0;
  assign fill_end = {1'b0, fill} + {2'd0, current_bytes};

  always_comb begin
    if (send_prb)
      fill_next = (fill_end >= 7'd32) ? 6'(fill_end - 7'd32) : (current_left == 7'd1) ? 6'd0 : fill_end[5:0];
    else if (send_header)
      fill_next = (fill != 6'd0) ? 6'd36 : 6'd4;
    else
      fill_next = 6'd0;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      current_queue <= 1'b0;
      current_addr  <= 7'd0;
      current_left  <= 7'd0;
      current_span  <= 7'd0;
      current_bytes <= 5'd0;
      fill          <= 6'd0;
    end else if (advance) begin
      fill <= fill_next;
      if (send_prb) begin
        current_addr <= current_addr + 7'd1;
        current_left <= current_left - 7'd1;
      end else if (send_header) begin
        current_queue <= prep_queue;
        current_addr  <= head_start[prep_queue];
        current_left  <= count;
        current_span  <= head_span[prep_queue];
        current_bytes <= head_width9[prep_queue] ? 5'd28 : 5'd25;
      end
    end
  end

  for (genvar queue = 0; queue < 2; queue++) begin : g_pop
    assign head_pop[queue] = (advance && send_header && prep_queue == 1'(queue)) || (drop && drop_queue == 1'(queue));
  end

  // FIRST STAGE
  // The register file gives data only in the cycle after a read, so a stalled
  // chunk reads its word again every cycle.
  logic       chunk_valid;
  logic       chunk_prb;
  logic       chunk_header;
  logic       chunk_last;
  logic [5:0] chunk_fill;
  logic [4:0] chunk_bytes;
  logic       chunk_queue;
  logic [6:0] chunk_addr;
  logic [6:0] chunk_span;
  logic       chunk_release;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      chunk_valid  <= 1'b0;
      chunk_prb    <= 1'b0;
      chunk_header <= 1'b0;
      chunk_last   <= 1'b0;
      chunk_fill   <= 6'd0;
      chunk_bytes  <= 5'd0;
      chunk_queue  <= 1'b0;
      chunk_addr   <= 7'd0;
      chunk_span   <= 7'd0;
    end else if (advance) begin
      chunk_valid  <= send_prb || send_header || send_flush;
      chunk_prb    <= send_prb;
      chunk_header <= send_header;
      chunk_last   <= current_left == 7'd1;
      chunk_fill   <= fill;
      chunk_bytes  <= current_bytes;
      chunk_queue  <= current_queue;
      chunk_addr   <= current_addr;
      chunk_span   <= current_span;
    end
  end

  assign header_in_stage = chunk_valid && chunk_header;
  assign chunk_release = advance && chunk_valid && chunk_prb && chunk_last;

  for (genvar queue = 0; queue < 2; queue++) begin : g_read
    assign rd_en[queue] = advance ? send_prb && current_queue == 1'(queue) : chunk_valid && chunk_prb && chunk_queue == 1'(queue);
    assign rd_addr[queue] = advance ? current_addr : chunk_addr;
    assign release_words[queue] = ((chunk_release && chunk_queue == 1'(queue)) ? chunk_span : 7'd0)
                                + ((drop && drop_queue == 1'(queue)) ? head_span[queue] : 7'd0);
  end

  // ALIGNER
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  logic         beat_last;

  ulfh_aligner u_aligner (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .advance      (advance),
    .chunk_valid  (chunk_valid),
    .chunk_prb    (chunk_prb),
    .chunk_header (chunk_header),
    .chunk_last   (chunk_last),
    .chunk_fill   (chunk_fill),
    .chunk_bytes  (chunk_bytes),
    .chunk_word   (rd_data[chunk_queue]),
    .header       (header),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_keep    (beat_keep),
    .beat_last    (beat_last)
  );

  // OUTPUT
  // A skid register takes the beat that meets a stall, so up_tready reaches only
  // the output register and the pipeline stops on a registered flag.
  logic         out_valid;
  logic         out_take;
  logic         out_clk;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;
  logic         skid_clk;

  assign advance = !skid_valid;
  assign out_take = !out_valid || up_tready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_take) begin
      out_valid  <= skid_valid || beat_valid;
      skid_valid <= 1'b0;
    end else if (beat_valid && advance) begin
      skid_valid <= 1'b1;
    end
  end

  ulfh_clock_gate u_out_gate (
    .clk         (clk_core),
    .enable      (out_take && (skid_valid || beat_valid)),
    .test_enable (test_mode),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      up_tdata <= skid_data;
      up_tkeep <= skid_keep;
      up_tlast <= skid_last;
    end else begin
      up_tdata <= beat_data;
      up_tkeep <= beat_keep;
      up_tlast <= beat_last;
    end
  end

  ulfh_clock_gate u_skid_gate (
    .clk         (clk_core),
    .enable      (!out_take && beat_valid && advance),
    .test_enable (test_mode),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_keep <= beat_keep;
    skid_last <= beat_last;
  end

  // A core reset cuts a packet in flight from the cycle it asserts.
  assign up_tvalid = out_valid && rst_async_n;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      ev_up_packet <= 1'b0;
    else
      ev_up_packet <= up_tvalid && up_tready && up_tlast;
  end

endmodule
