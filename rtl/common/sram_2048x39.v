// Single-port SRAM 2048x39

module sram_2048x39 (
  input  wire           clk,
  input  wire           read_enable,
  input  wire [10:0]    read_address,
  output wire [38:0]    read_data,
  input  wire           write_enable,
  input  wire [10:0]    write_address,
  input  wire [38:0]    write_data
);

  fakeram7_2048x39 u_ram (
    .clk     (clk),
    .ce_in   (read_enable | write_enable),
    .we_in   (write_enable),
    .addr_in (write_enable ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
