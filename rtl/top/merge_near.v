// Within one pixel in x and in y

module merge_near (
  input  [11:0] a_x,
  input  [11:0] a_y,
  input  [11:0] b_x,
  input  [11:0] b_y,
  output        near
);

  wire [12:0] x_low;
  wire [12:0] x_high;
  wire [12:0] y_low;
  wire [12:0] y_high;
  wire        near_x;
  wire        near_y;

  // Neighbours are formed in 13 bits, so 0 and 4095 do not wrap onto a match.
  assign x_low = {1'b0, a_x} - 13'd1;
  assign x_high = {1'b0, a_x} + 13'd1;
  assign y_low = {1'b0, a_y} - 13'd1;
  assign y_high = {1'b0, a_y} + 13'd1;

  assign near_x = ({1'b0, b_x} == x_low) | (b_x == a_x) | ({1'b0, b_x} == x_high);
  assign near_y = ({1'b0, b_y} == y_low) | (b_y == a_y) | ({1'b0, b_y} == y_high);
  assign near = near_x & near_y;

endmodule
