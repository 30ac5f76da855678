// Three-step restoring divider of the subpixel offset

// The quotient q = floor(numerator / (2*curvature)) has three bits, because
// the numerator is below nine times the curvature. Each step tries one
// quotient bit in its own stage. The signed offset follows from q and the
// slope sign.
module offset_divider (
  input  wire        clk,
  input  wire [19:0] numerator,
  input  wire [16:0] curvature,
  input  wire        negative,
  output wire [3:0]  offset
);

  wire [20:0] trial_2;
  wire [20:0] trial_1;
  wire [20:0] trial_0;
  reg  [19:0] remainder_2;
  reg  [16:0] curvature_2;
  reg         negative_2;
  reg         quotient_2;
  reg  [19:0] remainder_1;
  reg  [16:0] curvature_1;
  reg         negative_1;
  reg  [1:0]  quotient_1;
  reg         negative_0;
  reg  [2:0]  quotient_0;

  // quotient bit 2, divisor 8*curvature
  assign trial_2 = {1'b0, numerator} - {1'b0, curvature, 3'b000};

  always @(posedge clk) begin
    remainder_2 <= trial_2[20] ? numerator : trial_2[19:0];
    quotient_2 <= !trial_2[20];
    curvature_2 <= curvature;
    negative_2 <= negative;
  end

  // quotient bit 1, divisor 4*curvature
  assign trial_1 = {1'b0, remainder_2} - {2'b00, curvature_2, 2'b00};

  always @(posedge clk) begin
    remainder_1 <= trial_1[20] ? remainder_2 : trial_1[19:0];
    quotient_1 <= {quotient_2, !trial_1[20]};
    curvature_1 <= curvature_2;
    negative_1 <= negative_2;
  end

  // quotient bit 0, divisor 2*curvature
  assign trial_0 = {1'b0, remainder_1} - {3'b000, curvature_1, 1'b0};

  always @(posedge clk) begin
    quotient_0 <= {quotient_1, !trial_0[20]};
    negative_0 <= negative_1;
  end

  assign offset = negative_0 ? 4'd0 - {1'b0, quotient_0} : {1'b0, quotient_0};

endmodule
