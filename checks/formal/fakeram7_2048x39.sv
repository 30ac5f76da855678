// Free read data in place of the 2048x39 macro, for proofs that leave the row store's rows open

module fakeram7_2048x39 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [10:0]    addr_in,
  input  wire [38:0]    wd_in,
  output wire [38:0]    rd_out
);

endmodule
