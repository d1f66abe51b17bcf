// Behavioral model of the fakeram7_64x28 macro, single port with synchronous read.
module fakeram7_64x28 (
  output reg [27:0]  rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [27:0]  wd_in,
  input              clk,
  input              ce_in
);

  reg [27:0] mem [0:63];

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
