// Single-port SRAM 256x128

module sram_256x128 (
  input  wire           clk,
  input  wire           read_enable,
  input  wire [7:0]     read_address,
  output wire [127:0]   read_data,
  input  wire           write_enable,
  input  wire [7:0]     write_address,
  input  wire [127:0]   write_data
);

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (read_enable | write_enable),
    .we_in   (write_enable),
    .addr_in (write_enable ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
