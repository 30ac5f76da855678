// Reset synchronizer for an active-low reset

// Both edges of the reset pass through the two plain flops, so assertion and
// release reach the domain only on clock edges.
module reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  output wire rst_out_n
);

  reg reset_stage1;
  reg reset_stage2;

  always @(posedge clk) begin
    reset_stage1 <= rst_in_n;
    reset_stage2 <= reset_stage1;
  end

  assign rst_out_n = reset_stage2;

endmodule
