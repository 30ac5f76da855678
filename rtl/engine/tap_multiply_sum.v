// Coefficient multiply and sum of one folded filter pass

// Each 10-bit coefficient is split into two 5-bit halves, so a product takes
// two stages: the two partial products, then their sum. The third stage adds
// the three or four products and drops the fraction bits.
module tap_multiply_sum #(
  parameter OPERAND_WIDTH = 14,
  parameter TERMS = 4,
  parameter SHIFT = 8,
  parameter RESULT_WIDTH = 18
) (
  input  wire                           clk,
  input  wire [OPERAND_WIDTH*TERMS-1:0] operands,
  input  wire [10*TERMS-1:0]            coefficients,
  output reg  [RESULT_WIDTH-1:0]        result
);

  localparam PARTIAL_WIDTH = OPERAND_WIDTH + 5;
  localparam PRODUCT_WIDTH = OPERAND_WIDTH + 10;
  localparam SUM_WIDTH = PRODUCT_WIDTH + 2;

  wire [PRODUCT_WIDTH*TERMS-1:0] products;
  wire [SUM_WIDTH-1:0]           pair_sum_low;
  wire [SUM_WIDTH-1:0]           pair_sum_high;
  wire [SUM_WIDTH-1:0]           total;

  genvar term;
  generate
    for (term = 0; term < TERMS; term = term + 1) begin : tap
      wire [OPERAND_WIDTH-1:0] operand = operands[OPERAND_WIDTH*term +: OPERAND_WIDTH];
      wire [9:0]               coefficient = coefficients[10*term +: 10];
      reg  [PARTIAL_WIDTH-1:0] partial_low;
      reg  [PARTIAL_WIDTH-1:0] partial_high;
      reg  [PRODUCT_WIDTH-1:0] product;

      // partial products
      always @(posedge clk) begin
        partial_low <= operand * coefficient[4:0];
        partial_high <= operand * coefficient[9:5];
      end

      // product
      always @(posedge clk) begin
        product <= {partial_high, 5'b00000} + {5'b00000, partial_low};
      end

      assign products[PRODUCT_WIDTH*term +: PRODUCT_WIDTH] = product;
    end
  endgenerate

  // balanced sum of the products
  assign pair_sum_low = {2'b00, products[0 +: PRODUCT_WIDTH]} + {2'b00, products[PRODUCT_WIDTH +: PRODUCT_WIDTH]};

  generate
    if (TERMS == 4) begin : four_terms
      assign pair_sum_high = {2'b00, products[2*PRODUCT_WIDTH +: PRODUCT_WIDTH]} + {2'b00, products[3*PRODUCT_WIDTH +: PRODUCT_WIDTH]};
    end else begin : three_terms
      assign pair_sum_high = {2'b00, products[2*PRODUCT_WIDTH +: PRODUCT_WIDTH]};
    end
  endgenerate

  assign total = pair_sum_low + pair_sum_high;

  always @(posedge clk) begin
    result <= total[SHIFT +: RESULT_WIDTH];
  end

endmodule
