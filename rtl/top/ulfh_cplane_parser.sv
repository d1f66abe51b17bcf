// C-plane parser: filters eCPRI type 1 messages and sorts their sections by target slot.
module ulfh_cplane_parser (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_async_n,
    input  logic        test_mode,
    input  logic        enable,
    input  logic        bist_mode,

    // C-PLANE STREAM
    input  logic [63:0] cp_tdata,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]  cp_tkeep,       // only byte 1 of the last beat decides the length
    // verilator lint_on UNUSEDSIGNAL
    input  logic        cp_tvalid,
    input  logic        cp_tlast,
    output logic        cp_tready,

    // TIMING
    input  logic [17:0] stamp_slot_id,
    input  logic [3:0]  stamp_symbol,
    input  logic        stamp_valid,
    output logic        stamp_hold,

    // SLICE TABLE CLIENT
    output logic        slice_req,
    output logic [5:0]  slice_index,
    input  logic        slice_grant,
    input  logic        slice_valid,
    input  logic [1:0]  slice_data,     // entry bits: valid, class

    // SECTION STORES
    output logic [51:0] entry,
    output logic [1:0]  list_push,      // immediate list of the slot's parity
    input  logic [1:0]  list_full,
    output logic        queue_push,
    input  logic        queue_full,
    input  logic        queue_busy,     // a scan runs
    output logic        queue_owed,     // an accepted pending message has sections still to move

    // MESSAGE RESULT
    output logic        msg_accepted,
    output logic        msg_dropped,
    output logic [7:0]  msg_sections,
    output logic [7:0]  msg_late,
    output logic [7:0]  msg_slice,
    output logic        section_full    // a section dropped at the full pending queue
);

    // INPUT BUFFER
    // Two entries behind a registered ready keep the stream at one beat a cycle.
    logic [65:0] buffer [2];    // tlast, tkeep[1], tdata
    logic [1:0]  buffer_count;
    logic [1:0]  buffer_count_next;
    logic        buffer_write;
    logic        buffer_read;
    logic        ready_q;
    logic        beat_in;
    logic        beat_take;
    logic        store_hold;
    logic [2:0]  port_beat;
    logic [2:0]  port_beat_next;
    logic        port_open;

    assign cp_tready = ready_q & rst_async_n;
    assign beat_in   = cp_tvalid & cp_tready;

    assign buffer_count_next = buffer_count + {1'b0, beat_in} - {1'b0, beat_take};

    // While an immediate message moves, or a pending one waits for a scan, the port takes only
    // the next message's beats 0 to 4, which hold its header and at most its first section. A
    // message that passes the checks has its cp_tlast on beat 5 or later, so it is taken and
    // classified only after the move.
    always_comb begin
        if (!beat_in)
            port_beat_next = port_beat;
        else if (cp_tlast)
            port_beat_next = 3'd0;
        else if (port_beat == 3'd5)
            port_beat_next = 3'd5;
        else
            port_beat_next = port_beat + 3'd1;
    end

    assign port_open = !store_hold || (port_beat_next < 3'd5);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffer_count <= 2'd0;
            buffer_write <= 1'b0;
            buffer_read  <= 1'b0;
            ready_q      <= 1'b0;
            port_beat    <= 3'd0;
        end else begin
            buffer_count <= buffer_count_next;
            ready_q      <= (buffer_count_next < 2'd2) && !bist_mode && port_open;
            port_beat    <= port_beat_next;
            if (beat_in)
                buffer_write <= ~buffer_write;
            if (beat_take)
                buffer_read <= ~buffer_read;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffer[0] <= 66'd0;
            buffer[1] <= 66'd0;
        end else if (beat_in) begin
            buffer[buffer_write] <= {cp_tlast, cp_tkeep[1], cp_tdata};
        end
    end

    // BEAT STAGE
    logic        s1_valid;
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0] s1_data;       // filterIndex and payloadVersion bits are ignored
    // verilator lint_on UNUSEDSIGNAL
    logic        s1_keep;
    logic        s1_last;
    logic [8:0]  s1_beat;
    logic [8:0]  beat_count;
    logic        s1_move;
    logic        s2_free;

    assign s1_move   = s1_valid & s2_free;
    assign beat_take = (buffer_count != 2'd0) & (~s1_valid | s1_move);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid   <= 1'b0;
            s1_data    <= 64'd0;
            s1_keep    <= 1'b0;
            s1_last    <= 1'b0;
            s1_beat    <= 9'd0;
            beat_count <= 9'd0;
        end else begin
            if (beat_take) begin
                s1_valid <= 1'b1;
                {s1_last, s1_keep, s1_data} <= buffer[buffer_read];
                s1_beat <= beat_count;
                if (buffer[buffer_read][65])
                    beat_count <= 9'd0;
                else if (beat_count != 9'd511)
                    beat_count <= beat_count + 9'd1;
            end else if (s1_move) begin
                s1_valid <= 1'b0;
            end
        end
    end

    // HEADER FIELDS
    logic       header_ok;
    logic [4:0] rtc_sector;
    logic       rtc_carrier;
    logic [7:0] hdr_frame;
    logic [3:0] hdr_subframe;
    logic [5:0] hdr_slot;
    logic [5:0] hdr_symbol;
    logic [7:0] hdr_sections;

    assign rtc_sector   = s1_data[52:48];
    assign rtc_carrier  = s1_data[62];
    assign hdr_frame    = s1_data[31:24];
    assign hdr_subframe = s1_data[39:36];
    assign hdr_slot     = {s1_data[35:32], s1_data[47:46]};
    assign hdr_symbol   = s1_data[45:40];
    assign hdr_sections = s1_data[55:48];

    always_comb begin
        case (s1_beat)
            9'd1: header_ok = (s1_data[47:32] == 16'h0081);
            9'd2: header_ok = (s1_data[15:0] == 16'hFEAE) && (s1_data[23:20] == 4'h1) && (s1_data[31:24] == 8'h02);
            9'd3: header_ok = !s1_data[23] && (hdr_sections != 8'd0) && (s1_data[63:56] == 8'h01) && (hdr_subframe <= 4'd9) && (hdr_slot <= 6'd1) && (hdr_symbol <= 6'd13);
            default: header_ok = 1'b1;
        endcase
    end

    // MESSAGE STATE
    logic        msg_enable;
    logic        msg_ok;
    logic [5:0]  msg_slice_id;
    logic        msg_carrier;
    logic [17:0] msg_slot_id;
    logic [3:0]  msg_symbol;
    logic [7:0]  msg_count;
    logic [8:0]  last_section_beat;
    logic        section_beat;
    logic        length_ok;

    assign last_section_beat = {1'b0, msg_count} + 9'd3;
    assign section_beat      = (s1_beat >= 9'd4) && (s1_beat <= last_section_beat);
    assign length_ok         = (s1_beat > last_section_beat + 9'd1) || ((s1_beat == last_section_beat + 9'd1) && s1_keep);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            msg_enable   <= 1'b0;
            msg_ok       <= 1'b0;
            msg_slice_id <= 6'd0;
            msg_carrier  <= 1'b0;
            msg_slot_id  <= 18'd0;
            msg_symbol   <= 4'd0;
            msg_count    <= 8'd0;
        end else if (s1_move) begin
            if (s1_beat == 9'd0) begin
                msg_enable <= enable;
                msg_ok     <= 1'b1;
            end else begin
                msg_ok <= msg_ok & header_ok;
            end
            if (s1_beat == 9'd2) begin
                msg_slice_id <= {rtc_sector, s1_data[63]};
                msg_carrier  <= rtc_carrier;
            end
            if (s1_beat == 9'd3) begin
                msg_slot_id <= {hdr_frame, hdr_subframe, hdr_slot};
                msg_symbol  <= hdr_symbol[3:0];
                msg_count   <= hdr_sections;
            end
        end
    end

    // SLICE LOOKUP
    // The request goes out while beat 2 is still in this stage, so the entry is back before section 0 needs it.
    logic slice_pending;
    logic slice_ready;
    logic slice_entry_valid;
    logic slice_entry_class;
    logic lookup_now;

    assign lookup_now  = s1_valid && (s1_beat == 9'd2) && msg_enable && msg_ok;
    assign slice_req   = lookup_now | slice_pending;
    assign slice_index = lookup_now ? {rtc_sector, s1_data[63]} : msg_slice_id;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slice_pending     <= 1'b0;
            slice_ready       <= 1'b0;
            slice_entry_valid <= 1'b0;
            slice_entry_class <= 1'b0;
        end else begin
            if (slice_req && slice_grant)
                slice_pending <= 1'b0;
            else if (lookup_now && s1_move)
                slice_pending <= 1'b1;
            else if (s1_move && s1_last)
                slice_pending <= 1'b0;
            if (lookup_now && s1_move)
                slice_ready <= 1'b0;
            else if (slice_valid)
                slice_ready <= 1'b1;
            if (slice_valid) begin
                slice_entry_valid <= slice_data[0];
                slice_entry_class <= slice_data[1];
            end
        end
    end

    // MESSAGE TIME
    // The timing stamp is frozen from the edge that takes cp_tlast until that beat leaves the
    // section stage, where the message is classified. A good message has at least six beats,
    // so its cp_tlast cannot be taken before the previous message's last beat has left it.
    logic s2_last_move;

    always_ff @(posedge clk) begin
        if (!rst_n)
            stamp_hold <= 1'b0;
        else
            stamp_hold <= (stamp_hold && !s2_last_move) || (beat_in && cp_tlast);
    end

    // MESSAGE CLASS
    logic [12:0] ahead;
    logic        fresh_list;
    logic        fresh_queue;
    logic        on_time;

    assign on_time = ({1'b0, msg_symbol} >= ({1'b0, stamp_symbol} + 5'd2));

    always_comb begin
        fresh_list  = 1'b0;
        fresh_queue = 1'b0;
        if (stamp_valid) begin
            if (ahead == 13'd0)
                fresh_list = on_time;
            else if (ahead == 13'd1)
                fresh_list = 1'b1;
            else if (ahead < 13'd2560)
                fresh_queue = 1'b1;
        end
    end

    // SECTION STAGE
    logic       s2_valid;
    logic       s2_end;
    logic       s2_good;
    logic       s2_enable;
    logic [9:0] s2_start_prb;
    logic [7:0] s2_num_prb;
    logic [3:0] s2_num_symbol;
    logic       s2_move;
    logic       s2_wait;
    logic       s2_active;
    logic       s2_blocked;
    logic       end_block;
    logic       store_room;

    // A last beat waits here while a message moves, a section while the store is full.
    assign s2_active    = msg_enable && msg_ok;
    assign s2_wait      = s2_valid && !s2_end && s2_active && !slice_ready;
    assign s2_blocked   = s2_end ? end_block : !store_room;
    assign s2_move      = s2_valid && !s2_wait && !s2_blocked;
    assign s2_free      = !s2_valid || s2_move;
    assign s2_last_move = s2_move && s2_end;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_valid      <= 1'b0;
            s2_end        <= 1'b0;
            s2_good       <= 1'b0;
            s2_enable     <= 1'b0;
            s2_start_prb  <= 10'd0;
            s2_num_prb    <= 8'd0;
            s2_num_symbol <= 4'd0;
        end else if (s2_free) begin
            s2_valid      <= s1_move && (s1_last || (section_beat && msg_enable && msg_ok));
            s2_end        <= s1_last;
            s2_good       <= msg_ok && (s1_beat >= 9'd4) && length_ok;
            s2_enable     <= msg_enable;
            s2_start_prb  <= {s1_data[25:24], s1_data[39:32]};
            s2_num_prb    <= s1_data[47:40];
            s2_num_symbol <= s1_data[59:56];
        end
    end

    // CLIPPING
    logic [8:0] prb_room;
    logic [4:0] symbol_room;
    logic [8:0] prb_count;
    logic [3:0] symbol_count;

    assign prb_room    = 9'd273 - s2_start_prb[8:0];
    assign symbol_room = 5'd14 - {1'b0, msg_symbol};

    always_comb begin
        if ((s2_num_prb == 8'd0) || ({1'b0, s2_num_prb} > prb_room))
            prb_count = prb_room;
        else
            prb_count = {1'b0, s2_num_prb};
        if ({1'b0, s2_num_symbol} > symbol_room)
            symbol_count = symbol_room[3:0];
        else
            symbol_count = s2_num_symbol;
    end

    // DISPATCH STAGE
    logic        s3_valid;
    logic        s3_end;
    logic        s3_good;
    logic        s3_enable;
    logic        s3_empty;
    logic        s3_final_list;     // class at the last beat
    logic        s3_final_queue;
    logic        s3_slice_valid;
    logic        s3_class;
    logic [8:0]  s3_start_prb;
    logic [8:0]  s3_prb_count;
    logic [3:0]  s3_symbol_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s3_valid        <= 1'b0;
            s3_end          <= 1'b0;
            s3_good         <= 1'b0;
            s3_enable       <= 1'b0;
            s3_empty        <= 1'b0;
            s3_final_list   <= 1'b0;
            s3_final_queue  <= 1'b0;
            s3_slice_valid  <= 1'b0;
            s3_class        <= 1'b0;
            s3_start_prb    <= 9'd0;
            s3_prb_count    <= 9'd0;
            s3_symbol_count <= 4'd0;
        end else begin
            s3_valid <= s2_move;
            if (s2_move) begin
                s3_end          <= s2_end;
                s3_good         <= s2_good;
                s3_enable       <= s2_enable;
                s3_empty        <= (s2_start_prb > 10'd272) || (s2_num_symbol == 4'd0);
                s3_final_list   <= fresh_list;
                s3_final_queue  <= fresh_queue;
                s3_slice_valid  <= slice_entry_valid;
                s3_class        <= slice_entry_class;
                s3_start_prb    <= s2_start_prb[8:0];
                s3_prb_count    <= prb_count;
                s3_symbol_count <= symbol_count;
            end
        end
    end

    // TARGET SLOT
    // Only the last beat needs the distance. It comes at least two beats after the header
    // beat that gives the slot, so the distance is ready for it.
    ulfh_slot_distance u_distance (
        .clk      (clk),
        .rst_n    (rst_n),
        .from_id  (stamp_slot_id),
        .to_id    (msg_slot_id),
        .distance (ahead)
    );

    // MESSAGE STORE
    // Every section that writes something waits here until its message has passed the
    // length check and been classified at its last beat. The store is a FIFO: while one
    // message moves out, the next one's sections may come in behind it, and its last beat
    // waits in the section stage until the move has ended.
    logic        section;
    logic        store_write;
    logic        store_read;
    logic [7:0]  write_ptr;
    logic [7:0]  read_ptr;
    logic [8:0]  used;
    logic [7:0]  open_count;    // sections of the message being parsed
    logic [21:0] read_section;

    assign section     = s3_valid && !s3_end && !bist_mode;
    assign store_write = section && s3_slice_valid && !s3_empty;
    assign store_room  = (used + {8'd0, store_write}) < 9'd256;

    ulfh_message_store u_store (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .write         (store_write),
        .write_index   (write_ptr),
        .write_section ({s3_start_prb, s3_prb_count, s3_symbol_count}),
        .read          (store_read),
        .read_index    (read_ptr),
        .read_section  (read_section)
    );

    // Message fields, held once a message. They are taken with each section, because the
    // next message's header beats may pass the beat stage before the end is known.
    logic [17:0] open_slot_id;
    logic        open_carrier;
    logic [5:0]  open_slice_id;
    logic        open_class;
    logic [3:0]  open_symbol;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open_slot_id  <= 18'd0;
            open_carrier  <= 1'b0;
            open_slice_id <= 6'd0;
            open_class    <= 1'b0;
            open_symbol   <= 4'd0;
        end else if (store_write) begin
            open_slot_id  <= msg_slot_id;
            open_carrier  <= msg_carrier;
            open_slice_id <= msg_slice_id;
            open_class    <= s3_class;
            open_symbol   <= msg_symbol;
        end
    end

    // MESSAGE END
    logic message_end;
    logic accept;
    logic late;
    logic start_move;
    logic start_list;
    logic will_list;
    logic will_wait;
    logic queue_wait;
    logic pending_end;
    logic has_sections;

    assign message_end  = s3_valid && s3_end;
    assign accept       = message_end && s3_good && s3_enable && !bist_mode;
    assign late         = !s3_final_list && !s3_final_queue;
    assign start_move   = accept && !late && (open_count != 8'd0);
    assign start_list   = start_move && s3_final_list;

    // The same decisions for a last beat still in the section stage: for the registered
    // ready, and for the expander, which holds a scan back for a pending message.
    assign has_sections = s2_valid && s2_end && s2_good && s2_enable && !bist_mode
                          && ((open_count != 8'd0) || store_write);
    assign will_list    = has_sections && fresh_list && s2_move;
    assign will_wait    = has_sections && fresh_queue && s2_move && queue_busy;
    assign pending_end  = has_sections && fresh_queue;

    // MOVE
    // Sections leave the store in order, about one a cycle, through its registered read. An
    // immediate message waits while its list is full, a pending one while a scan runs.
    logic        moving;
    logic        move_queue;
    logic        move_bank;
    logic        move_taken;    // a section of the move has left
    logic [7:0]  move_left;     // sections still to read
    logic        read_valid;
    logic        read_more;
    logic        take;
    logic        move_done;
    logic        drop_open;
    logic [17:0] move_slot_id;
    logic        move_carrier;
    logic [5:0]  move_slice_id;
    logic        move_class;
    logic [3:0]  move_symbol;

    assign read_more  = moving ? (move_left != 8'd0) : start_move;
    assign take       = read_valid && (move_queue ? !queue_busy : !list_full[move_bank]);
    assign store_read = read_more && (!read_valid || take);
    assign move_done  = moving && take && (move_left == 8'd0);
    assign drop_open  = message_end && !start_move;
    assign end_block  = moving || message_end;
    assign queue_wait = ((start_move && s3_final_queue) || (moving && move_queue && !move_done)) && queue_busy;
    assign store_hold = will_list || start_list || (moving && !move_queue && !move_done) || will_wait || queue_wait;

    always_ff @(posedge clk) begin
        if (!rst_n || bist_mode) begin
            moving     <= 1'b0;
            move_queue <= 1'b0;
            move_bank  <= 1'b0;
            move_taken <= 1'b0;
            move_left  <= 8'd0;
            read_valid <= 1'b0;
            read_ptr   <= 8'd0;
            write_ptr  <= 8'd0;
            used       <= 9'd0;
            open_count <= 8'd0;
        end else begin
            if (start_move) begin
                moving     <= 1'b1;
                move_queue <= s3_final_queue;
                move_bank  <= open_slot_id[0];
                move_taken <= 1'b0;
                move_left  <= open_count - 8'd1;
            end else begin
                if (move_done)
                    moving <= 1'b0;
                if (take)
                    move_taken <= 1'b1;
                if (store_read)
                    move_left <= move_left - 8'd1;
            end

            if (store_read)
                read_valid <= 1'b1;
            else if (take)
                read_valid <= 1'b0;

            if (store_read)
                read_ptr <= read_ptr + 8'd1;

            if (drop_open)
                write_ptr <= read_ptr;
            else if (store_write)
                write_ptr <= write_ptr + 8'd1;

            if (drop_open)
                used <= 9'd0;
            else
                used <= used + {8'd0, store_write} - {8'd0, store_read};

            if (message_end)
                open_count <= 8'd0;
            else if (store_write)
                open_count <= open_count + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            move_slot_id  <= 18'd0;
            move_carrier  <= 1'b0;
            move_slice_id <= 6'd0;
            move_class    <= 1'b0;
            move_symbol   <= 4'd0;
        end else if (start_move) begin
            move_slot_id  <= open_slot_id;
            move_carrier  <= open_carrier;
            move_slice_id <= open_slice_id;
            move_class    <= open_class;
            move_symbol   <= open_symbol;
        end
    end

    assign entry = {move_slot_id, move_carrier, move_slice_id, move_class, read_section[21:13],
                    read_section[12:4], move_symbol, read_section[3:0]};

    assign list_push[0] = take && !move_queue && !move_bank;
    assign list_push[1] = take && !move_queue && move_bank;
    assign queue_push   = take && move_queue && !queue_full;
    assign section_full = take && move_queue && queue_full;

    // Registered for the expander. The cycle it lags is covered by the queue's busy flag,
    // which includes the scan start, and by the slot strobe's distance from any scan start.
    always_ff @(posedge clk) begin
        if (!rst_n || bist_mode)
            queue_owed <= 1'b0;
        else
            queue_owed <= pending_end || (start_move && s3_final_queue) || (moving && move_queue && !move_done);
    end

    // MESSAGE COUNTS
    logic [7:0] slice_count;

    always_ff @(posedge clk) begin
        if (!rst_n)
            slice_count <= 8'd0;
        else if (message_end)
            slice_count <= 8'd0;
        else if (section && !s3_slice_valid)
            slice_count <= slice_count + 8'd1;
    end

    assign msg_accepted = accept;
    assign msg_dropped  = message_end && !s3_good && s3_enable && !bist_mode;
    assign msg_sections = msg_count;
    assign msg_late     = late ? open_count : 8'd0;
    assign msg_slice    = slice_count;

    // CHECKS
    // An immediate message's move, or a pending one that waits for a scan, starts with at
    // most three beats of the next message taken, and no later beat than its fifth is taken
    // before the move ends.
    logic list_move;

    assign list_move = start_list || (moving && !move_queue) || queue_wait;

    header_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (start_list || (start_move && queue_wait)) |-> (port_beat <= 3'd3));
    no_tlast_in_move : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(beat_in && list_move && (port_beat == 3'd5)));
    end_after_move : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(message_end && moving));
    store_in_bounds : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(store_write && (used == 9'd256)));
    message_in_bounds : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(store_write && (open_count == 8'd255)));
    push_after_end : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ((list_push != 2'b00) || queue_push) |-> moving);
    push_with_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !((list_push & list_full) != 2'b00) && !(queue_push && queue_busy));
    // A scan never runs while a pending message is in the queue in part.
    whole_before_scan : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(queue_busy && moving && move_queue && move_taken && !move_done));

endmodule
