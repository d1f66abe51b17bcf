// Message store: the per-section fields of the C-plane messages that wait for their end.
module ulfh_message_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        write,
    input  logic [7:0]  write_index,
    input  logic [21:0] write_section,  // start PRB, PRB count, symbol count

    input  logic        read,
    input  logic [7:0]  read_index,
    output logic [21:0] read_section    // the cycle after read
);

    localparam int DEPTH = 256;

    // STORAGE
    // Every entry loads the shared write bus when its gate opens, so a flop has no hold
    // mux of its own. The gates open in reset too, which clears every entry.
    logic [21:0] load_value;
    logic [21:0] storage [DEPTH];

    assign load_value = rst_n ? write_section : 22'd0;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        load;
        logic        gclk;
        logic [21:0] value;

        assign load = !rst_n || (write && (write_index == i[7:0]));

        ulfh_clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (test_mode),
            .gclk        (gclk)
        );

        always_ff @(posedge gclk)
            value <= load_value;

        assign storage[i] = value;
    end

    // REGISTERED READ
    always_ff @(posedge clk) begin
        if (!rst_n)
            read_section <= 22'd0;
        else if (read)
            read_section <= storage[read_index];
    end

endmodule
