// Core and register resets, with the core reset stretched so that the register side sees it.
module ulfh_reset_gen (
  input  logic clk_core,
  input  logic clk_reg,
  input  logic rst_core_n,
  input  logic rst_reg_n,
  input  logic test_mode,

  output logic core_rst_n,         // clk_core, to the reset stages of the units
  output logic core_rst_async_n,   // asserted with rst_core_n, released with the staged resets
  output logic reg_rst_n,          // clk_reg, synchronous use
  output logic core_up_reg         // clk_reg, low from core reset assertion until its release is synchronized
);

  localparam int STRETCH_CYCLES = 64;
  localparam int STAGES = 2;         // reset stages between here and the unit flops

  logic              core_sync_n;
  logic              reg_sync_n;
  logic              core_up_sync;
  logic [5:0]        stretch_count;
  logic              core_released;
  logic [STAGES-1:0] release_delay;

  // SYNCHRONIZERS
  ulfh_reset_sync u_core_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_n       (core_sync_n)
  );

  ulfh_reset_sync u_reg_sync (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .rst_n       (reg_sync_n)
  );

  // Core reset as seen from clk_reg. The first stage clears with the core's
  // asynchronous reset, so the flag rises at once and falls only after the
  // stretched release has passed two clk_reg edges.
  ulfh_reset_sync u_core_up_sync (
    .clk         (clk_reg),
    .rst_async_n (core_rst_async_n),
    .rst_n       (core_up_sync)
  );

  // CORE RESET STRETCH
  // 64 core cycles are 52 ns, above four clk_reg periods.
  always_ff @(posedge clk_core) begin
    if (!core_sync_n) begin
      stretch_count <= '0;
      core_released <= 1'b0;
    end else begin
      if (stretch_count != 6'(STRETCH_CYCLES - 1)) begin
        stretch_count <= stretch_count + 6'd1;
      end
      core_released <= (stretch_count == 6'(STRETCH_CYCLES - 1));
    end
  end

  // RELEASE DELAY
  // The units take the reset through two register stages. The asynchronous form
  // is released as late as they are, so no port takes a transfer while the logic
  // behind it is still held.
  always_ff @(posedge clk_core) begin
    if (!core_sync_n)
      release_delay <= '0;
    else
      release_delay <= {release_delay[STAGES-2:0], core_released};
  end

  // OUTPUTS
  // Scan takes every reset straight from its port.
  assign core_rst_n = test_mode ? rst_core_n : core_released;
  assign core_rst_async_n = test_mode ? rst_core_n : (core_sync_n & release_delay[STAGES-1]);
  assign reg_rst_n = test_mode ? rst_reg_n : reg_sync_n;
  assign core_up_reg = test_mode ? rst_core_n : core_up_sync;

endmodule
