// Rounded and saturated block floating point mantissa of one sample.
module ulfh_lane_mantissa (
  input  logic [15:0] sample,
  input  logic [3:0]  exponent,
  input  logic        width9,
  output logic [8:0]  mantissa
);

  logic signed [16:0] extended;
  logic signed [16:0] scaled;
  logic [15:0]        rounded;
  logic               fits9;
  logic               fits8;
  logic [8:0]         limit9;
  logic [7:0]         limit8;

  // ROUND
  // The sample keeps one fraction bit through the shift, so adding that bit
  // back rounds half up for every exponent and leaves exponent 0 exact.
  assign extended = {sample, 1'b0};
  assign scaled = extended >>> exponent;
  assign rounded = scaled[16:1] + {15'd0, scaled[0]};

  // SATURATE
  assign fits9 = (rounded[15:8] == 8'h00) || (rounded[15:8] == 8'hFF);
  assign fits8 = (rounded[15:7] == 9'h000) || (rounded[15:7] == 9'h1FF);
  assign limit9 = rounded[15] ? 9'h100 : 9'h0FF;
  assign limit8 = rounded[15] ? 8'h80 : 8'h7F;

  always_comb begin
    if (width9) begin
      mantissa = fits9 ? rounded[8:0] : limit9;
    end else begin
      mantissa = {1'b0, fits8 ? rounded[7:0] : limit8};
    end
  end

endmodule
