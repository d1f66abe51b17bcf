// March C- test engine for one memory macro.
module ulfh_mbist_march #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 128
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  hold,       // operation is taken only in a cycle with hold low
  output logic                  done,
  output logic                  fail,
  output logic                  mem_read,
  output logic                  mem_write,
  output logic [ADDR_WIDTH-1:0] mem_addr,
  output logic [DATA_WIDTH-1:0] mem_wdata,
  input  logic [DATA_WIDTH-1:0] mem_rdata
);

  // The six elements (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) run
  // once on a solid and once on a checkerboard background.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [ADDR_WIDTH-1:0] LAST_ADDRESS = '1;
  localparam logic [DATA_WIDTH-1:0] CHECKERBOARD = DATA_WIDTH'({(DATA_WIDTH + 1) / 2 {2'b01}});
  localparam int GROUP_BITS = 16;
  localparam int GROUPS = (DATA_WIDTH + GROUP_BITS - 1) / GROUP_BITS;

  // STATE
  logic                  running;
  logic [2:0]            element;
  logic                  phase;           // 0 for the first operation of an element
  logic [ADDR_WIDTH-1:0] count;
  logic                  background;      // 0 solid, 1 checkerboard
  logic                  finishing;
  logic                  draining;
  logic                  check_valid;
  logic [DATA_WIDTH-1:0] check_expect;
  logic [GROUPS-1:0]     group_mismatch;  // one per 16 data bits

  // OPERATION DECODE
  logic                  two_ops;
  logic                  descending;
  logic                  op_write;
  logic                  op_value;
  logic [DATA_WIDTH-1:0] pattern;
  logic [DATA_WIDTH-1:0] op_data;
  logic                  step;
  logic                  last_op;

  // COMPARE SIGNALS
  logic [GROUPS*GROUP_BITS-1:0] difference;

  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_write = (element == 3'd0) || (two_ops && phase);
  assign op_value = op_write ? ((element == 3'd1) || (element == 3'd3)) : ((element == 3'd2) || (element == 3'd4));
  assign pattern = background ? CHECKERBOARD : '0;
  assign op_data = pattern ^ {DATA_WIDTH{op_value}};
  assign step = running && !hold;
  assign last_op = (element == LAST_ELEMENT) && (count == LAST_ADDRESS) && background;

  // MACRO SIDE
  assign mem_read = running && !op_write;
  assign mem_write = running && op_write;
  assign mem_addr = descending ? ~count : count;
  assign mem_wdata = op_data;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      count <= '0;
      background <= 1'b0;
      finishing <= 1'b0;
      draining <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      phase <= 1'b0;
      count <= '0;
      background <= 1'b0;
      finishing <= 1'b0;
      draining <= 1'b0;
    end else begin
      finishing <= step && last_op;
      draining <= finishing;

      if (step) begin
        if (two_ops && !phase) begin
          phase <= 1'b1;
        end else begin
          phase <= 1'b0;
          count <= count + 1'b1;

          if (count == LAST_ADDRESS) begin
            if (element == LAST_ELEMENT) begin
              element <= 3'd0;
              background <= 1'b1;
              running <= !background;
            end else begin
              element <= element + 3'd1;
            end
          end
        end
      end
    end
  end

  // COMPARE
  // Read data is checked the cycle after its read, straight from the macro pins. The
  // mismatch is registered per group of 16 bits and gathered a cycle later, to keep
  // the wide OR off the path from the macro output.
  assign difference = (GROUPS * GROUP_BITS)'(mem_rdata ^ check_expect);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= step && !op_write && !start;
    end
  end

  always_ff @(posedge clk) begin
    check_expect <= op_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_mismatch <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_mismatch[group] <= check_valid && !start && (|difference[group*GROUP_BITS +: GROUP_BITS]);
      end
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (draining) begin
        done <= 1'b1;
      end

      if (|group_mismatch) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
