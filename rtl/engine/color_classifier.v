// Color classifier of a peak

// The 3x3 raw window is summed by Bayer color, using the phase of the center
// pixel, and each sum is scaled by the gain of the bias entry selected by the
// phase and the signs of the offsets. The color ratios are then tested against
// the thresholds by multiplication: every threshold times the red value is
// compared with 16 times the green or blue value. Each multiply takes two
// stages, and the class is formed from the registered comparisons.
module color_classifier (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [13:0]  outer_right,
  input  wire [12:0]  middle_right,
  input  wire [13:0]  outer_center,
  input  wire [12:0]  middle_center,
  input  wire [13:0]  outer_left,
  input  wire [12:0]  middle_left,
  input  wire         phase_x,
  input  wire         phase_y,
  input  wire         peak_valid,
  input  wire         peak_eof,
  input  wire         positive_x,
  input  wire         positive_y,
  input  wire [7:0]   threshold_red,
  input  wire [7:0]   threshold_amber,
  input  wire [7:0]   threshold_white_low,
  input  wire [7:0]   threshold_white_high,
  input  wire [7:0]   threshold_blue_max,
  input  wire [383:0] bias_table,
  output wire         candidate_valid,
  output wire         candidate_eof,
  output wire [1:0]   candidate_class
);

  // window sums
  reg  [14:0] corner_sum;
  reg  [13:0] side_sum;
  reg  [13:0] vertical_sum;
  reg  [12:0] center_pixel;
  reg  [1:0]  phase_1;

  // color sums
  reg  [15:0] red_sum;
  reg  [15:0] green_sum;
  reg  [15:0] blue_sum;
  reg  [1:0]  phase_2;

  // bias gains
  wire [3:0]  entry;
  wire [23:0] entry_gains;
  reg  [7:0]  gain_red;
  reg  [7:0]  gain_green;
  reg  [7:0]  gain_blue;
  reg  [15:0] red_sum_3;
  reg  [15:0] green_sum_3;
  reg  [15:0] blue_sum_3;

  // corrected colors
  reg  [19:0] red_low;
  reg  [19:0] red_high;
  reg  [19:0] green_low;
  reg  [19:0] green_high;
  reg  [19:0] blue_low;
  reg  [19:0] blue_high;
  wire [23:0] red_product;
  wire [23:0] green_product;
  wire [23:0] blue_product;
  reg  [16:0] red;
  reg  [16:0] green;
  reg  [16:0] blue;

  // threshold products
  reg  [20:0] red_limit_low;
  reg  [20:0] red_limit_high;
  reg  [20:0] amber_limit_low;
  reg  [20:0] amber_limit_high;
  reg  [20:0] white_low_limit_low;
  reg  [20:0] white_low_limit_high;
  reg  [20:0] white_high_limit_low;
  reg  [20:0] white_high_limit_high;
  reg  [20:0] blue_limit_low;
  reg  [20:0] blue_limit_high;
  reg         red_zero_6;
  reg  [16:0] green_6;
  reg  [16:0] blue_6;
  reg  [24:0] red_limit;
  reg  [24:0] amber_limit;
  reg  [24:0] white_low_limit;
  reg  [24:0] white_high_limit;
  reg  [24:0] blue_limit;
  reg         red_zero_7;
  reg  [20:0] green_scaled;
  reg  [20:0] blue_scaled;

  // comparisons
  reg         red_zero;
  reg         green_above_white_low;
  reg         green_below_white_high;
  reg         blue_above_white_low;
  reg         blue_below_white_high;
  reg         blue_below_max;
  reg         green_below_red;
  reg         green_below_amber;
  wire        white;
  wire        red_class;
  wire        amber_class;

  // valid and end of frame, stages 3 to 8
  reg  [5:0]  valid_pipe;
  reg  [5:0]  eof_pipe;

  // stage 1: sums over the window
  always @(posedge clk) begin
    corner_sum <= outer_right + outer_left;
    side_sum <= middle_right + middle_left;
    vertical_sum <= outer_center;
    center_pixel <= middle_center;
    phase_1 <= {phase_y, phase_x};
  end

  // stage 2: sums by color, RGGB with red at phase 0
  always @(posedge clk) begin
    case (phase_1)
      2'd0: begin
        red_sum <= {3'b000, center_pixel};
        green_sum <= {2'b00, vertical_sum} + {2'b00, side_sum};
        blue_sum <= {1'b0, corner_sum};
      end
      2'd1: begin
        red_sum <= {2'b00, side_sum};
        green_sum <= {1'b0, corner_sum} + {3'b000, center_pixel};
        blue_sum <= {2'b00, vertical_sum};
      end
      2'd2: begin
        red_sum <= {2'b00, vertical_sum};
        green_sum <= {1'b0, corner_sum} + {3'b000, center_pixel};
        blue_sum <= {2'b00, side_sum};
      end
      default: begin
        red_sum <= {1'b0, corner_sum};
        green_sum <= {2'b00, vertical_sum} + {2'b00, side_sum};
        blue_sum <= {3'b000, center_pixel};
      end
    endcase
    phase_2 <= phase_1;
  end

  // stage 3: bias entry
  assign entry = {phase_2, positive_x, positive_y};
  assign entry_gains = bias_table[24*entry +: 24];

  always @(posedge clk) begin
    gain_red <= entry_gains[7:0];
    gain_green <= entry_gains[15:8];
    gain_blue <= entry_gains[23:16];
    red_sum_3 <= red_sum;
    green_sum_3 <= green_sum;
    blue_sum_3 <= blue_sum;
  end

  // stage 4: partial products of the bias correction
  always @(posedge clk) begin
    red_low <= red_sum_3 * gain_red[3:0];
    red_high <= red_sum_3 * gain_red[7:4];
    green_low <= green_sum_3 * gain_green[3:0];
    green_high <= green_sum_3 * gain_green[7:4];
    blue_low <= blue_sum_3 * gain_blue[3:0];
    blue_high <= blue_sum_3 * gain_blue[7:4];
  end

  // stage 5: corrected colors, unity gain is 128
  assign red_product = {red_high, 4'b0000} + {4'b0000, red_low};
  assign green_product = {green_high, 4'b0000} + {4'b0000, green_low};
  assign blue_product = {blue_high, 4'b0000} + {4'b0000, blue_low};

  always @(posedge clk) begin
    red <= red_product[23:7];
    green <= green_product[23:7];
    blue <= blue_product[23:7];
  end

  // stage 6: partial products of the thresholds, unity is 16
  always @(posedge clk) begin
    red_limit_low <= red * threshold_red[3:0];
    red_limit_high <= red * threshold_red[7:4];
    amber_limit_low <= red * threshold_amber[3:0];
    amber_limit_high <= red * threshold_amber[7:4];
    white_low_limit_low <= red * threshold_white_low[3:0];
    white_low_limit_high <= red * threshold_white_low[7:4];
    white_high_limit_low <= red * threshold_white_high[3:0];
    white_high_limit_high <= red * threshold_white_high[7:4];
    blue_limit_low <= red * threshold_blue_max[3:0];
    blue_limit_high <= red * threshold_blue_max[7:4];
    red_zero_6 <= red == 17'd0;
    green_6 <= green;
    blue_6 <= blue;
  end

  // stage 7: threshold products
  always @(posedge clk) begin
    red_limit <= {red_limit_high, 4'b0000} + {4'b0000, red_limit_low};
    amber_limit <= {amber_limit_high, 4'b0000} + {4'b0000, amber_limit_low};
    white_low_limit <= {white_low_limit_high, 4'b0000} + {4'b0000, white_low_limit_low};
    white_high_limit <= {white_high_limit_high, 4'b0000} + {4'b0000, white_high_limit_low};
    blue_limit <= {blue_limit_high, 4'b0000} + {4'b0000, blue_limit_low};
    red_zero_7 <= red_zero_6;
    green_scaled <= {green_6, 4'b0000};
    blue_scaled <= {blue_6, 4'b0000};
  end

  // stage 8: ratio tests
  always @(posedge clk) begin
    red_zero <= red_zero_7;
    green_above_white_low <= white_low_limit <= {4'b0000, green_scaled};
    green_below_white_high <= {4'b0000, green_scaled} <= white_high_limit;
    blue_above_white_low <= white_low_limit <= {4'b0000, blue_scaled};
    blue_below_white_high <= {4'b0000, blue_scaled} <= white_high_limit;
    blue_below_max <= {4'b0000, blue_scaled} < blue_limit;
    green_below_red <= {4'b0000, green_scaled} < red_limit;
    green_below_amber <= {4'b0000, green_scaled} < amber_limit;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= 6'd0;
      eof_pipe <= 6'd0;
    end else begin
      valid_pipe <= {valid_pipe[4:0], peak_valid};
      eof_pipe <= {eof_pipe[4:0], peak_eof};
    end
  end

  // class, tested in the order white, red, amber
  assign white = green_above_white_low && green_below_white_high && blue_above_white_low && blue_below_white_high;
  assign red_class = blue_below_max && green_below_red;
  assign amber_class = blue_below_max && green_below_amber;

  assign candidate_class = red_zero ? 2'd0 :
                           white ? 2'd3 :
                           red_class ? 2'd1 :
                           amber_class ? 2'd2 :
                           2'd0;

  assign candidate_valid = valid_pipe[5] && candidate_class != 2'd0;
  assign candidate_eof = eof_pipe[5];

endmodule
