// Configuration registers of the engine

// Every word has its own clock gate, opened by a write to its address and
// during reset, so the registers need no load multiplexers. Unlisted
// addresses are ignored.
module engine_config (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         write_valid,
  input  wire [5:0]   write_address,
  input  wire [31:0]  write_data,
  output wire [39:0]  coefficients_a,
  output wire [39:0]  coefficients_b,
  output reg  [14:0]  threshold,
  output reg  [7:0]   threshold_red,
  output reg  [7:0]   threshold_amber,
  output reg  [7:0]   threshold_white_low,
  output reg  [7:0]   threshold_white_high,
  output reg  [7:0]   threshold_blue_max,
  output wire [383:0] bias_table
);

  wire threshold_clock;
  wire ratio_clock;
  wire blue_clock;

  // coefficients, words 0 to 7
  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : coefficient
      wire      word_clock;
      reg [9:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (!rst_n || (write_valid && write_address == index)),
        .test_enable (scan_en),
        .gated_clock (word_clock)
      );

      always @(posedge word_clock) begin
        value <= rst_n ? write_data[9:0] : 10'd0;
      end

      if (index < 4) begin : filter_a
        assign coefficients_a[10*index +: 10] = value;
      end else begin : filter_b
        assign coefficients_b[10*(index-4) +: 10] = value;
      end
    end
  endgenerate

  // response threshold, word 8
  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (!rst_n || (write_valid && write_address == 6'd8)),
    .test_enable (scan_en),
    .gated_clock (threshold_clock)
  );

  always @(posedge threshold_clock) begin
    threshold <= rst_n ? write_data[14:0] : 15'd0;
  end

  // ratio thresholds, word 9
  clock_gate u_ratio_gate (
    .clk         (clk),
    .enable      (!rst_n || (write_valid && write_address == 6'd9)),
    .test_enable (scan_en),
    .gated_clock (ratio_clock)
  );

  always @(posedge ratio_clock) begin
    threshold_red <= rst_n ? write_data[7:0] : 8'd0;
    threshold_amber <= rst_n ? write_data[15:8] : 8'd0;
    threshold_white_low <= rst_n ? write_data[23:16] : 8'd0;
    threshold_white_high <= rst_n ? write_data[31:24] : 8'd0;
  end

  // blue threshold, word 10
  clock_gate u_blue_gate (
    .clk         (clk),
    .enable      (!rst_n || (write_valid && write_address == 6'd10)),
    .test_enable (scan_en),
    .gated_clock (blue_clock)
  );

  always @(posedge blue_clock) begin
    threshold_blue_max <= rst_n ? write_data[7:0] : 8'd0;
  end

  // bias table, words 16 to 31
  generate
    for (index = 0; index < 16; index = index + 1) begin : bias
      wire       word_clock;
      reg [23:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (!rst_n || (write_valid && write_address == 16 + index)),
        .test_enable (scan_en),
        .gated_clock (word_clock)
      );

      always @(posedge word_clock) begin
        value <= rst_n ? write_data[23:0] : 24'd0;
      end

      assign bias_table[24*index +: 24] = value;
    end
  endgenerate

endmodule
