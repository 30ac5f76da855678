// White balance by Bayer phase, in two stages
//
// The 12x10 product is split at gain bits 4 and 7 into three partial products, which the
// second stage sums with the rounding constant before saturating to 13 bits.

module white_balance (
  input  wire        clk_core,
  input  wire [11:0] pixel_value,
  input  wire [9:0]  pixel_gain,
  output reg  [12:0] balanced
);

  reg  [15:0] product_low;
  reg  [14:0] product_middle;
  reg  [14:0] product_high;
  wire [22:0] sum;

  // partial products
  always @(posedge clk_core) begin
    product_low <= pixel_value * pixel_gain[3:0];
    product_middle <= pixel_value * pixel_gain[6:4];
    product_high <= pixel_value * pixel_gain[9:7];
  end

  // round and saturate
  assign sum = {7'd0, product_low} + {4'd0, product_middle, 4'd0} + {1'b0, product_high, 7'd0} + 23'd128;

  always @(posedge clk_core) begin
    if (sum[22:21] != 2'd0) begin
      balanced <= 13'd8191;
    end else begin
      balanced <= sum[20:8];
    end
  end

endmodule
