// Wrapper around the integrated clock gate of the kit.
module ulfh_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // test_mode, opens the gate for scan
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
