// Slice table: 64 entries written from the register clock and read by three core clients.
module ulfh_slice_table (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        clk_reg,
    input  logic        rst_reg_n,
    input  logic        test_mode,

    // WRITE PORT (clk_reg)
    input  logic        wr_en,
    input  logic [5:0]  wr_index,
    input  logic [63:0] wr_data,

    // READ CLIENTS, HIGHEST FIRST
    input  logic        frame_req,
    input  logic [5:0]  frame_index,
    output logic        frame_grant,
    output logic        frame_valid,
    input  logic        parse_req,
    input  logic [5:0]  parse_index,
    output logic        parse_grant,
    output logic        parse_valid,
    input  logic        reg_req,
    input  logic [5:0]  reg_index,
    output logic        reg_grant,
    output logic        reg_valid,
    output logic [63:0] read_data,

    // MBIST
    input  logic        bist_mode,
    input  logic        bist_start,
    output logic        bist_done,
    output logic        bist_fail
);

    // ARBITER
    logic       read;
    logic [5:0] read_index;

    assign frame_grant = frame_req && !bist_mode;
    assign parse_grant = parse_req && !frame_req && !bist_mode;
    assign reg_grant   = reg_req && !frame_req && !parse_req && !bist_mode;
    assign read        = frame_grant || parse_grant || reg_grant;

    always_comb begin
        if (frame_req)
            read_index = frame_index;
        else if (parse_req)
            read_index = parse_index;
        else
            read_index = reg_index;
    end

    // READ PIPELINE
    logic [2:0]  granted;
    logic [2:0]  returning;
    logic [63:0] macro_data;
    logic        data_clock;
    logic        data_load;

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            granted   <= 3'b000;
            returning <= 3'b000;
        end else begin
            granted   <= {reg_grant, parse_grant, frame_grant};
            returning <= granted;
        end
    end

    assign data_load = !rst_n || (granted != 3'b000);

    ulfh_clock_gate u_data_gate (
        .clk         (clk_core),
        .enable      (data_load),
        .test_enable (test_mode),
        .gclk        (data_clock)
    );

    always_ff @(posedge data_clock) begin
        if (!rst_n)
            read_data <= 64'd0;
        else if (granted != 3'b000)
            read_data <= macro_data;
    end

    assign frame_valid = returning[0];
    assign parse_valid = returning[1];
    assign reg_valid   = returning[2];

    // MEMORY
    ulfh_rf_64x64 u_ram (
        .clk_core   (clk_core),
        .rst_n      (rst_n),
        .clk_reg    (clk_reg),
        .rst_reg_n  (rst_reg_n),
        .wen        (wr_en),
        .waddr      (wr_index),
        .wdata      (wr_data),
        .ren        (read),
        .raddr      (read_index),
        .rdata      (macro_data),
        .bist_mode  (bist_mode),
        .bist_start (bist_start),
        .bist_done  (bist_done),
        .bist_fail  (bist_fail)
    );

endmodule
