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
  localparam int GROUP_BITS = 16;
  localparam int GROUPS = (DATA_WIDTH + GROUP_BITS - 1) / GROUP_BITS;

  // STATE
  logic                  running;
  logic [2:0]            element;
  logic                  phase;           // 0 for the first operation of an element
  logic [ADDR_WIDTH-1:0] count;
  logic                  at_last;         // count is at the last address
  logic                  background;      // 0 solid, 1 checkerboard
  logic                  finishing;
  logic                  draining;
  logic                  check_valid;
  logic [1:0]            check_pair;      // expected odd and even bit
  logic [GROUPS-1:0]     group_mismatch;  // one per 16 data bits

  // OPERATION DECODE
  // The decode is kept in flops, taken from the next state, so the macro pins and the
  // wide data fan-out start at a register.
  logic                  op_write;
  logic                  op_descending;
  logic [1:0]            op_pair;         // odd and even data bit
  logic [DATA_WIDTH-1:0] op_data;
  logic                  two_ops;
  logic                  step;
  logic                  last_op;

  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign step = running && !hold;
  assign last_op = (element == LAST_ELEMENT) && at_last && background;
  assign op_data = DATA_WIDTH'({(DATA_WIDTH + 1) / 2 {op_pair}});

  // MACRO SIDE
  assign mem_read = running && !op_write;
  assign mem_write = running && op_write;
  assign mem_addr = op_descending ? ~count : count;
  assign mem_wdata = op_data;

  // NEXT STATE
  logic                  next_running;
  logic [2:0]            next_element;
  logic                  next_phase;
  logic [ADDR_WIDTH-1:0] next_count;
  logic                  next_at_last;
  logic                  next_background;
  logic                  next_two_ops;
  logic                  next_write;
  logic                  next_value;

  always_comb begin
    next_running = running;
    next_element = element;
    next_phase = phase;
    next_count = count;
    next_at_last = at_last;
    next_background = background;
    if (start) begin
      next_running = 1'b1;
      next_element = 3'd0;
      next_phase = 1'b0;
      next_count = '0;
      next_at_last = 1'b0;
      next_background = 1'b0;
    end else if (step) begin
      if (two_ops && !phase) begin
        next_phase = 1'b1;
      end else begin
        next_phase = 1'b0;
        next_count = count + 1'b1;
        next_at_last = (count == LAST_ADDRESS - 1'b1);
        if (at_last) begin
          if (element == LAST_ELEMENT) begin
            next_element = 3'd0;
            next_background = 1'b1;
            next_running = !background;
          end else begin
            next_element = element + 3'd1;
          end
        end
      end
    end
  end

  assign next_two_ops = (next_element != 3'd0) && (next_element != LAST_ELEMENT);
  assign next_write = (next_element == 3'd0) || (next_two_ops && next_phase);
  assign next_value = next_write ? ((next_element == 3'd1) || (next_element == 3'd3)) : ((next_element == 3'd2) || (next_element == 3'd4));

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      count <= '0;
      at_last <= 1'b0;
      background <= 1'b0;
      finishing <= 1'b0;
      draining <= 1'b0;
      op_write <= 1'b1;
      op_descending <= 1'b0;
      op_pair <= 2'b00;
    end else begin
      running <= next_running;
      element <= next_element;
      phase <= next_phase;
      count <= next_count;
      at_last <= next_at_last;
      background <= next_background;
      finishing <= !start && step && last_op;
      draining <= !start && finishing;
      op_write <= next_write;
      op_descending <= (next_element == 3'd3) || (next_element == 3'd4);
      op_pair <= {next_value, next_value ^ next_background};
    end
  end

  // COMPARE
  // Read data is checked the cycle after its read, straight from the macro pins. The
  // mismatch is registered per group of 16 bits and gathered a cycle later, to keep
  // the wide OR off the path from the macro output.
  logic [GROUPS*GROUP_BITS-1:0] difference;

  assign difference = (GROUPS * GROUP_BITS)'(mem_rdata ^ DATA_WIDTH'({(DATA_WIDTH + 1) / 2 {check_pair}}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_pair <= 2'b00;
    end else begin
      check_valid <= step && !op_write && !start;
      check_pair <= op_pair;
    end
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
