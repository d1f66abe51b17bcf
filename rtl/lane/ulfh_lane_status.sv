// Lane status counters and their read port.
module ulfh_lane_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  st_sel,
  output logic [31:0] st_data,
  input  logic        staged_prb,
  input  logic        dropped_beat,
  input  logic        discarded_prb,
  input  logic        closed_section,
  input  logic        stalled
);

  logic [2:0]  select;
  logic [4:0]  events;
  logic [31:0] counter [5];
  logic [31:0] selected;

  assign events = {stalled, closed_section, discarded_prb, dropped_beat, staged_prb};

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 5; k++) begin
        counter[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 5; k++) begin
        counter[k] <= counter[k] + {31'd0, events[k]};
      end
    end
  end

  // READ PORT
  always_comb begin
    case (select)
      3'd0: selected = counter[0];
      3'd1: selected = counter[1];
      3'd2: selected = counter[2];
      3'd3: selected = counter[3];
      3'd4: selected = counter[4];
      default: selected = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
      st_data <= '0;
    end else begin
      select <= st_sel;
      st_data <= selected;
    end
  end

endmodule
