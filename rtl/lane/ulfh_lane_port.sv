// Lane port with section offers, grants and the PRB beats to the egress.
module ulfh_lane_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         lp_grant,
  output logic         lp_head_valid,
  output logic         lp_head_class,
  output logic         lp_head_done,
  output logic [6:0]   lp_head_len,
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
  input  logic         alloc,
  input  logic [8:0]   alloc_prb,
  input  logic [5:0]   alloc_slice,
  input  logic         alloc_high,
  input  logic         alloc_width9,
  input  logic [3:0]   alloc_symbol,
  input  logic [4:0]   alloc_stream,
  input  logic [17:0]  alloc_slot_id,
  input  logic         close_valid,
  input  logic [6:0]   close_length,
  input  logic [8:0]   write_count,
  input  logic         stage_busy,
  output logic         stage_read,
  output logic [7:0]   stage_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] stage_data,     // bits 255 to 229 are always 0
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         descriptor_read,
  output logic [5:0]   descriptor_address,
  input  logic [27:0]  descriptor_data,
  output logic         staging_free,
  output logic         section_free
);

  typedef struct packed {
    logic        valid;
    logic [5:0]  index;
    logic        done;
    logic [6:0]  length;
    logic        high;
    logic [8:0]  start_prb;
    logic [5:0]  slice;
    logic [3:0]  symbol;
    logic        width9;
    logic [4:0]  stream;
    logic [17:0] slot_id;
  } section_t;

  // SECTION POINTERS
  logic [7:0]  alloc_count;
  logic [7:0]  close_count;
  logic [7:0]  fetch_count;
  logic [7:0]  fetch_next;
  logic [7:0]  fetch_distance;
  logic        fetch_closed;
  logic        fetch_newest;
  logic        fetch_bypass;
  logic        load_wait;
  logic        load_wait_next;

  // SECTION RECORDS
  section_t    newest;                 // last allocated section
  logic [43:0] newest_fields;
  section_t    arriving;               // section allocated in this cycle
  section_t    stored;                 // section read back from the descriptors
  section_t    head;                   // offered
  section_t    granted;                // granted, waiting for the active one
  section_t    active;                 // being sent
  section_t    head_next;
  section_t    granted_next;
  section_t    active_next;
  logic [63:0][22:0] side;             // stream and slot ID per section
  logic [22:0] side_read;

  // GRANT
  logic        grant;
  logic        offered;
  logic        take;

  // SENDER
  logic [8:0]  read_count;
  logic [6:0]  sent;
  logic [6:0]  sent_next;
  logic        data_ready;
  logic        more;
  logic        read_last;
  logic        end_beat;
  logic        finish;

  // BEAT STAGE
  logic        beat_valid;
  logic        beat_data;
  logic        beat_last;
  logic [8:0]  beat_start_prb;
  logic [4:0]  beat_stream;
  logic [3:0]  beat_symbol;
  logic [17:0] beat_slot_id;
  logic [5:0]  beat_slice;
  logic        beat_width9;
  logic        data_clk;

  // SIDE FIFO
  for (genvar i = 0; i < 64; i++) begin : g_side
    logic        side_clk;
    logic [22:0] entry;

    ulfh_clock_gate u_gate (
      .clk         (clk),
      .enable      ((alloc && alloc_count[5:0] == i[5:0]) || !rst_n),
      .test_enable (test_mode),
      .gclk        (side_clk)
    );

    always_ff @(posedge side_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= {alloc_stream, alloc_slot_id};
      end
    end

    assign side[i] = entry;
  end

  assign side_read = side[fetch_count[5:0]];

  // SECTION SOURCES
  always_comb begin
    arriving.valid = 1'b1;
    arriving.index = alloc_count[5:0];
    arriving.done = 1'b0;
    arriving.length = '0;
    arriving.high = alloc_high;
    arriving.start_prb = alloc_prb;
    arriving.slice = alloc_slice;
    arriving.symbol = alloc_symbol;
    arriving.width9 = alloc_width9;
    arriving.stream = alloc_stream;
    arriving.slot_id = alloc_slot_id;
  end

  always_comb begin
    stored.valid = 1'b1;
    stored.index = fetch_count[5:0];
    stored.done = 1'b1;
    stored.length = descriptor_data[15:9];
    stored.high = descriptor_data[22];
    stored.start_prb = descriptor_data[8:0];
    stored.slice = descriptor_data[21:16];
    stored.symbol = descriptor_data[27:24];
    stored.width9 = descriptor_data[23];
    stored.stream = side_read[22:18];
    stored.slot_id = side_read[17:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_fields <= '0;
    end else if (alloc) begin
      newest_fields <= arriving[43:0];
    end
  end

  assign newest = {1'b1, fetch_count[5:0], 1'b0, 7'd0, newest_fields};

  // HEAD FETCH
  // A section still open in the packer comes from the newest record, a
  // closed one from the descriptors, and one allocated in this very cycle is
  // taken as it arrives. The head refills in the cycle it is granted, so
  // offers keep pace with the grant spacing.
  assign fetch_distance = close_count - fetch_count;
  assign fetch_closed = fetch_distance != 8'd0 && !fetch_distance[7];
  assign fetch_newest = fetch_count + 8'd1 == alloc_count;
  assign fetch_bypass = alloc && fetch_count == alloc_count;
  assign descriptor_address = fetch_count[5:0];

  // SENDER
  // Words at the read pointer belong to the active section, because staging
  // holds sections in grant order.
  assign offered = head.valid && !granted.valid;
  assign take = grant && offered;
  assign data_ready = write_count != read_count;
  assign more = !active.done || sent != active.length;
  assign stage_read = active.valid && more && data_ready && !stage_busy;
  assign stage_address = read_count[7:0];
  assign read_last = active.done && sent + 7'd1 == active.length;
  assign end_beat = active.valid && active.done && sent == active.length;
  assign finish = (stage_read && read_last) || end_beat;
  assign staging_free = stage_read;
  assign section_free = finish;

  // RECORD UPDATE
  always_comb begin
    head_next = head;
    granted_next = granted;
    active_next = active;
    sent_next = stage_read ? sent + 7'd1 : sent;
    fetch_next = fetch_count;
    load_wait_next = 1'b0;
    descriptor_read = 1'b0;

    if (close_valid && head.valid && head.index == close_count[5:0]) begin
      head_next.done = 1'b1;
      head_next.length = close_length;
    end
    if (close_valid && granted.valid && granted.index == close_count[5:0]) begin
      granted_next.done = 1'b1;
      granted_next.length = close_length;
    end
    if (close_valid && active.valid && active.index == close_count[5:0]) begin
      active_next.done = 1'b1;
      active_next.length = close_length;
    end

    if (finish || !active.valid) begin
      if (granted_next.valid) begin
        active_next = granted_next;
        granted_next.valid = 1'b0;
        sent_next = '0;
      end else if (take) begin
        active_next = head_next;
        head_next.valid = 1'b0;
        sent_next = '0;
      end else begin
        active_next.valid = 1'b0;
      end
    end
    if (take && head_next.valid) begin
      granted_next = head_next;
      head_next.valid = 1'b0;
    end

    if (load_wait) begin
      head_next = stored;
      fetch_next = fetch_count + 8'd1;
    end else if (!head.valid || take) begin
      if (fetch_closed) begin
        descriptor_read = !close_valid;
        load_wait_next = !close_valid;
      end else if (fetch_newest) begin
        head_next = newest;
        if (close_valid && close_count == fetch_count) begin
          head_next.done = 1'b1;
          head_next.length = close_length;
        end
        fetch_next = fetch_count + 8'd1;
      end else if (fetch_bypass) begin
        head_next = arriving;
        fetch_next = fetch_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 1'b0;
      alloc_count <= '0;
      close_count <= '0;
      fetch_count <= '0;
      load_wait <= 1'b0;
      head <= '0;
      granted <= '0;
      active <= '0;
      sent <= '0;
      read_count <= '0;
    end else begin
      grant <= lp_grant;
      alloc_count <= alloc_count + {7'd0, alloc};
      close_count <= close_count + {7'd0, close_valid};
      fetch_count <= fetch_next;
      load_wait <= load_wait_next;
      head <= head_next;
      granted <= granted_next;
      active <= active_next;
      sent <= sent_next;
      read_count <= read_count + {8'd0, stage_read};
    end
  end

  // HEAD OUTPUTS
  // These load from the next record state, so a grant shows at the pin two
  // cycles after it arrives, well inside the four cycles the top waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lp_head_valid <= 1'b0;
      lp_head_class <= 1'b0;
      lp_head_done <= 1'b0;
      lp_head_len <= '0;
    end else begin
      lp_head_valid <= head_next.valid && !granted_next.valid;
      lp_head_class <= head_next.high;
      lp_head_done <= head_next.done;
      lp_head_len <= head_next.length;
    end
  end

  // BEAT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data <= 1'b0;
      beat_last <= 1'b0;
      beat_start_prb <= '0;
      beat_stream <= '0;
      beat_symbol <= '0;
      beat_slot_id <= '0;
      beat_slice <= '0;
      beat_width9 <= 1'b0;
    end else begin
      beat_valid <= stage_read || end_beat;
      beat_data <= stage_read;
      beat_last <= finish;
      if (stage_read || end_beat) begin
        beat_start_prb <= active.start_prb;
        beat_stream <= active.stream;
        beat_symbol <= active.symbol;
        beat_slot_id <= active.slot_id;
        beat_slice <= active.slice;
        beat_width9 <= active.width9;
      end
    end
  end

  // BEAT OUTPUTS
  ulfh_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (beat_data || !rst_n),
    .test_enable (test_mode),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      lp_data <= '0;
    end else begin
      lp_data <= stage_data[223:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lp_valid <= 1'b0;
      lp_bytes <= '0;
      lp_last <= 1'b0;
      lp_start_prb <= '0;
      lp_stream <= '0;
      lp_symbol <= '0;
      lp_slot_id <= '0;
      lp_slice <= '0;
      lp_width9 <= 1'b0;
    end else begin
      lp_valid <= beat_valid;
      lp_bytes <= beat_data ? stage_data[228:224] : 5'd0;
      lp_last <= beat_last;
      if (beat_valid) begin
        lp_start_prb <= beat_start_prb;
        lp_stream <= beat_stream;
        lp_symbol <= beat_symbol;
        lp_slot_id <= beat_slot_id;
        lp_slice <= beat_slice;
        lp_width9 <= beat_width9;
      end
    end
  end

endmodule
