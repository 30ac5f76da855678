// Within one pixel in x and in y

module merge_near (
  input  [11:0] a_x,
  input  [11:0] a_y,
  input  [11:0] b_x,
  input  [11:0] b_y,
  output        near
);

  wire [12:0] offset_x;
  wire [12:0] offset_y;
  wire [12:0] shifted_x;
  wire [12:0] shifted_y;

  // |b - a| <= 1 exactly when b - a + 1 is 0, 1 or 2 in 13 bits
  assign offset_x = 13'd1 - {1'b0, a_x};
  assign offset_y = 13'd1 - {1'b0, a_y};
  assign shifted_x = {1'b0, b_x} + offset_x;
  assign shifted_y = {1'b0, b_y} + offset_y;

  assign near = (shifted_x[12:2] == 11'd0) & ~(shifted_x[1] & shifted_x[0]) & (shifted_y[12:2] == 11'd0) & ~(shifted_y[1] & shifted_y[0]);

endmodule
