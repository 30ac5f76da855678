// Slot checker in place of the 256x256 macro wrapper, for the map bank proof

module sram_256x256 (
  input  wire           clk,
  input  wire           read_enable,
  input  wire [7:0]     read_address,
  output wire [255:0]   read_data,
  input  wire           write_enable,
  input  wire [7:0]     write_address,
  input  wire [255:0]   write_data
);

  // Read data is left undriven, so the proof takes any value for it.

  reg read_before;
  reg write_before;

  // one port, and the bank's slot phases
  // The phase and reset are those of the enclosing bank, reached by name.
  always @(*) begin
    if (map_bank.rst_n) begin
      assert (!(read_enable && write_enable));
      assert (!read_enable || map_bank.odd_cycle);
      assert (!write_enable || !map_bank.odd_cycle);
    end
  end

  // full-rate traffic on one macro
  always @(posedge clk) begin
    read_before <= map_bank.rst_n & read_enable;
    write_before <= map_bank.rst_n & write_enable;
  end

  always @(*) begin
    if (map_bank.rst_n) begin
      cover (write_before && read_enable);
      cover (read_before && write_enable);
    end
  end

endmodule
