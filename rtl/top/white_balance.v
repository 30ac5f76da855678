// White balance by Bayer phase, in two stages
//
// The 12x10 product is split at gain bit 5 into two partial products, which are summed with
// the rounding constant and saturated to 13 bits in the second stage.

module white_balance (
  input  wire        clk_core,
  input  wire [11:0] pixel_value,
  input  wire [1:0]  pixel_phase,
  input  wire [39:0] gains,
  output reg  [12:0] balanced
);

  reg  [9:0]  gain;
  reg  [16:0] product_low;
  reg  [16:0] product_high;
  wire [22:0] sum;

  // gain of the phase
  always @(*) begin
    case (pixel_phase)
      2'd0: gain = gains[9:0];
      2'd1: gain = gains[19:10];
      2'd2: gain = gains[29:20];
      default: gain = gains[39:30];
    endcase
  end

  // partial products
  always @(posedge clk_core) begin
    product_low <= pixel_value * gain[4:0];
    product_high <= pixel_value * gain[9:5];
  end

  // round and saturate
  assign sum = {6'd0, product_low} + {1'b0, product_high, 5'd0} + 23'd128;

  always @(posedge clk_core) begin
    if (sum[22:21] != 2'd0) begin
      balanced <= 13'd8191;
    end else begin
      balanced <= sum[20:8];
    end
  end

endmodule
