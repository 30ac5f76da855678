// Free read data in place of the 256x256 macro, for proofs that constrain the words they read

module fakeram7_256x256 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [7:0]     addr_in,
  input  wire [255:0]   wd_in,
  output wire [255:0]   rd_out
);

endmodule
