// Configuration window of one engine
//
// Each word keeps only its fields, behind its own clock gate, since a word is written a few
// times per commit at most. Both read ports take one-hot word selects from flops, the bus
// port from the address phase and the load port from the core, which reads the words while a
// commit holds them stable.

module engine_window (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        test_enable,

  input  wire        write_valid,
  input  wire [4:0]  write_word,
  input  wire [31:0] write_data,

  input  wire [31:0] read_select,
  output wire [31:0] read_data,

  input  wire [31:0] load_select,
  output wire [31:0] load_data
);

  // selected words, ORed below
  wire [1023:0] read_terms;
  wire [1023:0] load_terms;
  reg  [31:0]   read_value;
  reg  [31:0]   load_value;
  integer       i;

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

        assign read_terms[32 * g +: 32] = {32{read_select[g]}} & value;
        assign load_terms[32 * g +: 32] = {32{load_select[g]}} & value;
      end else begin : reserved
        assign read_terms[32 * g +: 32] = 32'd0;
        assign load_terms[32 * g +: 32] = 32'd0;
      end
    end
  endgenerate

  always @(*) begin
    read_value = 32'd0;
    load_value = 32'd0;
    for (i = 0; i < 32; i = i + 1) begin
      read_value = read_value | read_terms[32 * i +: 32];
      load_value = load_value | load_terms[32 * i +: 32];
    end
  end

  assign read_data = read_value;
  assign load_data = load_value;

endmodule
