// Four-entry queue in front of one map bank

module map_queue #(
  parameter WIDTH = 43
) (
  input              clk_core,
  input              rst_n,

  input              push,
  input  [WIDTH-1:0] push_data,
  output             full,

  input              pop,
  output             head_valid,
  output [WIDTH-1:0] head_data
);

  reg [WIDTH-1:0] entry [0:3];
  reg [1:0]       write_pointer;
  reg [1:0]       read_pointer;
  reg [2:0]       count;

  assign full = count[2];
  assign head_valid = (count != 3'd0);
  assign head_data = entry[read_pointer];

  always @(posedge clk_core) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // the bank pushes only below four and pops only a valid head
  always @(posedge clk_core) begin
    if (rst_n) begin
      assert (!(push && full));
      assert (!(pop && !head_valid));
    end
  end

endmodule
