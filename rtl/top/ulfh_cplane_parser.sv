// C-plane parser: filters eCPRI type 1 messages and sorts their sections by target slot.
module ulfh_cplane_parser (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_async_n,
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
    output logic        list_push,
    input  logic        list_full,
    input  logic        list_released,
    output logic        list_commit,
    output logic        list_rollback,
    output logic        queue_push,
    input  logic        queue_full,
    output logic        queue_commit,
    output logic        queue_rollback,
    output logic        queue_rescan,

    // MESSAGE RESULT
    output logic        msg_accepted,
    output logic        msg_dropped,
    output logic [7:0]  msg_sections,
    output logic [7:0]  msg_late,
    output logic [7:0]  msg_full,
    output logic [7:0]  msg_slice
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

    assign cp_tready = ready_q & rst_async_n;
    assign beat_in   = cp_tvalid & cp_tready;

    assign buffer_count_next = buffer_count + {1'b0, beat_in} - {1'b0, beat_take};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffer_count <= 2'd0;
            buffer_write <= 1'b0;
            buffer_read  <= 1'b0;
            ready_q      <= 1'b0;
        end else begin
            buffer_count <= buffer_count_next;
            ready_q      <= (buffer_count_next < 2'd2) && !bist_mode;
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
    // Sections are staged by the class of the first one: the immediate list if immediate,
    // else the pending queue. The class that counts is taken again with the last beat.
    logic [12:0] ahead;
    logic        distance_stale;
    logic        class_known;
    logic        class_list;
    logic        fresh_list;
    logic        fresh_queue;
    logic        on_time;
    logic        section_list;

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

    assign section_list = class_known ? class_list : fresh_list;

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
    logic       s3_free;

    assign s2_active    = msg_enable && msg_ok;
    assign s2_wait      = s2_valid && !s2_end && s2_active && (!slice_ready || (!class_known && distance_stale));
    assign s2_move      = s2_valid && !s2_wait && s3_free;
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

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            distance_stale <= 1'b1;
            class_known    <= 1'b0;
            class_list     <= 1'b0;
        end else begin
            distance_stale <= s1_move && (s1_beat == 9'd3);
            if (s2_last_move) begin
                class_known <= 1'b0;
            end else if (s2_move && !class_known) begin
                class_known <= 1'b1;
                class_list  <= fresh_list;
            end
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
    logic        s3_list;           // staged in the list, for the last beat the whole message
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
            s3_list         <= 1'b0;
            s3_final_list   <= 1'b0;
            s3_final_queue  <= 1'b0;
            s3_slice_valid  <= 1'b0;
            s3_class        <= 1'b0;
            s3_start_prb    <= 9'd0;
            s3_prb_count    <= 9'd0;
            s3_symbol_count <= 4'd0;
        end else if (s3_free) begin
            s3_valid        <= s2_move;
            s3_end          <= s2_end;
            s3_good         <= s2_good;
            s3_enable       <= s2_enable;
            s3_empty        <= (s2_start_prb > 10'd272) || (s2_num_symbol == 4'd0);
            s3_list         <= section_list;
            s3_final_list   <= fresh_list;
            s3_final_queue  <= fresh_queue;
            s3_slice_valid  <= slice_entry_valid;
            s3_class        <= slice_entry_class;
            s3_start_prb    <= s2_start_prb[8:0];
            s3_prb_count    <= prb_count;
            s3_symbol_count <= symbol_count;
        end
    end

    // TARGET SLOT
    // The header beat feeds the distance directly, so it is ready for the first section.
    logic [17:0] target_id;

    assign target_id = (s1_valid && (s1_beat == 9'd3)) ? {hdr_frame, hdr_subframe, hdr_slot} : msg_slot_id;

    ulfh_slot_distance u_distance (
        .clk      (clk),
        .rst_n    (rst_n),
        .from_id  (stamp_slot_id),
        .to_id    (target_id),
        .distance (ahead)
    );

    // SECTION DISPATCH
    // A section for a full immediate list waits here and holds the stages behind it; only
    // the pending queue drops when full.
    logic section;
    logic section_go;
    logic writes;
    logic s3_hold;

    assign section    = s3_valid && !s3_end && !bist_mode;
    assign writes     = s3_slice_valid && !s3_empty;
    assign s3_hold    = section && writes && s3_list && list_full;
    assign s3_free    = !s3_hold;
    assign section_go = section && !s3_hold;

    assign entry = {msg_slot_id, msg_carrier, msg_slice_id, s3_class, s3_start_prb, s3_prb_count, msg_symbol, s3_symbol_count};

    assign list_push  = section && writes && s3_list && !list_full;
    assign queue_push = section && writes && !s3_list && !queue_full;

    // MESSAGE COUNTS
    logic [7:0] msg_writes;
    logic [7:0] msg_refused;
    logic       msg_queued;
    logic       message_end;

    assign message_end = s3_valid && s3_end;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            msg_writes  <= 8'd0;
            msg_refused <= 8'd0;
            msg_queued  <= 1'b0;
            msg_slice   <= 8'd0;
        end else if (message_end) begin
            msg_writes  <= 8'd0;
            msg_refused <= 8'd0;
            msg_queued  <= 1'b0;
            msg_slice   <= 8'd0;
        end else if (section_go) begin
            if (writes)
                msg_writes <= msg_writes + 8'd1;
            if (queue_push)
                msg_queued <= 1'b1;
            if (writes && !s3_list && queue_full)
                msg_refused <= msg_refused + 8'd1;
            if (!s3_slice_valid)
                msg_slice <= msg_slice + 8'd1;
        end
    end

    // MESSAGE END
    // A message is kept where it was staged if its class at the end allows it. A queued
    // message that turned immediate stays in the queue and asks the expander for a further
    // scan. Entries that the list has released early cannot be taken back, so they are kept.
    // The queue hears only of messages with entries in it, because its rewrite goes ahead
    // only without such entries and must not meet a commit or rollback.
    logic accept;
    logic keep_list;
    logic keep_queue;
    logic late;

    assign accept     = message_end && s3_good && s3_enable && !bist_mode;
    assign keep_list  = s3_list && (s3_final_list || list_released);
    assign keep_queue = !s3_list && (s3_final_list || s3_final_queue);
    assign late       = !keep_list && !keep_queue;

    assign list_commit    = accept && keep_list;
    assign list_rollback  = message_end && !list_commit;
    assign queue_commit   = accept && keep_queue && msg_queued;
    assign queue_rollback = message_end && msg_queued && !queue_commit;
    assign queue_rescan   = queue_commit && s3_final_list;

    assign msg_accepted = accept;
    assign msg_dropped  = message_end && !s3_good && s3_enable && !bist_mode;
    assign msg_sections = msg_count;
    assign msg_late     = late ? msg_writes : 8'd0;
    assign msg_full     = late ? 8'd0 : msg_refused;

endmodule
