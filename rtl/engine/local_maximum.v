// 3x3 local-maximum test on the DoG stream

// The window shifts on each valid DoG value. After the value of column x, row
// y has entered, its center is (x-4, y-4). The eight neighbor comparisons and
// the threshold test take one stage, and their combination with the window
// bounds (x >= 8 and y >= 8) the next. The upper bounds of the candidate area
// hold by construction, because a center is only tested once the pixel four
// columns right and four rows down has arrived.
module local_maximum (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        dog_valid,
  input  wire        dog_eof,
  input  wire [15:0] dog_value,
  input  wire [15:0] row_above,
  input  wire [15:0] row_above_two,
  input  wire [11:0] column_x,
  input  wire [11:0] row_y,
  input  wire [14:0] threshold,
  output wire [15:0] center,
  output wire [15:0] left,
  output wire [15:0] right,
  output wire [15:0] up,
  output wire [15:0] down,
  output reg  [11:0] center_x,
  output reg  [11:0] center_y,
  output reg         peak_valid,
  output reg         peak_eof
);

  // window, index 0 is the newest column
  reg  signed [15:0] top_0;
  reg  signed [15:0] top_1;
  reg  signed [15:0] top_2;
  reg  signed [15:0] middle_0;
  reg  signed [15:0] middle_1;
  reg  signed [15:0] middle_2;
  reg  signed [15:0] bottom_0;
  reg  signed [15:0] bottom_1;
  reg  signed [15:0] bottom_2;
  wire signed [15:0] threshold_signed;
  reg                window_valid;
  reg                window_eof;
  reg                window_inside;
  reg         [8:0]  greater;
  reg                compare_valid;
  reg                compare_eof;

  always @(posedge clk) begin
    if (dog_valid) begin
      top_0 <= row_above_two;
      top_1 <= top_0;
      top_2 <= top_1;
      middle_0 <= row_above;
      middle_1 <= middle_0;
      middle_2 <= middle_1;
      bottom_0 <= dog_value;
      bottom_1 <= bottom_0;
      bottom_2 <= bottom_1;
      center_x <= column_x - 12'd4;
      center_y <= row_y - 12'd4;
      window_inside <= column_x >= 12'd8 && row_y >= 12'd8;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_eof <= 1'b0;
    end else begin
      window_valid <= dog_valid;
      window_eof <= dog_valid && dog_eof;
    end
  end

  // comparisons
  assign threshold_signed = {1'b0, threshold};

  always @(posedge clk) begin
    greater[0] <= middle_1 > threshold_signed;
    greater[1] <= middle_1 > top_2;
    greater[2] <= middle_1 > top_1;
    greater[3] <= middle_1 > top_0;
    greater[4] <= middle_1 > middle_2;
    greater[5] <= middle_1 > middle_0;
    greater[6] <= middle_1 > bottom_2;
    greater[7] <= middle_1 > bottom_1;
    greater[8] <= middle_1 > bottom_0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_eof <= 1'b0;
      peak_valid <= 1'b0;
      peak_eof <= 1'b0;
    end else begin
      compare_valid <= window_valid && window_inside;
      compare_eof <= window_eof;
      peak_valid <= compare_valid && (&greater);
      peak_eof <= compare_eof;
    end
  end

  assign center = middle_1;
  assign left = middle_2;
  assign right = middle_0;
  assign up = top_1;
  assign down = bottom_1;

endmodule
