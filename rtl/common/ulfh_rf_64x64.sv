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

    // MODE REGISTERS
    // Mode and start pass a local flop before any use, as the MBIST control is far away in the top.
    logic mode;
    logic start;

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            mode  <= 1'b0;
            start <= 1'b0;
        end else begin
            mode  <= bist_mode;
            start <= bist_start && bist_mode;
        end
    end

    // TEST ENGINE
    // The engine runs in clk_core and holds each write until the clk_reg port has taken it through a toggle handshake, so the macro keeps one clock per port.
    logic        bist_read;
    logic        bist_write;
    logic [5:0]  bist_addr;
    logic [63:0] bist_wdata;
    logic        write_request;
    logic        write_ack;
    logic        write_done;
    logic        write_busy;
    logic        write_taken;
    logic [5:0]  held_address;
    logic [63:0] held_data;

    ulfh_mbist_march #(
        .ADDR_WIDTH (6),
        .DATA_WIDTH (64)
    ) u_march (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .start     (start),
        .hold      (bist_write && !write_taken),
        .done      (bist_done),
        .fail      (bist_fail),
        .mem_read  (bist_read),
        .mem_write (bist_write),
        .mem_addr  (bist_addr),
        .mem_wdata (bist_wdata),
        .mem_rdata (rdata)
    );

    // WRITE HANDOFF (clk_core)
    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            write_request <= 1'b0;
            write_busy    <= 1'b0;
            write_taken   <= 1'b0;
            held_address  <= 6'd0;
            held_data     <= 64'd0;
        end else begin
            write_taken <= 1'b0;
            if (mode && bist_write && !write_busy && !write_taken) begin
                held_address  <= bist_addr;
                held_data     <= bist_wdata;
                write_request <= ~write_request;
                write_busy    <= 1'b1;
            end else if (write_busy && (write_ack == write_request)) begin
                write_busy  <= 1'b0;
                write_taken <= 1'b1;
            end
        end
    end

    ulfh_sync2 u_ack_sync (
        .clk   (clk_core),
        .rst_n (rst_n),
        .d     (write_done),
        .q     (write_ack)
    );

    // WRITE HANDOFF (clk_reg)
    logic bist_mode_reg;
    logic request_reg;
    logic engine_write;

    ulfh_sync2 u_mode_sync (
        .clk   (clk_reg),
        .rst_n (rst_reg_n),
        .d     (mode),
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

    assign macro_wen   = bist_mode_reg ? engine_write : wen;
    assign macro_waddr = bist_mode_reg ? held_address : waddr;
    assign macro_wdata = bist_mode_reg ? held_data : wdata;
    assign macro_ren   = mode ? bist_read : ren;
    assign macro_raddr = mode ? bist_addr : raddr;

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
