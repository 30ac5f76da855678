// Raw pixel columns of the classifier's 3x3 window

// Rows y-5 to y-3 of each column are reduced to the sum of the outer two rows
// and the middle row, delayed to the DoG value of the same column, and then
// shifted on each valid DoG value. After the value of column x has entered,
// the three columns x-3 to x-5 around the window center are at hand.
module color_window #(
  parameter LATENCY = 10
) (
  input  wire        clk,
  input  wire [38:0] rows,
  input  wire        dog_valid,
  output wire [13:0] outer_right,
  output wire [12:0] middle_right,
  output wire [13:0] outer_center,
  output wire [12:0] middle_center,
  output wire [13:0] outer_left,
  output wire [12:0] middle_left
);

  wire [13:0]  outer_sum;
  wire [26:0]  delayed;
  reg  [161:0] columns;

  assign outer_sum = rows[12:0] + rows[38:26];

  delay_line #(
    .WIDTH (27),
    .DEPTH (LATENCY)
  ) u_delay (
    .clk      (clk),
    .data_in  ({outer_sum, rows[25:13]}),
    .data_out (delayed)
  );

  // entry k holds column x-k
  always @(posedge clk) begin
    if (dog_valid) begin
      columns <= {columns[134:0], delayed};
    end
  end

  assign {outer_right, middle_right} = columns[81 +: 27];
  assign {outer_center, middle_center} = columns[108 +: 27];
  assign {outer_left, middle_left} = columns[135 +: 27];

endmodule
