// Register map, case limits and shared checks of the top-level testbench

`timescale 1ns/1ps

package bench_pkg;

  // top registers
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CTRL            = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS      = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE      = 12'h010;
  localparam logic [11:0] REG_FRAME_SIZE      = 12'h020;
  localparam logic [11:0] REG_BAND_TOP        = 12'h024;
  localparam logic [11:0] REG_WB_GAIN_A       = 12'h028;
  localparam logic [11:0] REG_WB_GAIN_B       = 12'h02C;
  localparam logic [11:0] REG_MAP_CONFIRM     = 12'h030;
  localparam logic [11:0] REG_MAP_PRUNE       = 12'h034;
  localparam logic [11:0] REG_SNAP_FRAME      = 12'h040;
  localparam logic [11:0] REG_ENGINE_WINDOW   = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h544C_4401;

  // status and interrupt bits
  localparam int STATUS_PENDING      = 0;
  localparam int STATUS_SNAP_VALID   = 1;
  localparam int STATUS_CONFIG_VALID = 2;

  localparam int IRQ_SNAPSHOT        = 0;
  localparam int IRQ_BUS_ERROR       = 1;
  localparam int IRQ_SNAPSHOT_LOST   = 2;
  localparam int IRQ_FRAME_ERROR     = 3;
  localparam int IRQ_CONFIG_LOST     = 4;

  // AHB transfer types
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  // case array sizes
  localparam int RAW_DEPTH      = 1 << 18;
  localparam int LAMP_DEPTH     = 1 << 16;
  localparam int REG_DEPTH      = 1024;
  localparam int FRAME_DEPTH    = 1024;
  localparam int SNAPSHOT_WORDS = 9;

  // failure record
  int unsigned failures = 0;
  string first_failure = "";

  // for diagnosis only: report failures and go on
  bit keep_going = 1'b0;

  // Every failure ends the run at once: one simulator stops at its first
  // $error anyway, so both simulators end on the same line.
  function automatic void fail(string reason);
    failures++;
    if (failures == 1) begin
      first_failure = reason;
    end
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    if (!keep_going) begin
      $error("%s", reason);
      $finish;
    end
  endfunction

  // xorshift32, the same sequence in every simulator
  function automatic logic [31:0] random_next(inout logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h1234_5678 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state = value;
    return value;
  endfunction

  function automatic int unsigned random_below(inout logic [31:0] state, input int unsigned limit);
    logic [31:0] value;
    value = random_next(state);
    return (limit == 0) ? 0 : (value % limit);
  endfunction

endpackage
