// Known candidate valid after reset, from an unknown start state

`timescale 1ns/100fs

module reset_xcheck_engine;

  localparam real CORE_HALF = 0.4545;
  localparam real RESET_NS = 16.0;

  // Input register and the flop behind it, with margin
  localparam integer CORE_SETTLE = 4;
  localparam integer CORE_CYCLES = 600;

  reg clk_core = 1'b0;
  reg rst_core_n = 1'b0;
  reg checking = 1'b0;
  wire cand_valid;
  wire [50:0] cand_data;
  wire [3:0] scan_out;
  integer cycles = 0;
  integer unknown = 0;

  scale_engine dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .col_valid  (1'b0),
    .col_sof    (1'b0),
    .col_sol    (1'b0),
    .col_eof    (1'b0),
    .col_data   (91'd0),
    .cfg_valid  (1'b0),
    .cfg_addr   (6'd0),
    .cfg_data   (32'd0),
    .cand_valid (cand_valid),
    .cand_ready (1'b1),
    .cand_data  (cand_data),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  always #(CORE_HALF) clk_core = ~clk_core;

  // Outputs sampled at mid-cycle
  always @(negedge clk_core) begin
    if (checking) begin
      cycles = cycles + 1;
      if ($isunknown(cand_valid)) begin
        unknown = unknown + 1;
        if (unknown <= 10) begin
          $error("cand_valid is %b at %0.3f ns", cand_valid, $realtime);
        end
      end
    end
  end

  task automatic core_reset;
    rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
  endtask

  // Power-up reset, then a second one in mid-run
  initial begin
    fork
      core_reset();
      begin
        repeat (CORE_SETTLE) @(posedge clk_core);
        checking = 1'b1;
      end
    join
    repeat (CORE_CYCLES / 2) @(posedge clk_core);
    core_reset();
    repeat (CORE_CYCLES / 2) @(posedge clk_core);

    $display("reset X-check scale_engine: %0d cycles checked, %0d with cand_valid unknown", cycles, unknown);
    if (unknown != 0) begin
      $fatal(1, "cand_valid unknown after reset");
    end
    $finish;
  end

endmodule
