// Vertical pass of both Gaussians over the seven-row column

// The column is folded around its center row (row y-3), so rows 3-j and 3+j
// share the multiplier of coefficient K[j]. Both filters use the same folded
// column. Latency is four cycles, with the flags kept in step.
module vertical_filter #(
  parameter TAPS = 7
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire        in_sof,
  input  wire        in_sol,
  input  wire        in_eof,
  input  wire [90:0] column,
  input  wire [39:0] coefficients_a,
  input  wire [39:0] coefficients_b,
  output wire        out_valid,
  output wire        out_sof,
  output wire        out_sol,
  output wire        out_eof,
  output wire [17:0] vertical_a,
  output wire [17:0] vertical_b
);

  localparam RADIUS = (TAPS - 1) / 2;
  localparam TERMS = RADIUS + 1;
  localparam LATENCY = 4;

  wire [14*TERMS-1:0] folded;
  reg  [LATENCY-1:0]  valid_pipe;

  // fold rows 3-j and 3+j
  genvar offset;
  generate
    for (offset = 0; offset <= RADIUS; offset = offset + 1) begin : fold
      reg [13:0] pair_sum;

      if (offset == 0) begin : center
        always @(posedge clk) begin
          pair_sum <= {1'b0, column[39 +: 13]};
        end
      end else begin : pair
        always @(posedge clk) begin
          pair_sum <= column[13*(3-offset) +: 13] + column[13*(3+offset) +: 13];
        end
      end

      assign folded[14*offset +: 14] = pair_sum;
    end
  endgenerate

  tap_multiply_sum #(
    .OPERAND_WIDTH (14),
    .TERMS         (TERMS),
    .SHIFT         (8),
    .RESULT_WIDTH  (18)
  ) u_gaussian_a (
    .clk          (clk),
    .operands     (folded),
    .coefficients (coefficients_a[10*TERMS-1:0]),
    .result       (vertical_a)
  );

  tap_multiply_sum #(
    .OPERAND_WIDTH (14),
    .TERMS         (TERMS),
    .SHIFT         (8),
    .RESULT_WIDTH  (18)
  ) u_gaussian_b (
    .clk          (clk),
    .operands     (folded),
    .coefficients (coefficients_b[10*TERMS-1:0]),
    .result       (vertical_b)
  );

  // valid and flags
  always @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= {LATENCY{1'b0}};
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  delay_line #(
    .WIDTH (3),
    .DEPTH (LATENCY)
  ) u_flag_delay (
    .clk      (clk),
    .data_in  ({in_sof, in_sol, in_eof}),
    .data_out ({out_sof, out_sol, out_eof})
  );

  assign out_valid = valid_pipe[LATENCY-1];

endmodule
