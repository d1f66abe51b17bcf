// C-plane ingress: timing, parser, section stores, map expander and slice table.
module ulfh_ingress (
    input  logic        clk_core,
    input  logic        clk_reg,
    input  logic        rst_n,
    input  logic        rst_async_n,
    input  logic        rst_reg_n,
    input  logic        test_mode,

    // C-PLANE STREAM
    input  logic [63:0] cp_tdata,
    input  logic [7:0]  cp_tkeep,
    input  logic        cp_tvalid,
    input  logic        cp_tlast,
    output logic        cp_tready,

    // SYMBOL TIMING
    input  logic        tim_strobe,
    input  logic [7:0]  tim_frame,
    input  logic [3:0]  tim_subframe,
    input  logic [5:0]  tim_slot,
    input  logic [3:0]  tim_symbol,
    output logic [17:0] tm_slot_id,
    output logic [17:0] tm_prev_slot_id,

    // MAP WRITES TO THE LANES
    output logic [3:0]  mw_valid,
    output logic [3:0]  mw_bank,
    output logic [31:0] mw_addr,
    output logic [63:0] mw_mask,
    output logic [31:0] mw_field,
    output logic [3:0]  mw_clear,
    output logic [7:0]  mw_open,
    input  logic [3:0]  mw_credit,
    input  logic [7:0]  mw_idle,

    // SLICE TABLE
    input  logic        slice_wr_en,
    input  logic [5:0]  slice_wr_index,
    input  logic [63:0] slice_wr_data,
    input  logic        slice_rd_req,
    input  logic [5:0]  slice_rd_index,
    output logic        slice_rd_grant,
    output logic        slice_rd_valid,
    output logic [63:0] slice_rd_data,
    input  logic        slice_reg_req,
    input  logic [5:0]  slice_reg_index,
    output logic        slice_reg_grant,
    output logic        slice_reg_valid,
    output logic [63:0] slice_reg_data,

    input  logic        cfg_enable,

    // EVENTS
    output logic        ev_cp_msg,
    output logic        ev_cp_section,
    output logic        ev_drop_late,
    output logic        ev_drop_full,
    output logic        ev_drop_bad,
    output logic        ev_drop_slice,
    output logic        ev_map_timeout,

    // MBIST
    input  logic        bist_mode,
    input  logic        bist_start,
    output logic        bist_done,
    output logic [1:0]  bist_fail
);

    // CORE RESET STAGE
    logic [6:0] core_rst_n;   // ingress, timing, parser, list, pending queue, expander, slice table

    ulfh_reset_stage #(
        .COPIES(7)
    ) u_reset_stage (
        .clk_core  (clk_core),
        .test_mode (test_mode),
        .rst_in_n  (rst_n),
        .rst_n     (core_rst_n)
    );

    // MBIST CONTROL
    // Mode and start come from the register block at the far end of the strip, so they
    // pass a local flop before any use here.
    logic mbist_mode;
    logic mbist_start;

    always_ff @(posedge clk_core) begin
        if (!core_rst_n[0]) begin
            mbist_mode  <= 1'b0;
            mbist_start <= 1'b0;
        end else begin
            mbist_mode  <= bist_mode;
            mbist_start <= bist_start;
        end
    end

    // TIMING
    logic [17:0] next_slot_id;
    logic        symbol_strobe;
    logic        slot_strobe;
    logic        stamp_hold;
    logic [17:0] stamp_slot_id;
    logic [3:0]  stamp_symbol;
    logic        stamp_valid;

    ulfh_timing u_timing (
        .clk           (clk_core),
        .rst_n         (core_rst_n[1]),
        .tim_strobe    (tim_strobe),
        .tim_frame     (tim_frame),
        .tim_subframe  (tim_subframe),
        .tim_slot      (tim_slot),
        .tim_symbol    (tim_symbol),
        .slot_id       (tm_slot_id),
        .prev_slot_id  (tm_prev_slot_id),
        .next_slot_id  (next_slot_id),
        .symbol_strobe (symbol_strobe),
        .slot_strobe   (slot_strobe),
        .stamp_hold    (stamp_hold),
        .stamp_slot_id (stamp_slot_id),
        .stamp_symbol  (stamp_symbol),
        .stamp_valid   (stamp_valid)
    );

    // PARSER
    logic        parse_req;
    logic [5:0]  parse_index;
    logic        parse_grant;
    logic        parse_valid;
    logic [63:0] slice_data;
    logic [51:0] entry;
    logic [1:0]  list_push;
    logic [1:0]  list_full;
    logic        queue_push;
    logic        queue_full;
    logic        queue_busy;
    logic        queue_owed;
    logic        msg_accepted;
    logic        msg_dropped;
    logic [7:0]  msg_sections;
    logic [7:0]  msg_late;
    logic [7:0]  msg_slice;
    logic        section_full;

    ulfh_cplane_parser u_parser (
        .clk           (clk_core),
        .rst_n         (core_rst_n[2]),
        .rst_async_n   (rst_async_n),
        .test_mode     (test_mode),
        .enable        (cfg_enable && !mbist_mode),
        .bist_mode     (mbist_mode),
        .cp_tdata      (cp_tdata),
        .cp_tkeep      (cp_tkeep),
        .cp_tvalid     (cp_tvalid),
        .cp_tlast      (cp_tlast),
        .cp_tready     (cp_tready),
        .stamp_slot_id (stamp_slot_id),
        .stamp_symbol  (stamp_symbol),
        .stamp_valid   (stamp_valid),
        .stamp_hold    (stamp_hold),
        .slice_req     (parse_req),
        .slice_index   (parse_index),
        .slice_grant   (parse_grant),
        .slice_valid   (parse_valid),
        .slice_data    (slice_data[1:0]),
        .entry         (entry),
        .list_push     (list_push),
        .list_full     (list_full),
        .queue_push    (queue_push),
        .queue_full    (queue_full),
        .queue_busy    (queue_busy),
        .queue_owed    (queue_owed),
        .msg_accepted  (msg_accepted),
        .msg_dropped   (msg_dropped),
        .msg_sections  (msg_sections),
        .msg_late      (msg_late),
        .msg_slice     (msg_slice),
        .section_full  (section_full)
    );

    // IMMEDIATE LISTS
    // One for each slot parity, so a section for the current slot never waits behind one
    // for the coming slot.
    logic [1:0]       list_valid;
    logic [1:0][51:0] list_entry;
    logic [1:0]       list_pop;

    for (genvar b = 0; b < 2; b++) begin : g_list
        ulfh_immediate_list u_list (
            .clk        (clk_core),
            .rst_n      (core_rst_n[3]),
            .test_mode  (test_mode),
            .flush      (mbist_mode),
            .push       (list_push[b]),
            .push_entry (entry),
            .full       (list_full[b]),
            .head_valid (list_valid[b]),
            .head_entry (list_entry[b]),
            .pop        (list_pop[b])
        );
    end

    // PENDING QUEUE
    logic        scan_start;
    logic        scan_done;
    logic        scan_valid;
    logic [51:0] scan_entry;
    logic        scan_ready;
    logic        scan_late;
    logic        queue_bist_done;
    logic        queue_bist_fail;

    ulfh_pending_queue u_queue (
        .clk            (clk_core),
        .rst_n          (core_rst_n[4]),
        .test_mode      (test_mode),
        .push           (queue_push),
        .push_entry     (entry),
        .full           (queue_full),
        .busy           (queue_busy),
        .scan_start     (scan_start),
        .coming_slot_id (next_slot_id),
        .scan_done      (scan_done),
        .out_valid      (scan_valid),
        .out_entry      (scan_entry),
        .out_ready      (scan_ready),
        .drop_late      (scan_late),
        .bist_mode      (mbist_mode),
        .bist_start     (mbist_start),
        .bist_done      (queue_bist_done),
        .bist_fail      (queue_bist_fail)
    );

    // MAP EXPANDER
    logic [1:0] list_late;

    ulfh_map_expander u_expander (
        .clk           (clk_core),
        .rst_n         (core_rst_n[5]),
        .test_mode     (test_mode),
        .bist_mode     (mbist_mode),
        .slot_strobe   (slot_strobe),
        .symbol_strobe (symbol_strobe),
        .slot_id       (tm_slot_id),
        .next_slot_id  (next_slot_id),
        .list_valid    (list_valid),
        .list_entry    (list_entry),
        .list_pop      (list_pop),
        .queue_owed    (queue_owed),
        .scan_start    (scan_start),
        .scan_done     (scan_done),
        .scan_valid    (scan_valid),
        .scan_entry    (scan_entry),
        .scan_ready    (scan_ready),
        .mw_valid      (mw_valid),
        .mw_bank       (mw_bank),
        .mw_addr       (mw_addr),
        .mw_mask       (mw_mask),
        .mw_field      (mw_field),
        .mw_clear      (mw_clear),
        .mw_open       (mw_open),
        .mw_credit     (mw_credit),
        .mw_idle       (mw_idle),
        .drop_late     (list_late),
        .map_timeout   (ev_map_timeout)
    );

    // SLICE TABLE
    logic table_bist_done;
    logic table_bist_fail;

    ulfh_slice_table u_slice_table (
        .clk_core    (clk_core),
        .rst_n       (core_rst_n[6]),
        .clk_reg     (clk_reg),
        .rst_reg_n   (rst_reg_n),
        .test_mode   (test_mode),
        .wr_en       (slice_wr_en),
        .wr_index    (slice_wr_index),
        .wr_data     (slice_wr_data),
        .frame_req   (slice_rd_req),
        .frame_index (slice_rd_index),
        .frame_grant (slice_rd_grant),
        .frame_valid (slice_rd_valid),
        .parse_req   (parse_req),
        .parse_index (parse_index),
        .parse_grant (parse_grant),
        .parse_valid (parse_valid),
        .reg_req     (slice_reg_req),
        .reg_index   (slice_reg_index),
        .reg_grant   (slice_reg_grant),
        .reg_valid   (slice_reg_valid),
        .read_data   (slice_data),
        .bist_mode   (mbist_mode),
        .bist_start  (mbist_start),
        .bist_done   (table_bist_done),
        .bist_fail   (table_bist_fail)
    );

    assign slice_rd_data  = slice_data;
    assign slice_reg_data = slice_data;

    // EVENTS
    // Section counts are released only when their message has passed every check, and a
    // full pending queue is counted section by section as the message moves into it.
    logic [9:0] sections_add;
    logic [9:0] late_add;
    logic [9:0] full_add;
    logic [9:0] slice_add;

    assign sections_add = msg_accepted ? {2'd0, msg_sections} : 10'd0;
    assign full_add     = {9'd0, section_full};
    assign slice_add    = msg_accepted ? {2'd0, msg_slice} : 10'd0;
    assign late_add     = (msg_accepted ? {2'd0, msg_late} : 10'd0) + {9'd0, list_late[0]} + {9'd0, list_late[1]}
                          + {9'd0, scan_late};

    ulfh_event_drain u_section_events (
        .clk   (clk_core),
        .rst_n (core_rst_n[0]),
        .add   (sections_add),
        .pulse (ev_cp_section)
    );

    ulfh_event_drain u_late_events (
        .clk   (clk_core),
        .rst_n (core_rst_n[0]),
        .add   (late_add),
        .pulse (ev_drop_late)
    );

    ulfh_event_drain u_full_events (
        .clk   (clk_core),
        .rst_n (core_rst_n[0]),
        .add   (full_add),
        .pulse (ev_drop_full)
    );

    ulfh_event_drain u_slice_events (
        .clk   (clk_core),
        .rst_n (core_rst_n[0]),
        .add   (slice_add),
        .pulse (ev_drop_slice)
    );

    always_ff @(posedge clk_core) begin
        if (!core_rst_n[0]) begin
            ev_cp_msg   <= 1'b0;
            ev_drop_bad <= 1'b0;
        end else begin
            ev_cp_msg   <= msg_accepted;
            ev_drop_bad <= msg_dropped;
        end
    end

    // MBIST RESULT
    assign bist_done = queue_bist_done && table_bist_done;
    assign bist_fail = {table_bist_fail, queue_bist_fail};

endmodule
