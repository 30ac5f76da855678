// Horizontal pass of both Gaussians and their difference

// The vertical results enter a shift register that moves only on valid
// columns, so gaps in the column stream do not disturb the window. The pass is
// centered on column x-3 of the newest column x, folded like the vertical pass,
// and the difference of the two filters is saturated to 16 bits signed. The
// frame position of each difference value is counted here from the flags.
module horizontal_filter #(
  parameter TAPS = 7
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire        in_sof,
  input  wire        in_sol,
  input  wire        in_eof,
  input  wire [17:0] vertical_a,
  input  wire [17:0] vertical_b,
  input  wire [39:0] coefficients_a,
  input  wire [39:0] coefficients_b,
  output wire        dog_valid,
  output reg         dog_eof,
  output reg  [15:0] dog_value,
  output reg  [11:0] column_x,
  output reg  [11:0] row_y
);

  localparam RADIUS = (TAPS - 1) / 2;
  localparam TERMS = RADIUS + 1;
  localparam ENTRIES = 4 + RADIUS;
  localparam LATENCY = 6;

  reg  [18*ENTRIES-1:0] window_a;
  reg  [18*ENTRIES-1:0] window_b;
  wire [19*TERMS-1:0]   folded_a;
  wire [19*TERMS-1:0]   folded_b;
  wire [18:0]           gaussian_a;
  wire [18:0]           gaussian_b;
  wire [19:0]           difference;
  reg  [LATENCY-1:0]    valid_pipe;
  wire                  sum_sof;
  wire                  sum_sol;
  wire                  sum_eof;

  // column window, entry k holds column x-k
  always @(posedge clk) begin
    if (in_valid) begin
      window_a <= {window_a[18*(ENTRIES-1)-1:0], vertical_a};
      window_b <= {window_b[18*(ENTRIES-1)-1:0], vertical_b};
    end
  end

  // fold columns 3-i and 3+i
  genvar offset;
  generate
    for (offset = 0; offset <= RADIUS; offset = offset + 1) begin : fold
      reg [18:0] pair_sum_a;
      reg [18:0] pair_sum_b;

      if (offset == 0) begin : center
        always @(posedge clk) begin
          pair_sum_a <= {1'b0, window_a[18*3 +: 18]};
          pair_sum_b <= {1'b0, window_b[18*3 +: 18]};
        end
      end else begin : pair
        always @(posedge clk) begin
          pair_sum_a <= window_a[18*(3-offset) +: 18] + window_a[18*(3+offset) +: 18];
          pair_sum_b <= window_b[18*(3-offset) +: 18] + window_b[18*(3+offset) +: 18];
        end
      end

      assign folded_a[19*offset +: 19] = pair_sum_a;
      assign folded_b[19*offset +: 19] = pair_sum_b;
    end
  endgenerate

  tap_multiply_sum #(
    .OPERAND_WIDTH (19),
    .TERMS         (TERMS),
    .SHIFT         (12),
    .RESULT_WIDTH  (19)
  ) u_gaussian_a (
    .clk          (clk),
    .operands     (folded_a),
    .coefficients (coefficients_a[10*TERMS-1:0]),
    .result       (gaussian_a)
  );

  tap_multiply_sum #(
    .OPERAND_WIDTH (19),
    .TERMS         (TERMS),
    .SHIFT         (12),
    .RESULT_WIDTH  (19)
  ) u_gaussian_b (
    .clk          (clk),
    .operands     (folded_b),
    .coefficients (coefficients_b[10*TERMS-1:0]),
    .result       (gaussian_b)
  );

  // saturated difference
  assign difference = {1'b0, gaussian_a} - {1'b0, gaussian_b};

  always @(posedge clk) begin
    if (!difference[19] && difference[18:15] != 4'b0000) begin
      dog_value <= 16'h7fff;
    end else if (difference[19] && difference[18:15] != 4'b1111) begin
      dog_value <= 16'h8000;
    end else begin
      dog_value <= difference[15:0];
    end
  end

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
    .DEPTH (LATENCY-1)
  ) u_flag_delay (
    .clk      (clk),
    .data_in  ({in_sof, in_sol, in_eof}),
    .data_out ({sum_sof, sum_sol, sum_eof})
  );

  always @(posedge clk) begin
    dog_eof <= sum_eof;
  end

  assign dog_valid = valid_pipe[LATENCY-1];

  // position of the difference value, counted in the newest column
  always @(posedge clk) begin
    if (!rst_n) begin
      column_x <= 12'd0;
      row_y <= 12'd0;
    end else if (valid_pipe[LATENCY-2]) begin
      if (sum_sof) begin
        column_x <= 12'd0;
        row_y <= 12'd0;
      end else if (sum_sol) begin
        column_x <= 12'd0;
        row_y <= row_y + 12'd1;
      end else begin
        column_x <= column_x + 12'd1;
      end
    end
  end

endmodule
