// Configuration window of one engine
//
// Each word keeps only its fields, behind its own clock gate, since a word is written a few
// times per commit at most. A second read port, indexed from the core, feeds the
// configuration load while a commit holds the words stable.

module engine_window (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        test_enable,

  input  wire        write_valid,
  input  wire [4:0]  write_word,
  input  wire [31:0] write_data,

  input  wire [4:0]  read_word,
  output wire [31:0] read_data,

  input  wire [4:0]  load_word,
  output wire [31:0] load_data
);

  // word g at bits 32g+31 .. 32g, reserved words zero
  wire [1023:0] words;

  genvar        g;

  // One gate per stored word. The gate also opens during reset, so the synchronous reset
  // reaches the gated flops.
  generate
    for (g = 0; g < 32; g = g + 1) begin : word
      if (g <= 10 || g >= 16) begin : stored
        localparam integer WIDTH = (g <= 7) ? 10 : (g == 8) ? 15 : (g == 9) ? 32 : (g == 10) ? 8 : 24;

        wire             gated_clock;
        reg  [WIDTH-1:0] value;

        clock_gate u_gate (
          .clk         (hclk),
          .enable      ((write_valid & (write_word == g)) | ~hresetn),
          .test_enable (test_enable),
          .gated_clock (gated_clock)
        );

        always @(posedge gated_clock) begin
          if (!hresetn) begin
            value <= {WIDTH{1'b0}};
          end else begin
            value <= write_data[WIDTH-1:0];
          end
        end

        assign words[32 * g +: 32] = value;
      end else begin : reserved
        assign words[32 * g +: 32] = 32'd0;
      end
    end
  endgenerate

  assign read_data = words[32 * read_word +: 32];
  assign load_data = words[32 * load_word +: 32];

endmodule
