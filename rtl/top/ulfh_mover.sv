// Moves whole sections of one class from the lanes into its class queue.
module ulfh_mover #(
  parameter logic CLASS = 1'b1,
  parameter int   LEAD = 5,         // cycles left of the current section at the next grant
  parameter int   FIRST_BEAT = 5    // cycles from the one after a grant to its first beat here
) (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               test_mode,

  // LANE HEADS
  input  logic [3:0]         head_valid,
  input  logic [3:0]         head_class,
  input  logic [3:0]         head_done,
  input  logic [27:0]        head_len,
  input  logic [3:0]         lane_free,   // grant spacing over
  input  logic [3:0]         lane_idle,   // no grant outstanding
  output logic [3:0]         grant,

  // BEATS OWNED BY THIS MOVER
  input  logic [3:0]         beat_valid,
  input  logic [3:0]         beat_has_data,
  input  logic [3:0]         beat_last,
  input  logic [3:0][223:0]  beat_data,
  input  logic [3:0][42:0]   beat_tag,

  // CLASS QUEUE
  output logic               wr_en,
  output logic [6:0]         wr_addr,
  output logic [223:0]       wr_data,
  output logic               desc_alloc,
  input  logic [2:0]         desc_tail,
  input  logic               desc_full,
  output logic               desc_fill,
  output logic [2:0]         desc_fill_index,
  output logic [65:0]        desc_fill_data,
  input  logic [6:0]         release_words
);

  localparam logic [7:0] QUEUE_WORDS = 8'd128;
  localparam logic [7:0] OPEN_WORDS = 8'd64;
  localparam int HOLD_BITS = $clog2(LEAD + 1);
  localparam int POINTER_BITS = (LEAD > 1) ? $clog2(LEAD) : 1;

  // SLOTS
  // A slot follows one granted section until its last word is in the queue.
  logic [1:0]       slot_active;
  logic [1:0]       slot_open;        // granted before it was complete
  logic [1:0]       slot_ended;       // last beat taken
  logic [1:0][1:0]  slot_lane;
  logic [1:0][6:0]  slot_base;
  logic [1:0][6:0]  slot_len;
  logic [1:0][6:0]  slot_left;        // data beats still to come, 0 when open
  logic [1:0][6:0]  slot_arrived;     // data beats taken
  logic [1:0][6:0]  slot_written;
  logic [1:0][2:0]  slot_desc;
  logic [1:0][42:0] slot_tag;
  logic             slot_older;       // the older slot while both are active

  logic [7:0]       used;             // words granted and not yet released
  logic [6:0]       alloc_pointer;
  logic [1:0]       rr_last;

  // HOLD BUFFER STATE
  logic [HOLD_BITS-1:0]    hold_level;
  logic [POINTER_BITS-1:0] hold_write;
  logic [POINTER_BITS-1:0] hold_read;

  // GRANT CONDITIONS
  // The next section is granted when the current one is due to finish within LEAD
  // cycles, counting the wait for its first beat. A grant takes six cycles to bring
  // a beat here (grant register, lane pin register, staging read, two lane output
  // stages, beat register), so LEAD of 5 leaves one dead cycle between sections. A
  // section granted before it was complete has no known length and blocks further
  // grants until its last beat.
  logic             single_active;
  logic             only_slot;
  logic [6:0]       due;
  logic [1:0][2:0]  slot_wait;        // cycles to the first beat
  logic [7:0]       pending;
  logic             pipeline_ok;
  logic             can_grant;
  logic [7:0]       free_words;

  // A slot whose last word is written in this cycle is free for a grant in this cycle.
  logic [1:0]       staying;

  assign single_active = staying[0] ^ staying[1];
  assign only_slot = staying[1];
  assign free_words = QUEUE_WORDS - used;

  assign due = slot_left[only_slot];

  assign pending = {1'b0, due} + {5'd0, slot_wait[only_slot]} + 8'(hold_level);

  always_comb begin
    if (staying == 2'b00)
      pipeline_ok = 1'b1;
    else if (single_active && !(slot_open[only_slot] && !slot_ended[only_slot]))
      pipeline_ok = pending <= 8'(LEAD);
    else
      pipeline_ok = 1'b0;
  end

  assign can_grant = pipeline_ok && !desc_full;

  // LANE CHOICE
  // Complete sections go first. A section still being compressed is taken only when
  // no complete one of this class is offered, and only from a lane with nothing
  // granted, so the mover never waits behind the other class.
  logic [3:0] offered;
  logic [3:0] complete;
  logic [3:0] fits;
  logic [3:0] request;

  for (genvar lane = 0; lane < 4; lane++) begin : g_offer
    assign offered[lane] = head_valid[lane] && head_class[lane] == CLASS && lane_free[lane];
    assign complete[lane] = offered[lane] && head_done[lane];
    assign fits[lane] = {1'b0, head_len[7*lane +: 7]} <= free_words;
  end

  always_comb begin
    if (complete != 4'b0000)
      request = complete & fits;
    else if (free_words >= OPEN_WORDS)
      request = offered & lane_idle;
    else
      request = 4'b0000;
  end

  // ROUND ROBIN
  logic [1:0] candidate;
  logic [1:0] grant_lane;
  logic       granted;
  logic       grant_open;
  logic [6:0] grant_len;
  logic       new_slot;

  always_comb begin
    grant = 4'b0000;
    grant_lane = rr_last;
    for (int step = 1; step <= 4; step++) begin
      candidate = rr_last + 2'(step);
      if (can_grant && request[candidate] && grant == 4'b0000) begin
        grant[candidate] = 1'b1;
        grant_lane = candidate;
      end
    end
  end

  assign granted = grant != 4'b0000;
  assign grant_open = !head_done[grant_lane];
  assign grant_len = head_len[7*grant_lane +: 7];
  assign new_slot = staying[0];
  assign desc_alloc = granted;

  // BEAT TAKE
  // Both slots may wait on one lane. Its beats then belong to the older one.
  logic [1:0]         wants;
  logic [1:0]         take;
  logic [1:0]         arrive;
  logic [1:0]         finish;
  logic [1:0][6:0]    beat_addr;
  logic [1:0][223:0]  slot_data;
  logic [1:0][6:0]    final_count;

  assign wants[0] = slot_active[0] && !slot_ended[0] && beat_valid[slot_lane[0]];
  assign wants[1] = slot_active[1] && !slot_ended[1] && beat_valid[slot_lane[1]];
  assign take[0] = wants[0] && !(wants[1] && slot_lane[1] == slot_lane[0] && slot_older);
  assign take[1] = wants[1] && !(wants[0] && slot_lane[0] == slot_lane[1] && !slot_older);

  for (genvar slot = 0; slot < 2; slot++) begin : g_take
    assign arrive[slot] = take[slot] && beat_has_data[slot_lane[slot]];
    assign finish[slot] = take[slot] && beat_last[slot_lane[slot]];
    assign beat_addr[slot] = slot_base[slot] + slot_arrived[slot];
    assign slot_data[slot] = beat_data[slot_lane[slot]];
    assign final_count[slot] = slot_arrived[slot] + 7'(arrive[slot]);
  end

  // LENGTH OF AN OPEN SECTION
  // Its space was reserved at 64 words. The unused part goes back at its last beat.
  logic       open_end;
  logic [6:0] open_count;

  always_comb begin
    open_end = 1'b0;
    open_count = 7'd0;
    for (int slot = 0; slot < 2; slot++) begin
      if (finish[slot] && slot_open[slot]) begin
        open_end = 1'b1;
        open_count = final_count[slot];
      end
    end
  end

  // SLOT UPDATE
  logic [1:0] complete_slot;
  logic       fill_slot;
  logic [1:0] written_now;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        slot_active[slot]  <= 1'b0;
        slot_open[slot]    <= 1'b0;
        slot_ended[slot]   <= 1'b0;
        slot_lane[slot]    <= 2'd0;
        slot_base[slot]    <= 7'd0;
        slot_len[slot]     <= 7'd0;
        slot_left[slot]    <= 7'd0;
        slot_arrived[slot] <= 7'd0;
        slot_written[slot] <= 7'd0;
        slot_desc[slot]    <= 3'd0;
        slot_wait[slot]    <= 3'd0;
      end else if (granted && new_slot == 1'(slot)) begin
        slot_active[slot]  <= 1'b1;
        slot_open[slot]    <= grant_open;
        slot_ended[slot]   <= 1'b0;
        slot_lane[slot]    <= grant_lane;
        slot_base[slot]    <= alloc_pointer;
        slot_len[slot]     <= grant_len;
        slot_left[slot]    <= grant_open ? 7'd0 : grant_len;
        slot_arrived[slot] <= 7'd0;
        slot_written[slot] <= 7'd0;
        slot_desc[slot]    <= desc_tail;
        slot_wait[slot]    <= 3'(FIRST_BEAT);
      end else begin
        if (take[slot])
          slot_wait[slot] <= 3'd0;
        else if (slot_wait[slot] != 3'd0)
          slot_wait[slot] <= slot_wait[slot] - 3'd1;
        if (desc_fill && fill_slot == 1'(slot))
          slot_active[slot] <= 1'b0;
        if (finish[slot]) begin
          slot_ended[slot] <= 1'b1;
          slot_left[slot]  <= 7'd0;
        end else if (arrive[slot] && slot_left[slot] != 7'd0) begin
          slot_left[slot] <= slot_left[slot] - 7'd1;
        end
        if (arrive[slot])
          slot_arrived[slot] <= slot_arrived[slot] + 7'd1;
        if (written_now[slot])
          slot_written[slot] <= slot_written[slot] + 7'd1;
      end
    end

    always_ff @(posedge clk_core) begin
      if (finish[slot])
        slot_tag[slot] <= beat_tag[slot_lane[slot]];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      slot_older <= 1'b0;
    else if (granted)
      slot_older <= staying[!new_slot] ? !new_slot : new_slot;
  end

  // SPACE
  logic [7:0] grant_words;
  logic [7:0] trim_words;

  assign grant_words = !granted ? 8'd0 : grant_open ? OPEN_WORDS : {1'b0, grant_len};
  assign trim_words = open_end ? OPEN_WORDS - {1'b0, open_count} : 8'd0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      used          <= 8'd0;
      alloc_pointer <= 7'd0;
      rr_last       <= 2'd3;
    end else begin
      used <= used + grant_words - trim_words - {1'b0, release_words};
      if (granted && !grant_open)
        alloc_pointer <= alloc_pointer + grant_len;
      else if (open_end)
        alloc_pointer <= alloc_pointer + open_count;
      if (granted)
        rr_last <= grant_lane;
    end
  end

  // HOLD BUFFER
  // Writes go to reserved addresses, so their order is free. When two lanes deliver
  // in one cycle, the beat of slot 1 waits here. A lane may leave gaps, so the two
  // sections can overlap, but never by more than the beats still due at the grant,
  // which the grant condition holds to LEAD.
  logic                   push;
  logic                   pop;
  logic [LEAD-1:0]        hold_clk;
  logic [LEAD-1:0][6:0]   hold_addr;
  logic [LEAD-1:0][223:0] hold_data;

  assign push = arrive[0] && arrive[1];
  assign pop = !arrive[0] && !arrive[1] && hold_level != '0;

  for (genvar entry = 0; entry < LEAD; entry++) begin : g_hold
    ulfh_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (push && hold_write == POINTER_BITS'(entry)),
      .test_enable (test_mode),
      .gclk        (hold_clk[entry])
    );

    logic [6:0]   addr;
    logic [223:0] data;

    always_ff @(posedge hold_clk[entry]) begin
      addr <= beat_addr[1];
      data <= slot_data[1];
    end

    assign hold_addr[entry] = addr;
    assign hold_data[entry] = data;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      hold_level <= '0;
      hold_write <= '0;
      hold_read  <= '0;
    end else begin
      if (push)
        hold_write <= (hold_write == POINTER_BITS'(LEAD - 1)) ? '0 : hold_write + 1'b1;
      if (pop)
        hold_read <= (hold_read == POINTER_BITS'(LEAD - 1)) ? '0 : hold_read + 1'b1;
      hold_level <= hold_level + HOLD_BITS'(push) - HOLD_BITS'(pop);
    end
  end

  // WRITE REGISTER
  // One registered 4:1 word select per slot, then one queue write a cycle.
  logic         write_next;
  logic         write_clk;
  logic         wr_slot;

  assign write_next = arrive[0] || arrive[1] || pop;

  ulfh_clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (write_next),
    .test_enable (test_mode),
    .gclk        (write_clk)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      wr_en <= 1'b0;
    else
      wr_en <= write_next;
  end

  always_ff @(posedge write_clk) begin
    if (arrive[0]) begin
      wr_addr <= beat_addr[0];
      wr_slot <= 1'b0;
      wr_data <= slot_data[0];
    end else if (arrive[1]) begin
      wr_addr <= beat_addr[1];
      wr_slot <= 1'b1;
      wr_data <= slot_data[1];
    end else begin
      wr_addr <= hold_addr[hold_read];
      wr_slot <= 1'b1;
      wr_data <= hold_data[hold_read];
    end
  end

  assign written_now[0] = wr_en && !wr_slot;
  assign written_now[1] = wr_en && wr_slot;

  // DESCRIPTOR
  // A section's descriptor is filled in the cycle its last word is written, one a
  // cycle, the older slot first. That cycle is found one cycle ahead, to keep the
  // count compare off the grant path.
  logic [6:0] fill_span;
  logic [1:0] written_soon;
  logic [1:0] complete_soon;

  assign written_soon[0] = arrive[0];
  assign written_soon[1] = !arrive[0] && (arrive[1] || pop);

  for (genvar slot = 0; slot < 2; slot++) begin : g_complete
    assign complete_soon[slot] = slot_active[slot] && !(desc_fill && fill_slot == 1'(slot))
                              && (slot_ended[slot] || finish[slot])
                              && slot_written[slot] + 7'(written_now[slot]) + 7'(written_soon[slot])
                                 == slot_arrived[slot] + 7'(arrive[slot]);

    always_ff @(posedge clk_core) begin
      if (!rst_n)
        complete_slot[slot] <= 1'b0;
      else
        complete_slot[slot] <= complete_soon[slot] && !(granted && new_slot == 1'(slot));
    end
  end

  assign fill_slot = (complete_slot == 2'b11) ? slot_older : complete_slot[1];
  assign desc_fill = complete_slot != 2'b00;
  assign staying[0] = slot_active[0] && !(desc_fill && !fill_slot);
  assign staying[1] = slot_active[1] && !(desc_fill && fill_slot);
  assign desc_fill_index = slot_desc[fill_slot];
  assign fill_span = slot_open[fill_slot] ? slot_arrived[fill_slot] : slot_len[fill_slot];
  assign desc_fill_data = {slot_base[fill_slot], slot_arrived[fill_slot], fill_span, slot_lane[fill_slot], slot_tag[fill_slot]};

  // CHECKS
  hold_bound : assert property (@(posedge clk_core) disable iff (!rst_n) !(push && hold_level == HOLD_BITS'(LEAD)));

endmodule
