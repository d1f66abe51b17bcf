// Lane port with section offers, grants and the PRB beats to the egress.
module ulfh_lane_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   side_rst_n,     // one copy per eight entries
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
  logic [63:0] fetch_select;           // one-hot copy of fetch_count[5:0]
  logic        fetch_step;
  logic [7:0]  closed_ahead;           // close_count - fetch_count
  logic [7:0]  closed_ahead_up;
  logic [7:0]  closed_ahead_down;
  logic [7:0]  alloc_ahead;            // alloc_count - fetch_count
  logic [7:0]  alloc_ahead_up;
  logic [7:0]  alloc_ahead_down;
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
  logic [22:0] side_held;              // side entry at the fetch pointer, a cycle late
  logic        side_write;
  logic [5:0]  side_index;
  logic [22:0] side_data;

  // GRANT
  logic        grant;
  logic        offered;
  logic        take;
  logic        advance;
  logic        head_close;
  logic        granted_close;
  logic        active_close;

  // SENDER
  logic [8:0]  read_count;
  logic [8:0]  unread;                 // PRBs written to staging and not read
  logic [6:0]  sent;
  logic [6:0]  sent_next;
  logic [6:0]  sent_one;
  logic [6:0]  sent_two;
  logic        data_ready;
  logic        more;
  logic        read_last;
  logic        more_next;
  logic        read_last_next;
  logic        stay_done;
  logic [6:0]  stay_length;
  logic        granted_single;
  logic        head_single;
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
  // Entries are written a cycle after the allocation, through a register
  // that keeps the 64 write enables off the allocation path. They are read
  // only once the section has closed, long after.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_write <= 1'b0;
      side_index <= '0;
      side_data <= '0;
    end else begin
      side_write <= alloc;
      side_index <= alloc_count[5:0];
      side_data <= {alloc_stream, alloc_slot_id};
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_side
    logic        side_clk;
    logic [22:0] entry;

    ulfh_clock_gate u_gate (
      .clk         (clk),
      .enable      ((side_write && side_index == i[5:0]) || !side_rst_n[i / 8]),
      .test_enable (test_mode),
      .gclk        (side_clk)
    );

    always_ff @(posedge side_clk) begin
      if (!side_rst_n[i / 8]) begin
        entry <= '0;
      end else begin
        entry <= side_data;
      end
    end

    assign side[i] = entry;
  end

  // SIDE READ
  // The entry is taken every cycle through a one-hot select, so a descriptor
  // read finds it in a register when the head loads. The fetch pointer holds
  // still between the read and the load, and the entry was written long before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_select <= 64'd1;
    end else if (fetch_step) begin
      fetch_select <= {fetch_select[62:0], fetch_select[63]};
    end
  end

  always_comb begin
    side_read = '0;
    for (int i = 0; i < 64; i++) begin
      side_read = side_read | (side[i] & {23{fetch_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_held <= '0;
    end else begin
      side_held <= side_read;
    end
  end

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
    stored.stream = side_held[22:18];
    stored.slot_id = side_held[17:0];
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
  // offers keep pace with the grant spacing. The distances to the close and
  // allocation pointers are kept as counters of their own, so the fetch
  // decision needs only small compares.
  assign fetch_closed = closed_ahead != 8'd0 && !closed_ahead[7];
  assign fetch_newest = alloc_ahead == 8'd1;
  assign fetch_bypass = alloc && alloc_ahead == 8'd0;
  assign descriptor_address = fetch_count[5:0];
  assign fetch_next = fetch_count + {7'd0, fetch_step};
  assign closed_ahead_up = closed_ahead + 8'd1;
  assign closed_ahead_down = closed_ahead - 8'd1;
  assign alloc_ahead_up = alloc_ahead + 8'd1;
  assign alloc_ahead_down = alloc_ahead - 8'd1;

  // SENDER
  // Words at the read pointer belong to the active section, because staging
  // holds sections in grant order. Data ready, more and last are registers
  // prepared a cycle ahead, so the read decision is a few gates from flops.
  assign offered = head.valid && !granted.valid;
  assign take = grant && offered;
  assign stage_read = active.valid && more && data_ready && !stage_busy;
  assign stage_address = read_count[7:0];
  assign end_beat = active.valid && !more;
  assign finish = (stage_read && read_last) || end_beat;
  assign advance = finish || !active.valid;
  assign staging_free = stage_read;
  assign section_free = finish;

  // CLOSE MATCH
  assign head_close = close_valid && head.valid && head.index == close_count[5:0];
  assign granted_close = close_valid && granted.valid && granted.index == close_count[5:0];
  assign active_close = close_valid && active.valid && active.index == close_count[5:0];

  // NEXT MORE AND LAST
  // A section that enters the active record has sent nothing and a closed
  // section holds at least one PRB, so only its one-PRB case needs a compare.
  assign sent_one = sent + 7'd1;
  assign sent_two = sent + 7'd2;
  assign stay_done = active.done || active_close;
  assign stay_length = active_close ? close_length : active.length;
  assign granted_single = granted_close ? close_length == 7'd1 : granted.done && granted.length == 7'd1;
  assign head_single = head_close ? close_length == 7'd1 : head.done && head.length == 7'd1;

  always_comb begin
    if (advance && granted.valid) begin
      more_next = 1'b1;
      read_last_next = granted_single;
    end else if (advance && take) begin
      more_next = 1'b1;
      read_last_next = head_single;
    end else if (stage_read) begin
      more_next = !stay_done || sent_one != stay_length;
      read_last_next = stay_done && sent_two == stay_length;
    end else begin
      more_next = !stay_done || sent != stay_length;
      read_last_next = stay_done && sent_one == stay_length;
    end
  end

  // RECORD UPDATE
  always_comb begin
    head_next = head;
    granted_next = granted;
    active_next = active;
    sent_next = stage_read ? sent_one : sent;
    fetch_step = 1'b0;
    load_wait_next = 1'b0;
    descriptor_read = 1'b0;

    if (head_close) begin
      head_next.done = 1'b1;
      head_next.length = close_length;
    end
    if (granted_close) begin
      granted_next.done = 1'b1;
      granted_next.length = close_length;
    end
    if (active_close) begin
      active_next.done = 1'b1;
      active_next.length = close_length;
    end

    if (advance) begin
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
      fetch_step = 1'b1;
    end else if (!head.valid || take) begin
      if (fetch_closed) begin
        descriptor_read = !close_valid;
        load_wait_next = !close_valid;
      end else if (fetch_newest) begin
        head_next = newest;
        if (close_valid && closed_ahead == 8'd0) begin
          head_next.done = 1'b1;
          head_next.length = close_length;
        end
        fetch_step = 1'b1;
      end else if (fetch_bypass) begin
        head_next = arriving;
        fetch_step = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 1'b0;
      alloc_count <= '0;
      close_count <= '0;
      fetch_count <= '0;
      closed_ahead <= '0;
      alloc_ahead <= '0;
      load_wait <= 1'b0;
      head <= '0;
      granted <= '0;
      active <= '0;
      sent <= '0;
      more <= 1'b0;
      read_last <= 1'b0;
      read_count <= '0;
      unread <= '0;
      data_ready <= 1'b0;
    end else begin
      grant <= lp_grant;
      alloc_count <= alloc_count + {7'd0, alloc};
      close_count <= close_count + {7'd0, close_valid};
      fetch_count <= fetch_next;
      if (close_valid && !fetch_step) begin
        closed_ahead <= closed_ahead_up;
      end else if (!close_valid && fetch_step) begin
        closed_ahead <= closed_ahead_down;
      end
      if (alloc && !fetch_step) begin
        alloc_ahead <= alloc_ahead_up;
      end else if (!alloc && fetch_step) begin
        alloc_ahead <= alloc_ahead_down;
      end
      load_wait <= load_wait_next;
      head <= head_next;
      granted <= granted_next;
      active <= active_next;
      sent <= sent_next;
      more <= more_next;
      read_last <= read_last_next;
      read_count <= read_count + {8'd0, stage_read};
      unread <= unread + {8'd0, stage_busy} - {8'd0, stage_read};
      data_ready <= stage_busy || (stage_read ? unread != 9'd1 : data_ready);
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
