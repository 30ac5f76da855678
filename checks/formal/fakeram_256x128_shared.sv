// Free read data in place of the 256x128 macro, the same word for both copies of one macro

module fakeram_256x128 #(
  parameter integer STORE = 0
) (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [7:0]     addr_in,
  input  wire [127:0]   wd_in,
  output wire [127:0]   rd_out
);

  assign rd_out = dog_row_advance_formal.read_data[128*STORE +: 128];

endmodule
