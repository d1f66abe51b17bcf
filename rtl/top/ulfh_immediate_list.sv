// Immediate list: flop FIFO of the sections for one slot parity.
module ulfh_immediate_list (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        flush,

    // PARSER SIDE
    input  logic        push,
    input  logic [51:0] push_entry,
    output logic        full,

    // EXPANDER SIDE
    output logic        head_valid,
    output logic [51:0] head_entry,
    input  logic        pop
);

    localparam int DEPTH = 16;
    localparam int PW = 4;

    // POINTERS
    logic [PW-1:0] read_ptr;
    logic [PW-1:0] write_ptr;
    logic [PW:0]   stored;
    logic          take;

    assign take       = pop && head_valid;
    assign full       = (stored == DEPTH[PW:0]);
    assign head_valid = (stored != '0);

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            read_ptr  <= '0;
            write_ptr <= '0;
            stored    <= '0;
        end else begin
            if (take)
                read_ptr <= read_ptr + 1'b1;
            if (push)
                write_ptr <= write_ptr + 1'b1;
            stored <= stored + {{PW{1'b0}}, push} - {{PW{1'b0}}, take};
        end
    end

    // STORAGE
    logic [51:0] storage [DEPTH];

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        load;
        logic        gclk;
        logic [51:0] value;

        assign load = !rst_n || (push && (write_ptr == i[PW-1:0]));

        ulfh_clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (test_mode),
            .gclk        (gclk)
        );

        always_ff @(posedge gclk) begin
            if (!rst_n)
                value <= 52'd0;
            else if (push && (write_ptr == i[PW-1:0]))
                value <= push_entry;
        end

        assign storage[i] = value;
    end

    assign head_entry = storage[read_ptr];

    // CHECKS
    no_push_when_full : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && full && !flush));

endmodule
