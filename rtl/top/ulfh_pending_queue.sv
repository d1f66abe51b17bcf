// Pending queue: recirculating 128-entry store of sections more than one slot ahead.
module ulfh_pending_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // PARSER SIDE
    input  logic        push,
    input  logic [51:0] push_entry,
    output logic        full,
    output logic        busy,       // a scan runs, so the parser must not append

    // SCAN
    input  logic        scan_start,
    input  logic [17:0] coming_slot_id,
    output logic        scan_done,
    output logic        out_valid,
    output logic [51:0] out_entry,
    input  logic        out_ready,
    output logic        drop_late,

    // MBIST
    input  logic        bist_mode,
    input  logic        bist_start,
    output logic        bist_done,
    output logic        bist_fail
);

    typedef enum logic [2:0] {
        IDLE,
        READ,
        LOAD,
        DISTANCE,
        DECIDE,
        OFFER,
        REWRITE
    } scan_state_t;

    scan_state_t state;

    // OCCUPANCY
    // used counts every entry in the RAM and the one out for a scan.
    logic [6:0] head;
    logic [6:0] tail;
    logic [7:0] used;
    logic [7:0] remaining;
    logic       leave;
    logic       rewrite;
    logic       read;

    logic [12:0] ahead;
    logic        distance_wait;

    assign full    = (used == 8'd128);
    assign busy    = (state != IDLE) || scan_start;
    assign read    = (state == READ) && (remaining != 8'd0);
    assign rewrite = (state == REWRITE);

    always_comb begin
        leave = 1'b0;
        if ((state == OFFER) && out_ready)
            leave = 1'b1;
        if ((state == DECIDE) && (ahead >= 13'd2560))
            leave = 1'b1;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || bist_mode) begin
            head <= 7'd0;
            tail <= 7'd0;
            used <= 8'd0;
        end else begin
            if (read)
                head <= head + 7'd1;
            if (push || rewrite)
                tail <= tail + 7'd1;
            used <= used + {7'd0, push} - {7'd0, leave};
        end
    end

    // SCAN SEQUENCE
    always_ff @(posedge clk) begin
        if (!rst_n || bist_mode) begin
            state         <= IDLE;
            remaining     <= 8'd0;
            distance_wait <= 1'b0;
            scan_done     <= 1'b0;
        end else begin
            scan_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (scan_start) begin
                        remaining <= used;
                        state     <= READ;
                    end
                end
                READ: begin
                    if (remaining == 8'd0) begin
                        scan_done <= 1'b1;
                        state     <= IDLE;
                    end else begin
                        remaining <= remaining - 8'd1;
                        state     <= LOAD;
                    end
                end
                LOAD: begin
                    distance_wait <= 1'b0;
                    state         <= DISTANCE;
                end
                DISTANCE: begin
                    distance_wait <= 1'b1;
                    if (distance_wait)
                        state <= DECIDE;
                end
                DECIDE: begin
                    if (ahead == 13'd0)
                        state <= OFFER;
                    else if (ahead < 13'd2560)
                        state <= REWRITE;
                    else
                        state <= READ;
                end
                OFFER: begin
                    if (out_ready)
                        state <= READ;
                end
                REWRITE: state <= READ;
                default: state <= IDLE;
            endcase
        end
    end

    // HELD ENTRY
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0] read_data;     // bits 63:52 are always written as zero
    // verilator lint_on UNUSEDSIGNAL
    logic [51:0] held;
    logic        held_clock;
    logic        held_load;

    assign held_load = !rst_n || (state == LOAD);

    ulfh_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (held_load),
        .test_enable (test_mode),
        .gclk        (held_clock)
    );

    always_ff @(posedge held_clock) begin
        if (!rst_n)
            held <= 52'd0;
        else if (state == LOAD)
            held <= read_data[51:0];
    end

    ulfh_slot_distance u_distance (
        .clk      (clk),
        .rst_n    (rst_n),
        .from_id  (coming_slot_id),
        .to_id    (held[51:34]),
        .distance (ahead)
    );

    assign out_valid = (state == OFFER);
    assign out_entry = held;
    assign drop_late = (state == DECIDE) && (ahead >= 13'd2560);

    // MEMORY
    logic        write;
    logic [63:0] write_data;

    assign write      = push || rewrite;
    assign write_data = push ? {12'd0, push_entry} : {12'd0, held};

    ulfh_rf_128x64 u_ram (
        .clk        (clk),
        .rst_n      (rst_n),
        .wen        (write),
        .waddr      (tail),
        .wdata      (write_data),
        .ren        (read),
        .raddr      (head),
        .rdata      (read_data),
        .bist_mode  (bist_mode),
        .bist_start (bist_start),
        .bist_done  (bist_done),
        .bist_fail  (bist_fail)
    );

    // CHECKS
    // The scan reads the entries that were in the queue at its start and writes the kept
    // ones back to the tail, so no append may land among them.
    no_push_in_scan : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && busy));
    no_push_when_full : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && full));

endmodule
