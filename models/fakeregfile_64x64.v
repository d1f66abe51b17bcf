// Behavioral model of the fakeregfile_64x64 macro, one write and one read port.
module fakeregfile_64x64 (
  output reg [63:0]  rdata_out,
  input      [63:0]  wdata_in,
  input      [5:0]   raddr_in,
  input      [5:0]   waddr_in,
  input      [63:0]  wmask_in,
  input              wen_in,
  input              ren_in,
  input              wclk,
  input              rclk
);

  reg [63:0] mem [0:63];

  // WRITE PORT
  // Bits with a mask bit of 0 keep their value
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // With one clock on both ports, a read of the address written in the same cycle returns the old word.
  // rdata_out holds while ren_in is low, which the design must not rely on.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
