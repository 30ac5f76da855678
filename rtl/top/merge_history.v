// Positions of the last 16 accepted candidates of the frame, and their near test
//
// Each entry holds x, y and the engine of one accepted candidate. Entries are written in
// ring order, so the entry at the write pointer is the oldest once all 16 are in use.
// The test reports every valid entry of another engine within one pixel in x and in y.

module merge_history (
  input         clk_core,
  input         rst_n,

  input         clear,
  input         write,
  input  [11:0] write_x,
  input  [11:0] write_y,
  input  [1:0]  write_engine,
  output [3:0]  write_pointer,

  input  [11:0] test_x,
  input  [11:0] test_y,
  input  [1:0]  test_engine,
  output [15:0] test_match
);

  reg [15:0] entry_valid;
  reg [11:0] entry_x [0:15];
  reg [11:0] entry_y [0:15];
  reg [1:0]  entry_engine [0:15];
  reg [3:0]  pointer;

  assign write_pointer = pointer;

  // ring pointer and valid bits
  always @(posedge clk_core) begin
    if (!rst_n || clear) begin
      pointer <= 4'd0;
    end else if (write) begin
      pointer <= pointer + 4'd1;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_n || clear) begin
      entry_valid <= 16'd0;
    end else if (write) begin
      entry_valid[pointer] <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (write) begin
      entry_x[pointer] <= write_x;
      entry_y[pointer] <= write_y;
      entry_engine[pointer] <= write_engine;
    end
  end

  // near test of every entry
  genvar e;
  generate
    for (e = 0; e < 16; e = e + 1) begin : compare
      wire near;

      merge_near u_near (
        .a_x  (test_x),
        .a_y  (test_y),
        .b_x  (entry_x[e]),
        .b_y  (entry_y[e]),
        .near (near)
      );

      assign test_match[e] = entry_valid[e] & (entry_engine[e] != test_engine) & near;
    end
  endgenerate

endmodule
