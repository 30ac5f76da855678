// Fixed delay of a data bus, no reset

module delay_line #(
  parameter WIDTH = 8,
  parameter DEPTH = 2
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  reg [WIDTH*DEPTH-1:0] stages;

  generate
    if (DEPTH == 1) begin : single
      always @(posedge clk) begin
        stages <= data_in;
      end
    end else begin : chain
      always @(posedge clk) begin
        stages <= {stages[WIDTH*(DEPTH-1)-1:0], data_in};
      end
    end
  endgenerate

  assign data_out = stages[WIDTH*DEPTH-1 -: WIDTH];

endmodule
