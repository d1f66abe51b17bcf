// Map expander: writes every PRB-symbol of a section into both lanes of its carrier and runs the bank flags.
module ulfh_map_expander (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        bist_mode,

    // TIMING
    input  logic        slot_strobe,
    input  logic        symbol_strobe,
    input  logic [17:0] slot_id,
    input  logic [17:0] next_slot_id,

    // IMMEDIATE LISTS
    // List b holds the sections for the slots of parity b.
    input  logic [1:0]       list_valid,
    input  logic [1:0][51:0] list_entry,
    output logic [1:0]       list_pop,

    // PENDING SCAN
    input  logic        queue_owed,
    output logic        scan_start,
    input  logic        scan_done,
    input  logic        scan_valid,
    input  logic [51:0] scan_entry,
    output logic        scan_ready,

    // LANES
    output logic [3:0]  mw_valid,
    output logic [3:0]  mw_bank,
    output logic [31:0] mw_addr,
    output logic [63:0] mw_mask,
    output logic [31:0] mw_field,
    output logic [3:0]  mw_clear,
    output logic [7:0]  mw_open,
    input  logic [3:0]  mw_credit,
    input  logic [7:0]  mw_idle,

    // EVENTS
    output logic [1:0]  drop_late,
    output logic        map_timeout
);

    localparam logic [7:0] MAP_WORDS = 8'd252;

    // LANE INPUTS
    logic [3:0] credit_in;
    logic [7:0] idle_in;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_in <= 4'd0;
            idle_in   <= 8'd0;
        end else begin
            credit_in <= mw_credit;
            idle_in   <= mw_idle;
        end
    end

    // CREDITS
    // The credit checks are kept in flops next to their counters, so an issue decision
    // starts at a register.
    logic [2:0] credit [4];
    logic [3:0] issue;
    logic [3:0] has_credit;
    logic [3:0] full_credit;
    logic       all_credits;

    for (genvar lane = 0; lane < 4; lane++) begin : g_credit
        logic [2:0] credit_next;

        assign credit_next = credit[lane] - {2'd0, issue[lane]} + {2'd0, credit_in[lane]};

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                credit[lane]      <= 3'd4;
                has_credit[lane]  <= 1'b1;
                full_credit[lane] <= 1'b1;
            end else begin
                credit[lane]      <= credit_next;
                has_credit[lane]  <= (credit_next != 3'd0);
                full_credit[lane] <= (credit_next == 3'd4);
            end
        end
    end

    assign all_credits = &full_credit;

    // BANK FLAGS
    // A bank is filled once it has been cleared for the slot in bank_slot, and open while the lanes may look it up.
    logic [1:0]  filled;
    logic [1:0]  open;
    logic [17:0] bank_slot [2];

    // SLOT SEQUENCE
    typedef enum logic [2:0] {
        RUN,
        FINISH,
        SETTLE,
        RELEASE,
        CLEAR,
        SCAN
    } phase_t;

    phase_t     phase;
    logic       slot_seen;
    logic [1:0] strobes;
    logic       coming_bank;
    logic [1:0] carrier_idle;
    logic       lanes_idle;
    logic       timeout_again;
    logic       engine_idle;
    logic       engine_free;
    logic       clear_done;
    logic       scan_begun;
    logic       scan_over;
    logic       list_stuck;
    logic       current_ready;

    assign coming_bank     = next_slot_id[0];
    assign carrier_idle[0] = coming_bank ? (idle_in[3] && idle_in[1]) : (idle_in[2] && idle_in[0]);
    assign carrier_idle[1] = coming_bank ? (idle_in[7] && idle_in[5]) : (idle_in[6] && idle_in[4]);
    assign lanes_idle      = &carrier_idle;
    assign current_ready   = filled[slot_id[0]] && (bank_slot[slot_id[0]] == slot_id);

    always_ff @(posedge clk) begin
        if (!rst_n || bist_mode) begin
            phase         <= RUN;
            slot_seen     <= 1'b0;
            strobes       <= 2'd0;
            filled        <= 2'b00;
            open          <= 2'b00;
            bank_slot[0]  <= 18'd0;
            bank_slot[1]  <= 18'd0;
            scan_start    <= 1'b0;
            scan_begun    <= 1'b0;
            scan_over     <= 1'b0;
            map_timeout   <= 1'b0;
            timeout_again <= 1'b0;
        end else begin
            scan_start    <= 1'b0;
            map_timeout   <= timeout_again;
            timeout_again <= 1'b0;
            if (slot_strobe)
                slot_seen <= 1'b1;
            case (phase)
                RUN: begin
                    if (slot_seen && !slot_strobe && engine_idle) begin
                        slot_seen <= 1'b0;
                        phase     <= FINISH;
                    end
                end
                FINISH: begin
                    if (engine_idle && list_stuck)
                        phase <= SETTLE;
                end
                SETTLE: begin
                    // Open only once every write of the slot has landed in the lanes.
                    if (engine_idle && all_credits) begin
                        open[slot_id[0]] <= current_ready;
                        strobes          <= 2'd0;
                        phase            <= RELEASE;
                    end
                end
                RELEASE: begin
                    if (symbol_strobe)
                        strobes <= strobes + 2'd1;
                    // One time-out pulse for each carrier whose lanes have not reported idle.
                    if (!open[coming_bank] || lanes_idle || (strobes == 2'd2)) begin
                        map_timeout          <= open[coming_bank] && !lanes_idle;
                        timeout_again        <= open[coming_bank] && !carrier_idle[0] && !carrier_idle[1];
                        open[coming_bank]    <= 1'b0;
                        filled[coming_bank]  <= 1'b0;
                        phase                <= CLEAR;
                    end
                end
                CLEAR: begin
                    if (clear_done) begin
                        filled[coming_bank]    <= 1'b1;
                        bank_slot[coming_bank] <= next_slot_id;
                        scan_start             <= !queue_owed;
                        scan_begun             <= !queue_owed;
                        scan_over              <= 1'b0;
                        phase                  <= SCAN;
                    end
                end
                SCAN: begin
                    // The scan waits for a pending message still moving into the queue,
                    // whose sections may be for the coming slot.
                    if (!scan_begun && !queue_owed) begin
                        scan_start <= 1'b1;
                        scan_begun <= 1'b1;
                    end
                    if (scan_done)
                        scan_over <= 1'b1;
                    if (scan_over && engine_idle)
                        phase <= RUN;
                end
                default: phase <= RUN;
            endcase
        end
    end

    // LIST CANDIDATES
    // The current slot's list goes first in every phase but SETTLE, so its entries wait at
    // most for the section or clear under way. The other list holds the coming slot's
    // entries, which follow that slot's scan, and leftovers of the previous slot. After a
    // strobe taken during the release, clear or scan, the current list waits for RUN, as it
    // may hold entries of the slot being scanned.
    logic [1:0]        candidate_valid;
    logic [1:0][51:0]  candidate;
    logic [1:0]        candidate_writable;
    logic [1:0]        candidate_coming;
    logic [1:0]        candidate_late;
    logic [1:0]        candidate_stuck;
    logic [1:0]        take_list;
    logic              current;
    logic              current_phase;
    logic              other_phase;
    logic              current_first;
    logic              other_next;
    logic              take_candidate;
    logic              take_scan;

    // Whether a candidate's slot is the one its bank holds is kept in a flop, taken when the
    // candidate loads or the bank is cleared for a new slot, so no slot compare lies on the
    // path from the candidates to the engine and the scan handshake.
    for (genvar b = 0; b < 2; b++) begin : g_candidate
        logic [17:0] candidate_slot;
        logic        bank_load;
        logic [17:0] bank_slot_next;
        logic        slot_match;

        assign candidate_slot        = candidate[b][51:34];
        assign bank_load             = (phase == CLEAR) && clear_done && (coming_bank == 1'(b));
        assign bank_slot_next        = bank_load ? next_slot_id : bank_slot[b];
        assign candidate_writable[b] = filled[b] && slot_match;
        assign candidate_coming[b]   = (candidate_slot == next_slot_id);
        assign candidate_late[b]     = candidate_valid[b] && !candidate_writable[b] && !candidate_coming[b];
        assign candidate_stuck[b]    = !candidate_valid[b] ? !list_valid[b] : (!candidate_writable[b] && candidate_coming[b]);
        assign list_pop[b]           = !candidate_valid[b] && list_valid[b];

        always_ff @(posedge clk) begin
            if (!rst_n || bist_mode) begin
                candidate_valid[b] <= 1'b0;
                candidate[b]       <= 52'd0;
                slot_match         <= 1'b0;
                drop_late[b]       <= 1'b0;
            end else begin
                drop_late[b] <= candidate_late[b];
                if (list_pop[b]) begin
                    candidate_valid[b] <= 1'b1;
                    candidate[b]       <= list_entry[b];
                end else if (take_list[b] || candidate_late[b]) begin
                    candidate_valid[b] <= 1'b0;
                end
                if (list_pop[b])
                    slot_match <= (list_entry[b][51:34] == bank_slot_next);
                else if (bank_load)
                    slot_match <= (candidate_slot == next_slot_id);
            end
        end
    end

    assign current       = slot_id[0];
    assign current_phase = (phase == RUN) || (phase == FINISH)
                           || (((phase == RELEASE) || (phase == CLEAR) || (phase == SCAN)) && !slot_seen);
    assign other_phase   = (phase == RUN) || (phase == FINISH) || (phase == RELEASE);
    assign current_first = candidate_valid[current] && candidate_writable[current] && current_phase;
    assign other_next    = candidate_valid[!current] && candidate_writable[!current] && other_phase;

    always_comb begin
        take_list = 2'b00;
        if (current_first)
            take_list[current] = engine_free;
        else if (other_next)
            take_list[!current] = engine_free;
    end

    assign take_candidate = take_list != 2'b00;
    assign take_scan      = scan_valid && (phase == SCAN) && !current_first && engine_free;
    assign scan_ready     = take_scan;
    assign list_stuck     = &candidate_stuck;

    // SECTION ENGINE
    typedef enum logic [1:0] {
        IDLE,
        SETUP,
        WRITE,
        WIPE
    } engine_t;

    engine_t     engine;
    // verilator lint_off UNUSEDSIGNAL
    logic [51:0] section;   // slot ID above bit 34 is not needed once the bank is known
    // verilator lint_on UNUSEDSIGNAL
    logic        bank;
    logic        carrier;
    logic [7:0]  field;
    logic [4:0]  word;
    logic [4:0]  first_word;
    logic [4:0]  last_word;
    logic [15:0] first_mask;
    logic [15:0] last_mask;
    logic [7:0]  row;
    logic [3:0]  symbols_left;
    logic [7:0]  clear_addr;
    logic [8:0]  last_prb;
    logic [3:0]  start_symbol;
    logic        carrier_credit;
    logic        step;
    logic        wipe_step;

    assign engine_free = (engine == IDLE);
    assign engine_idle = engine_free && !take_candidate && !take_scan;
    assign last_prb     = section[25:17] + section[16:8] - 9'd1;
    assign start_symbol = section[7:4];

    assign carrier_credit = carrier ? (has_credit[2] && has_credit[3]) : (has_credit[0] && has_credit[1]);
    assign step           = (engine == WRITE) && carrier_credit;
    assign wipe_step      = (engine == WIPE) && (has_credit == 4'b1111);
    assign clear_done     = (engine == WIPE) && wipe_step && (clear_addr == MAP_WORDS - 8'd1);

    always_comb begin
        issue = 4'b0000;
        if (step)
            issue = carrier ? 4'b1100 : 4'b0011;
        if (wipe_step)
            issue = 4'b1111;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || bist_mode) begin
            engine       <= IDLE;
            section      <= 52'd0;
            bank         <= 1'b0;
            carrier      <= 1'b0;
            field        <= 8'd0;
            word         <= 5'd0;
            first_word   <= 5'd0;
            last_word    <= 5'd0;
            first_mask   <= 16'd0;
            last_mask    <= 16'd0;
            row          <= 8'd0;
            symbols_left <= 4'd0;
            clear_addr   <= 8'd0;
        end else begin
            case (engine)
                IDLE: begin
                    if (take_candidate || take_scan) begin
                        section <= take_scan ? scan_entry : candidate[take_list[1]];
                        engine  <= SETUP;
                    end else if ((phase == CLEAR) && !clear_done) begin
                        bank       <= coming_bank;
                        clear_addr <= 8'd0;
                        engine     <= WIPE;
                    end
                end
                SETUP: begin
                    bank         <= section[34];
                    carrier      <= section[33];
                    field        <= {1'b1, section[26], section[32:27]};
                    word         <= section[25:21];
                    first_word   <= section[25:21];
                    last_word    <= last_prb[8:4];
                    first_mask   <= 16'hFFFF << section[20:17];
                    last_mask    <= 16'hFFFF >> (4'd15 - last_prb[3:0]);
                    row          <= {start_symbol, 4'd0} + {3'd0, start_symbol, 1'b0};
                    symbols_left <= section[3:0];
                    engine       <= WRITE;
                end
                WRITE: begin
                    if (step) begin
                        if (word == last_word) begin
                            word         <= first_word;
                            row          <= row + 8'd18;
                            symbols_left <= symbols_left - 4'd1;
                            if (symbols_left == 4'd1)
                                engine <= IDLE;
                        end else begin
                            word <= word + 5'd1;
                        end
                    end
                end
                WIPE: begin
                    if (wipe_step) begin
                        clear_addr <= clear_addr + 8'd1;
                        if (clear_addr == MAP_WORDS - 8'd1)
                            engine <= IDLE;
                    end
                end
                default: engine <= IDLE;
            endcase
        end
    end

    // REQUEST STAGE
    // Each word is first built once, then copied into the lanes' output flops a cycle later
    // under per-lane enables, so no single net fans out from the credit check to all four lanes.
    logic [7:0]  next_addr;
    logic [15:0] next_mask;
    logic [3:0]  request_lanes;
    logic        request_bank;
    logic [7:0]  request_addr;
    logic [15:0] request_mask;
    logic [7:0]  request_field;
    logic        request_clear;

    always_comb begin
        next_mask = 16'hFFFF;
        if (word == first_word)
            next_mask = next_mask & first_mask;
        if (word == last_word)
            next_mask = next_mask & last_mask;
        if (engine == WIPE)
            next_addr = clear_addr;
        else
            next_addr = row + {3'd0, word};
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            request_lanes <= 4'b0000;
        else
            request_lanes <= issue;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_bank  <= 1'b0;
            request_addr  <= 8'd0;
            request_mask  <= 16'd0;
            request_field <= 8'd0;
            request_clear <= 1'b0;
        end else if (issue != 4'b0000) begin
            request_bank  <= bank;
            request_addr  <= next_addr;
            request_mask  <= next_mask;
            request_field <= field;
            request_clear <= (engine == WIPE);
        end
    end

    // OUTPUT REGISTERS
    for (genvar lane = 0; lane < 4; lane++) begin : g_out
        logic        gclk;
        logic        load;
        logic        lane_bank;
        logic [7:0]  lane_addr;
        logic [15:0] lane_mask;
        logic [7:0]  lane_field;
        logic        lane_clear;

        assign load = !rst_n || request_lanes[lane];

        ulfh_clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (test_mode),
            .gclk        (gclk)
        );

        always_ff @(posedge clk) begin
            if (!rst_n)
                mw_valid[lane] <= 1'b0;
            else
                mw_valid[lane] <= request_lanes[lane];
        end

        always_ff @(posedge gclk) begin
            if (!rst_n) begin
                lane_bank  <= 1'b0;
                lane_addr  <= 8'd0;
                lane_mask  <= 16'd0;
                lane_field <= 8'd0;
                lane_clear <= 1'b0;
            end else if (request_lanes[lane]) begin
                lane_bank  <= request_bank;
                lane_addr  <= request_addr;
                lane_mask  <= request_mask;
                lane_field <= request_field;
                lane_clear <= request_clear;
            end
        end

        assign mw_bank[lane]          = lane_bank;
        assign mw_addr[8*lane +: 8]   = lane_addr;
        assign mw_mask[16*lane +: 16] = lane_mask;
        assign mw_field[8*lane +: 8]  = lane_field;
        assign mw_clear[lane]         = lane_clear;
        assign mw_open[2*lane +: 2]   = open;
    end

    // CHECKS
    list_parity : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(list_pop[0] && list_entry[0][34]) && !(list_pop[1] && !list_entry[1][34]));

endmodule
