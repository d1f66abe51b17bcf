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
  input  logic [3:0][37:0]   beat_tag,

  // CLASS QUEUE
  output logic               wr_en,
  output logic [6:0]         wr_addr,
  output logic [223:0]       wr_data,
  output logic               desc_alloc,
  input  logic [2:0]         desc_tail,
  input  logic               desc_full,
  output logic               desc_fill,
  output logic [2:0]         desc_fill_index,
  output logic [46:0]        desc_fill_data,
  input  logic [6:0]         release_words
);

  localparam logic [7:0] QUEUE_WORDS = 8'd128;
  localparam logic [7:0] OPEN_WORDS = 8'd64;
  localparam int HOLD_BITS = $clog2(LEAD + 1);
  localparam int POINTER_BITS = (LEAD > 1) ? $clog2(LEAD) : 1;
  localparam int COPIES = 4;        // select registers per 224-bit word

  // SLOTS
  // A slot follows one granted section until its last word is in the queue.
  logic [1:0]       slot_active;
  logic [1:0]       slot_open;        // granted before it was complete
  logic [1:0]       slot_ended;       // last beat taken
  logic [1:0][1:0]  slot_lane;
  logic [1:0][6:0]  slot_base;
  logic [1:0][6:0]  slot_left;        // data beats still to come, 0 when open
  logic [1:0][6:0]  slot_arrived;     // data beats taken
  logic [1:0][6:0]  slot_issued;      // words sent towards the queue
  logic [1:0][2:0]  slot_desc;
  logic [1:0][37:0] slot_tag;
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
  logic [1:0][6:0]    final_count;

  assign wants[0] = slot_active[0] && !slot_ended[0] && beat_valid[slot_lane[0]];
  assign wants[1] = slot_active[1] && !slot_ended[1] && beat_valid[slot_lane[1]];
  assign take[0] = wants[0] && !(wants[1] && slot_lane[1] == slot_lane[0] && slot_older);
  assign take[1] = wants[1] && !(wants[0] && slot_lane[0] == slot_lane[1] && !slot_older);

  for (genvar slot = 0; slot < 2; slot++) begin : g_take
    assign arrive[slot] = take[slot] && beat_has_data[slot_lane[slot]];
    assign finish[slot] = take[slot] && beat_last[slot_lane[slot]];
    assign beat_addr[slot] = slot_base[slot] + slot_arrived[slot];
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
  logic [1:0] written_soon;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        slot_active[slot]  <= 1'b0;
        slot_open[slot]    <= 1'b0;
        slot_ended[slot]   <= 1'b0;
        slot_lane[slot]    <= 2'd0;
        slot_base[slot]    <= 7'd0;
        slot_left[slot]    <= 7'd0;
        slot_arrived[slot] <= 7'd0;
        slot_issued[slot]  <= 7'd0;
        slot_desc[slot]    <= 3'd0;
        slot_wait[slot]    <= 3'd0;
      end else if (granted && new_slot == 1'(slot)) begin
        slot_active[slot]  <= 1'b1;
        slot_open[slot]    <= grant_open;
        slot_ended[slot]   <= 1'b0;
        slot_lane[slot]    <= grant_lane;
        slot_base[slot]    <= alloc_pointer;
        slot_left[slot]    <= grant_open ? 7'd0 : grant_len;
        slot_arrived[slot] <= 7'd0;
        slot_issued[slot]  <= 7'd0;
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
        if (written_soon[slot])
          slot_issued[slot] <= slot_issued[slot] + 7'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      slot_older <= 1'b0;
    else if (granted)
      slot_older <= staying[!new_slot] ? !new_slot : new_slot;
  end

  // SPACE
  // A grant reaches the space count and the allocation pointer a cycle late, to keep
  // the lane choice off their adders. A second grant cannot follow at once, because
  // the new slot still waits for its first beat. The unused part of an open section
  // also comes back a cycle late, which only delays a grant.
  logic [7:0] grant_words;
  logic [7:0] trim_words;
  logic [7:0] granted_words;
  logic [6:0] granted_step;
  logic [7:0] trimmed_words;

  assign grant_words = !granted ? 8'd0 : grant_open ? OPEN_WORDS : {1'b0, grant_len};
  assign trim_words = open_end ? OPEN_WORDS - {1'b0, open_count} : 8'd0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      used          <= 8'd0;
      alloc_pointer <= 7'd0;
      granted_words <= 8'd0;
      granted_step  <= 7'd0;
      trimmed_words <= 8'd0;
      rr_last       <= 2'd3;
    end else begin
      granted_words <= grant_words;
      granted_step  <= (granted && !grant_open) ? grant_len : 7'd0;
      trimmed_words <= trim_words;
      used          <= used + granted_words - trimmed_words - {1'b0, release_words};
      alloc_pointer <= alloc_pointer + granted_step + (open_end ? open_count : 7'd0);
      if (granted)
        rr_last <= grant_lane;
    end
  end

  // SLOT WORDS
  // Each slot registers the beat of its lane through a one-hot select that is set at
  // the grant, in copies of 56 bits each. Control runs a cycle ahead of this data,
  // so the queue write below only picks among registers.
  logic [1:0][COPIES-1:0][3:0] slot_pick;
  logic [1:0]                  slot_clk;
  logic [1:0][223:0]           slot_word;

  for (genvar slot = 0; slot < 2; slot++) begin : g_word
    always_ff @(posedge clk_core) begin
      if (!rst_n)
        slot_pick[slot] <= '0;
      else if (granted && new_slot == 1'(slot))
        slot_pick[slot] <= {COPIES{grant}};
    end

    ulfh_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (take[slot]),
      .test_enable (test_mode),
      .gclk        (slot_clk[slot])
    );

    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
      localparam int WIDTH = 224 / COPIES;

      logic [WIDTH-1:0] picked;
      logic [WIDTH-1:0] stored;

      always_comb begin
        picked = '0;
        for (int lane = 0; lane < 4; lane++)
          picked = picked | (beat_data[lane][WIDTH*copy +: WIDTH] & {WIDTH{slot_pick[slot][copy][lane]}});
      end

      always_ff @(posedge slot_clk[slot]) begin
        stored <= picked;
      end

      assign slot_word[slot][WIDTH*copy +: WIDTH] = stored;
    end

    // The tag is the same on every beat of a section.
    logic [37:0] tag;

    always_ff @(posedge slot_clk[slot]) begin
      tag <= beat_tag[slot_lane[slot]];
    end

    assign slot_tag[slot] = tag;
  end

  // HOLD BUFFER
  // Writes go to reserved addresses, so their order is free. When two lanes deliver
  // in one cycle, the beat of slot 1 waits here. A lane may leave gaps, so the two
  // sections can overlap, but never by more than the beats still due at the grant,
  // which the grant condition holds to LEAD.
  logic                   push;
  logic                   pop;
  logic [LEAD-1:0]        hold_addr_clk;
  logic [LEAD-1:0]        hold_data_clk;
  logic [LEAD-1:0][6:0]   hold_addr;
  logic [LEAD-1:0][223:0] hold_data;
  logic [LEAD-1:0]        hold_load;      // a cycle after the push, with the slot word

  assign push = arrive[0] && arrive[1];
  assign pop = !arrive[0] && !arrive[1] && hold_level != '0;

  for (genvar entry = 0; entry < LEAD; entry++) begin : g_hold
    ulfh_clock_gate u_addr_gate (
      .clk         (clk_core),
      .enable      (push && hold_write == POINTER_BITS'(entry)),
      .test_enable (test_mode),
      .gclk        (hold_addr_clk[entry])
    );

    ulfh_clock_gate u_data_gate (
      .clk         (clk_core),
      .enable      (hold_load[entry]),
      .test_enable (test_mode),
      .gclk        (hold_data_clk[entry])
    );

    logic [6:0]   addr;
    logic [223:0] data;

    always_ff @(posedge hold_addr_clk[entry]) begin
      addr <= beat_addr[1];
    end

    always_ff @(posedge hold_data_clk[entry]) begin
      data <= slot_word[1];
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n)
        hold_load[entry] <= 1'b0;
      else
        hold_load[entry] <= push && hold_write == POINTER_BITS'(entry);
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

  // WRITE CHOICE
  // Decided from the beat controls, one cycle before the words are in registers.
  logic                           write_next;
  logic                           send_valid;
  logic [6:0]                     send_addr;
  logic [COPIES-1:0][LEAD+1:0]    send_pick;   // slot 0, slot 1, then hold entries
  logic [LEAD+1:0]                pick_next;
  logic [6:0]                     addr_next;

  assign write_next = arrive[0] || arrive[1] || pop;

  always_comb begin
    pick_next = '0;
    if (arrive[0]) begin
      pick_next[0] = 1'b1;
      addr_next = beat_addr[0];
    end else if (arrive[1]) begin
      pick_next[1] = 1'b1;
      addr_next = beat_addr[1];
    end else begin
      pick_next[2 + 32'(hold_read)] = pop;
      addr_next = hold_addr[hold_read];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_addr  <= 7'd0;
      send_pick  <= '0;
    end else begin
      send_valid <= write_next;
      send_addr  <= addr_next;
      send_pick  <= {COPIES{pick_next}};
    end
  end

  // WRITE REGISTER
  logic write_clk;

  ulfh_clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (send_valid),
    .test_enable (test_mode),
    .gclk        (write_clk)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      wr_en <= 1'b0;
    else
      wr_en <= send_valid;
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_write
    localparam int WIDTH = 224 / COPIES;

    logic [WIDTH-1:0] chosen;

    always_comb begin
      chosen = (slot_word[0][WIDTH*copy +: WIDTH] & {WIDTH{send_pick[copy][0]}})
             | (slot_word[1][WIDTH*copy +: WIDTH] & {WIDTH{send_pick[copy][1]}});
      for (int entry = 0; entry < LEAD; entry++)
        chosen = chosen | (hold_data[entry][WIDTH*copy +: WIDTH] & {WIDTH{send_pick[copy][2 + entry]}});
    end

    always_ff @(posedge write_clk) begin
      wr_data[WIDTH*copy +: WIDTH] <= chosen;
    end
  end

  always_ff @(posedge write_clk) begin
    wr_addr <= send_addr;
  end

  // DESCRIPTOR
  // A section's descriptor is filled once its last word is sent, one a cycle, the
  // older slot first. The framer reads a word at least four cycles after the fill,
  // well after the two register stages above have written it. The count compare is
  // made one cycle ahead, to keep it off the grant path.
  logic [1:0] complete_soon;

  assign written_soon[0] = arrive[0];
  assign written_soon[1] = !arrive[0] && (arrive[1] || pop);

  for (genvar slot = 0; slot < 2; slot++) begin : g_complete
    assign complete_soon[slot] = slot_active[slot] && !(desc_fill && fill_slot == 1'(slot))
                              && (slot_ended[slot] || finish[slot])
                              && slot_issued[slot] + 7'(written_soon[slot])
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
  assign desc_fill_data = {slot_arrived[fill_slot], slot_lane[fill_slot], slot_tag[fill_slot]};

  // CHECKS
  // The staged reset is unknown for its first cycles in a four-state simulation, so
  // the check waits for a known release.
  hold_bound : assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) !(push && hold_level == HOLD_BITS'(LEAD)));

endmodule
