// Immediate list: flop FIFO of sections for the coming and current slot.
module ulfh_immediate_list (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        flush,

    // PARSER SIDE
    input  logic        push,
    input  logic [51:0] push_entry,
    input  logic        commit,
    input  logic        rollback,
    output logic        full,
    output logic        released,   // the open message's entries have been released early

    // EXPANDER SIDE
    output logic        head_valid,
    output logic [51:0] head_entry,
    input  logic        pop
);

    localparam int DEPTH = 16;
    localparam int PW = 4;

    // POINTERS
    // Entries of a message still being parsed stay hidden until its end, so a bad message can be taken back.
    logic [PW-1:0] read_ptr;
    logic [PW-1:0] write_ptr;
    logic [PW-1:0] commit_ptr;
    logic [PW:0]   stored;
    logic [PW:0]   committed;
    logic          take;
    logic          spill;

    assign take        = pop && head_valid;
    assign full        = (stored == DEPTH[PW:0]);
    assign head_valid  = (committed != '0);

    // A message with more immediate sections than the list holds would wait on itself, as
    // the parser holds it while the list is full. Its entries are then released early.
    assign spill = full && !head_valid;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            read_ptr   <= '0;
            write_ptr  <= '0;
            commit_ptr <= '0;
            stored     <= '0;
            committed  <= '0;
        end else begin
            if (take)
                read_ptr <= read_ptr + 1'b1;
            if (rollback) begin
                write_ptr <= commit_ptr;
                stored    <= committed - {{PW{1'b0}}, take};
                committed <= committed - {{PW{1'b0}}, take};
            end else if (commit || spill) begin
                commit_ptr <= write_ptr;
                stored     <= stored - {{PW{1'b0}}, take};
                committed  <= stored - {{PW{1'b0}}, take};
            end else begin
                if (push)
                    write_ptr <= write_ptr + 1'b1;
                stored    <= stored + {{PW{1'b0}}, push} - {{PW{1'b0}}, take};
                committed <= committed - {{PW{1'b0}}, take};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || flush)
            released <= 1'b0;
        else
            released <= !(commit || rollback) && (released || spill);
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

endmodule
