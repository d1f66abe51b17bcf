// Lane status counters and their read port.
module ulfh_lane_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  counter_rst_n,  // one copy per counter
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
  logic [15:0] counter_low [5];
  logic [15:0] counter_high [5];
  logic [4:0]  low_full;               // the low half wraps on its next event
  logic [31:0] counter [5];
  logic [31:0] selected;

  // EVENT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= {stalled, closed_section, discarded_prb, dropped_beat, staged_prb};
    end
  end

  // COUNTERS
  // Each counter is two halves. The carry into the upper half comes from a
  // flag kept one event ahead, so both halves step in the same cycle and a
  // read never sees them apart.
  for (genvar k = 0; k < 5; k++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!counter_rst_n[k]) begin
        counter_low[k] <= '0;
        counter_high[k] <= '0;
        low_full[k] <= 1'b0;
      end else begin
        if (events[k]) begin
          counter_low[k] <= counter_low[k] + 16'd1;
          low_full[k] <= counter_low[k] == 16'hFFFE;
        end
        if (events[k] && low_full[k]) begin
          counter_high[k] <= counter_high[k] + 16'd1;
        end
      end
    end

    assign counter[k] = {counter_high[k], counter_low[k]};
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
