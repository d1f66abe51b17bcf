// Turns event counts into one-cycle pulses, one a cycle.
module ulfh_event_drain (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [9:0] add,
    output logic       pulse
);

    logic [9:0]  added;
    logic [11:0] owed;
    logic        owing;

    assign owing = (owed != 12'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            added <= 10'd0;
            owed  <= 12'd0;
            pulse <= 1'b0;
        end else begin
            added <= add;
            owed  <= owed + {2'd0, added} - {11'd0, owing};
            pulse <= owing;
        end
    end

endmodule
