// One stored DoG row: two SRAM macros and the word being consumed

// Words 0 to 255 sit in the low macro and words 256 to 479 in the high one.
// A read result is registered at the macro, in a register clocked only when
// the read returns, and waits there until the row reaches that word. The word
// in use then moves into a shift register that gives one value per column.
module dog_row_store (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [1:0]   read_request,
  input  wire [1:0]   write_request,
  input  wire [7:0]   address,
  input  wire [127:0] write_data,
  input  wire         advance,
  input  wire         word_start,
  input  wire         word_high,
  output wire [15:0]  value
);

  reg  [1:0]   read_pending;
  wire [127:0] read_data_low;
  wire [127:0] read_data_high;
  wire         capture_clock_low;
  wire         capture_clock_high;
  reg  [127:0] captured_low;
  reg  [127:0] captured_high;
  wire [127:0] captured;
  reg  [111:0] current_word;

  sram_256x128 u_sram_low (
    .clk           (clk),
    .read_enable   (read_request[0]),
    .read_address  (address),
    .read_data     (read_data_low),
    .write_enable  (write_request[0]),
    .write_address (address),
    .write_data    (write_data)
  );

  sram_256x128 u_sram_high (
    .clk           (clk),
    .read_enable   (read_request[1]),
    .read_address  (address),
    .read_data     (read_data_high),
    .write_enable  (write_request[1]),
    .write_address (address),
    .write_data    (write_data)
  );

  // read data valid the cycle after the macro read
  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 2'b00;
    end else begin
      read_pending <= read_request;
    end
  end

  clock_gate u_capture_gate_low (
    .clk         (clk),
    .enable      (read_pending[0]),
    .test_enable (scan_en),
    .gated_clock (capture_clock_low)
  );

  clock_gate u_capture_gate_high (
    .clk         (clk),
    .enable      (read_pending[1]),
    .test_enable (scan_en),
    .gated_clock (capture_clock_high)
  );

  always @(posedge capture_clock_low) begin
    captured_low <= read_data_low;
  end

  always @(posedge capture_clock_high) begin
    captured_high <= read_data_high;
  end

  // word in use
  assign captured = word_high ? captured_high : captured_low;

  always @(posedge clk) begin
    if (advance) begin
      if (word_start) begin
        current_word <= captured[127:16];
      end else begin
        current_word <= current_word >> 16;
      end
    end
  end

  assign value = word_start ? captured[15:0] : current_word[15:0];

endmodule
