// Commit latency probe
//
// Instantiates the top-level testbench and watches the register file and the core's commit
// sequencer through hierarchical names. For each commit it prints the hclk cycles from the
// data phase of the CTRL.COMMIT write to PENDING falling, whether the commit cleared the
// map, and the clk_core cycles from the request's arrival to the start of its load; only
// commits that waited none (a count of 1, the start cycle) are on an idle pipeline. An
// hresetn ends a measurement, and a core reset voids it, without a line. It runs with the
// testbench's files and plusargs and this module as the top (tests/latency/README.rst).

module commit_latency;

  tld_tb tb ();

  wire hclk = tb.dut.u_registers.hclk;
  wire clk_core = tb.dut.u_commit.clk_core;
  wire data_commit = tb.dut.u_registers.commit_in_data_phase;
  wire pending = tb.dut.u_registers.pending;
  wire request_sync = tb.dut.u_commit.request_sync;
  wire [2:0] state = tb.dut.u_commit.state;

  integer hclk_cycles;
  integer core_wait;
  reg measuring;
  reg with_clear;
  reg core_reset;
  reg loading;

  initial begin
    measuring = 1'b0;
    hclk_cycles = 0;
  end

  always @(posedge hclk) begin
    if (!tb.dut.u_registers.hresetn) begin
      measuring = 1'b0;
    end else if (measuring) begin
      hclk_cycles = hclk_cycles + 1;
      if (!pending && !data_commit && !tb.dut.u_registers.commit_in_write_stage) begin
        if (!core_reset) $display("COMMIT_LATENCY hclk_cycles=%0d clear=%0d core_wait_cycles=%0d period_ps=%0d",
                 hclk_cycles, with_clear, core_wait, tb.core_period_ps);
        measuring = 1'b0;
      end
    end else if (data_commit && !pending) begin
      measuring = 1'b1;
      hclk_cycles = 0;
      core_wait = 0;
      core_reset = 1'b0;
      loading = 1'b0;
      with_clear = tb.dut.u_registers.ahb_hwdata[1];
    end
  end

  // clk_core cycles with the request seen and its load not yet started
  always @(posedge clk_core) begin
    if (measuring && state == 3'd1) begin
      loading = 1'b1;
    end
    if (measuring && request_sync && !loading) begin
      core_wait = core_wait + 1;
    end
    if (measuring && !tb.dut.u_commit.rst_n) begin
      core_reset = 1'b1;
    end
  end

endmodule
