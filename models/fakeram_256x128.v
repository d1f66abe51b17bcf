// Behavioral model of the fakeram_256x128 macro, single port with synchronous read.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  // A write replaces the whole word. A read returns the word from before the edge.
  // rd_out holds over writes and idle cycles, which the design must not rely on.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end

    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
