// Slots from one slot ID to another, modulo the 5120 slots of 256 frames.
module ulfh_slot_distance (
    input  logic        clk,
    input  logic        rst_n,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [17:0] from_id,    // slot bits 5:1 are zero in numerology 1
    input  logic [17:0] to_id,
    // verilator lint_on UNUSEDSIGNAL
    output logic [12:0] distance    // two cycles after the inputs
);

    localparam logic [12:0] SLOTS = 13'd5120;

    // SLOT NUMBERS
    // The number is frame * 20 + subframe * 2 + slot[0].
    logic [12:0] from_number;
    logic [12:0] to_number;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            from_number <= 13'd0;
            to_number   <= 13'd0;
        end else begin
            from_number <= {from_id[17:10], 4'd0} + {2'd0, from_id[17:10], 2'd0} + {8'd0, from_id[9:6], from_id[0]};
            to_number   <= {to_id[17:10], 4'd0} + {2'd0, to_id[17:10], 2'd0} + {8'd0, to_id[9:6], to_id[0]};
        end
    end

    // MODULAR DIFFERENCE
    logic [12:0] difference;

    assign difference = to_number - from_number;

    always_ff @(posedge clk) begin
        if (!rst_n)
            distance <= 13'd0;
        else if (to_number < from_number)
            distance <= difference + SLOTS;
        else
            distance <= difference;
    end

endmodule
