// Two-clock 64x64 register file with its March C- engine.
module ulfh_rf_64x64 (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        clk_reg,
    input  logic        rst_reg_n,

    // WRITE PORT (clk_reg)
    input  logic        wen,
    input  logic [5:0]  waddr,
    input  logic [63:0] wdata,

    // READ PORT (clk_core)
    input  logic        ren,
    input  logic [5:0]  raddr,
    output logic [63:0] rdata,

    // MBIST (clk_core)
    input  logic        bist_mode,
    input  logic        bist_start,
    output logic        bist_done,
    output logic        bist_fail
);

    // MARCH C- ENGINE
    // The engine runs in clk_core and hands each write to the clk_reg port through a toggle handshake, so the macro keeps one clock per port.
    typedef enum logic [2:0] {
        IDLE,
        READ,
        COMPARE,
        WRITE,
        WRITE_WAIT,
        NEXT
    } march_t;

    march_t     march;
    logic [2:0] element;
    logic [5:0] address;
    logic       write_request;
    logic       write_ack;
    logic       write_done;
    logic       held_bit;
    logic [5:0] held_address;
    logic       expect_bit;
    logic       element_reads;
    logic       element_writes;
    logic       going_down;
    logic       last_address;

    assign element_reads  = (element != 3'd0);
    assign element_writes = (element != 3'd5);
    assign going_down     = (element >= 3'd3);
    assign expect_bit     = (element == 3'd2) || (element == 3'd4);
    assign last_address   = going_down ? (address == 6'd0) : (address == 6'd63);

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            march         <= IDLE;
            element       <= 3'd0;
            address       <= 6'd0;
            write_request <= 1'b0;
            held_bit      <= 1'b0;
            held_address  <= 6'd0;
            bist_done     <= 1'b0;
            bist_fail     <= 1'b0;
        end else begin
            case (march)
                IDLE: begin
                    if (bist_start && bist_mode) begin
                        element   <= 3'd0;
                        address   <= 6'd0;
                        bist_done <= 1'b0;
                        bist_fail <= 1'b0;
                        march     <= WRITE;
                    end
                end
                READ: begin
                    march <= COMPARE;
                end
                COMPARE: begin
                    if (rdata != {64{expect_bit}})
                        bist_fail <= 1'b1;
                    march <= element_writes ? WRITE : NEXT;
                end
                WRITE: begin
                    held_bit      <= (element == 3'd1) || (element == 3'd3);
                    held_address  <= address;
                    write_request <= ~write_request;
                    march         <= WRITE_WAIT;
                end
                WRITE_WAIT: begin
                    if (write_ack == write_request)
                        march <= NEXT;
                end
                NEXT: begin
                    if (!last_address) begin
                        address <= going_down ? address - 6'd1 : address + 6'd1;
                        march   <= element_reads ? READ : WRITE;
                    end else if (element == 3'd5) begin
                        bist_done <= 1'b1;
                        march     <= IDLE;
                    end else begin
                        element <= element + 3'd1;
                        address <= (element >= 3'd2) ? 6'd63 : 6'd0;
                        march   <= READ;
                    end
                end
                default: march <= IDLE;
            endcase
            if (!bist_mode)
                march <= IDLE;
        end
    end

    ulfh_sync2 u_ack_sync (
        .clk   (clk_core),
        .rst_n (rst_n),
        .d     (write_done),
        .q     (write_ack)
    );

    // WRITE HANDSHAKE (clk_reg)
    logic bist_mode_reg;
    logic request_reg;
    logic engine_write;

    ulfh_sync2 u_mode_sync (
        .clk   (clk_reg),
        .rst_n (rst_reg_n),
        .d     (bist_mode),
        .q     (bist_mode_reg)
    );

    ulfh_sync2 u_request_sync (
        .clk   (clk_reg),
        .rst_n (rst_reg_n),
        .d     (write_request),
        .q     (request_reg)
    );

    assign engine_write = bist_mode_reg && (request_reg != write_done);

    always_ff @(posedge clk_reg) begin
        if (!rst_reg_n)
            write_done <= 1'b0;
        else if (engine_write)
            write_done <= request_reg;
    end

    // MACRO
    logic        macro_wen;
    logic [5:0]  macro_waddr;
    logic [63:0] macro_wdata;
    logic        macro_ren;
    logic [5:0]  macro_raddr;
    logic        engine_read;

    assign engine_read = (march == READ);
    assign macro_wen   = bist_mode_reg ? engine_write : wen;
    assign macro_waddr = bist_mode_reg ? held_address : waddr;
    assign macro_wdata = bist_mode_reg ? {64{held_bit}} : wdata;
    assign macro_ren   = bist_mode ? engine_read : ren;
    assign macro_raddr = bist_mode ? address : raddr;

    fakeregfile_64x64 u_macro (
        .wclk      (clk_reg),
        .rclk      (clk_core),
        .wen_in    (macro_wen),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  ({64{1'b1}}),
        .ren_in    (macro_ren),
        .raddr_in  (macro_raddr),
        .rdata_out (rdata)
    );

endmodule
