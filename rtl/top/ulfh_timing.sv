// Symbol timing: current, previous and coming slot from the symbol strobe.
module ulfh_timing (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        tim_strobe,
    input  logic [7:0]  tim_frame,
    input  logic [3:0]  tim_subframe,
    input  logic [5:0]  tim_slot,
    input  logic [3:0]  tim_symbol,

    output logic [17:0] slot_id,        // to the lanes and the egress
    output logic [17:0] prev_slot_id,
    output logic [17:0] next_slot_id,
    output logic        symbol_strobe,  // aligned with every output above
    output logic        slot_strobe,

    // MESSAGE STAMP
    input  logic        stamp_hold,
    output logic [17:0] stamp_slot_id,
    output logic [3:0]  stamp_symbol,
    output logic        stamp_valid     // a slot strobe has been taken since reset
);

    // INPUT REGISTERS
    logic       in_strobe;
    logic [7:0] in_frame;
    logic [3:0] in_subframe;
    logic [5:0] in_slot;
    logic [3:0] in_symbol;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_strobe   <= 1'b0;
            in_frame    <= 8'd0;
            in_subframe <= 4'd0;
            in_slot     <= 6'd0;
            in_symbol   <= 4'd0;
        end else begin
            in_strobe   <= tim_strobe;
            in_frame    <= tim_frame;
            in_subframe <= tim_subframe;
            in_slot     <= tim_slot;
            in_symbol   <= tim_symbol;
        end
    end

    // CURRENT AND PREVIOUS SLOT
    logic slot_start;
    logic symbol_update;
    logic slot_update;
    logic [3:0]  symbol;
    logic [17:0] preceding;

    assign slot_start = in_strobe && (in_symbol == 4'd0);

    // The previous slot follows from the new one, so it is right after a
    // reset and when a strobe is missed.
    always_comb begin
        if (in_slot != 6'd0)
            preceding = {in_frame, in_subframe, 6'd0};
        else if (in_subframe == 4'd0)
            preceding = {in_frame - 8'd1, 4'd9, 6'd1};
        else
            preceding = {in_frame, in_subframe - 4'd1, 6'd1};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_id       <= 18'd0;
            prev_slot_id  <= 18'd0;
            symbol        <= 4'd0;
            symbol_update <= 1'b0;
            slot_update   <= 1'b0;
        end else begin
            symbol_update <= in_strobe;
            slot_update   <= slot_start;
            if (in_strobe)
                symbol <= in_symbol;
            if (slot_start) begin
                slot_id      <= {in_frame, in_subframe, in_slot};
                prev_slot_id <= preceding;
            end
        end
    end

    // COMING SLOT
    // Numerology 1 only: the slot field counts 0 and 1 within a subframe.
    logic [7:0] frame;
    logic [3:0] subframe;
    logic [5:0] slot;
    logic [17:0] following;

    assign frame    = slot_id[17:10];
    assign subframe = slot_id[9:6];
    assign slot     = slot_id[5:0];

    always_comb begin
        if (slot == 6'd0)
            following = {frame, subframe, 6'd1};
        else if (subframe >= 4'd9)
            following = {frame + 8'd1, 4'd0, 6'd0};
        else
            following = {frame, subframe + 4'd1, 6'd0};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_slot_id  <= 18'd0;
            symbol_strobe <= 1'b0;
            slot_strobe   <= 1'b0;
        end else begin
            next_slot_id  <= following;
            symbol_strobe <= symbol_update;
            slot_strobe   <= slot_update;
        end
    end

    // MESSAGE STAMP
    // A copy of the current slot and symbol that the parser can freeze. It loads what slot_id
    // and symbol load, so a strobe counts from the edge after the one that samples it.
    logic slot_known;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_known    <= 1'b0;
            stamp_valid   <= 1'b0;
            stamp_slot_id <= 18'd0;
            stamp_symbol  <= 4'd0;
        end else begin
            if (slot_start)
                slot_known <= 1'b1;
            if (!stamp_hold) begin
                stamp_valid   <= slot_known || slot_start;
                stamp_slot_id <= slot_start ? {in_frame, in_subframe, in_slot} : slot_id;
                stamp_symbol  <= in_strobe ? in_symbol : symbol;
            end
        end
    end

endmodule
