// Two-entry skid buffer with a registered ready

module merge_skid #(
  parameter WIDTH = 51
) (
  input              clk_core,
  input              rst_n,

  input              in_valid,
  output             in_ready,
  input  [WIDTH-1:0] in_data,

  output             out_valid,
  input              out_ready,
  output [WIDTH-1:0] out_data
);

  reg             main_valid;
  reg [WIDTH-1:0] main_data;
  reg             spare_valid;
  reg [WIDTH-1:0] spare_data;
  reg             ready;

  wire in_fire;
  wire main_free;

  assign in_ready = ready;
  assign out_valid = main_valid;
  assign out_data = main_data;

  assign in_fire = in_valid & ready;
  assign main_free = ~main_valid | out_ready;

  // head register
  always @(posedge clk_core) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= spare_valid | in_fire;
    end
  end

  always @(posedge clk_core) begin
    if (main_free) begin
      if (spare_valid) begin
        main_data <= spare_data;
      end else if (in_fire) begin
        main_data <= in_data;
      end
    end
  end

  // second entry, filled only while the head is held
  always @(posedge clk_core) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (main_free) begin
      spare_valid <= 1'b0;
    end else if (in_fire) begin
      spare_valid <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (!main_free && in_fire) begin
      spare_data <= in_data;
    end
  end

  // ready is low in reset and high while the second entry is free
  always @(posedge clk_core) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= main_free | ~(spare_valid | in_fire);
    end
  end

endmodule
