// Quadratic subpixel refinement of a peak in x and y

// With a and b the neighbors of the peak c on one axis, the offset in 1/8
// pixel is floor((8*|b-a| + den) / (2*den)) with den = 2c - a - b, signed like
// b - a. The first stage forms den and b - a, the second the numerator, and the
// divider takes three more. Whether an offset is positive (b >= a and a
// nonzero quotient, that is 8*(b-a) >= den) is known after the second stage,
// early enough for the classifier's bias table.
module subpixel_refine (
  input  wire        clk,
  input  wire [15:0] center,
  input  wire [15:0] left,
  input  wire [15:0] right,
  input  wire [15:0] up,
  input  wire [15:0] down,
  output reg         positive_x,
  output reg         positive_y,
  output wire [3:0]  offset_x,
  output wire [3:0]  offset_y
);

  wire signed [17:0] center_wide;
  wire signed [17:0] left_wide;
  wire signed [17:0] right_wide;
  wire signed [17:0] up_wide;
  wire signed [17:0] down_wide;
  reg  signed [17:0] curvature_x;
  reg  signed [17:0] curvature_y;
  reg  signed [16:0] slope_x;
  reg  signed [16:0] slope_y;
  wire signed [20:0] slope_x_scaled;
  wire signed [20:0] slope_y_scaled;
  wire signed [20:0] excess_x;
  wire signed [20:0] excess_y;
  reg         [19:0] numerator_x;
  reg         [19:0] numerator_y;
  reg         [16:0] divisor_x;
  reg         [16:0] divisor_y;
  reg                negative_x;
  reg                negative_y;

  assign center_wide = {{2{center[15]}}, center};
  assign left_wide = {{2{left[15]}}, left};
  assign right_wide = {{2{right[15]}}, right};
  assign up_wide = {{2{up[15]}}, up};
  assign down_wide = {{2{down[15]}}, down};

  // curvature and slope
  always @(posedge clk) begin
    curvature_x <= (center_wide <<< 1) - left_wide - right_wide;
    curvature_y <= (center_wide <<< 1) - up_wide - down_wide;
    slope_x <= right_wide[16:0] - left_wide[16:0];
    slope_y <= down_wide[16:0] - up_wide[16:0];
  end

  // numerator 8*|slope| + curvature
  assign slope_x_scaled = {{4{slope_x[16]}}, slope_x} <<< 3;
  assign slope_y_scaled = {{4{slope_y[16]}}, slope_y} <<< 3;
  assign excess_x = slope_x_scaled - {{3{curvature_x[17]}}, curvature_x};
  assign excess_y = slope_y_scaled - {{3{curvature_y[17]}}, curvature_y};

  always @(posedge clk) begin
    if (slope_x[16]) begin
      numerator_x <= {3'b000, curvature_x[16:0]} - slope_x_scaled[19:0];
    end else begin
      numerator_x <= {3'b000, curvature_x[16:0]} + slope_x_scaled[19:0];
    end
    if (slope_y[16]) begin
      numerator_y <= {3'b000, curvature_y[16:0]} - slope_y_scaled[19:0];
    end else begin
      numerator_y <= {3'b000, curvature_y[16:0]} + slope_y_scaled[19:0];
    end
    divisor_x <= curvature_x[16:0];
    divisor_y <= curvature_y[16:0];
    negative_x <= slope_x[16];
    negative_y <= slope_y[16];
    positive_x <= !excess_x[20];
    positive_y <= !excess_y[20];
  end

  offset_divider u_divider_x (
    .clk       (clk),
    .numerator (numerator_x),
    .curvature (divisor_x),
    .negative  (negative_x),
    .offset    (offset_x)
  );

  offset_divider u_divider_y (
    .clk       (clk),
    .numerator (numerator_y),
    .curvature (divisor_y),
    .negative  (negative_y),
    .offset    (offset_y)
  );

endmodule
