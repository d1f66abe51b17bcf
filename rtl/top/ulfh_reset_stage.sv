// One register stage of the core reset, copied for the units it feeds.
module ulfh_reset_stage #(
  parameter int COPIES = 1
) (
  input  logic              clk_core,
  input  logic              test_mode,
  input  logic              rst_in_n,
  output logic [COPIES-1:0] rst_n
);

  logic [COPIES-1:0] staged_n;

  always_ff @(posedge clk_core) begin
    staged_n <= {COPIES{rst_in_n}};
  end

  // Scan takes the reset straight from its port, through every stage.
  assign rst_n = test_mode ? {COPIES{rst_in_n}} : staged_n;

endmodule
