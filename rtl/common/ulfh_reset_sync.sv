// Reset synchronizer, asserted asynchronously and released after two clock edges.
module ulfh_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n
);

  logic first_n;   // inverted output of the first stage

  // Both stages are the kit's flop with asynchronous reset and set, instantiated by name
  // because the scan flops have no asynchronous reset. They must stay off the scan chains.
  // The first stage is reset and the second is set, so the inverted outputs chain
  // without an inverter.

  // FIRST STAGE
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_async_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  // SECOND STAGE
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (rst_async_n),
    .QN     (rst_n)
  );

endmodule
