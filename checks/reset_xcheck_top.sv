// Known control outputs after each reset, from an unknown start state

`timescale 1ns/100fs

module reset_xcheck_top;

  localparam real CORE_HALF = 0.4545;
  localparam real BUS_HALF = 1.25;
  localparam real RESET_NS = 16.0;

  // Two synchronizer stages and the flop behind them, with margin; the
  // hclk domain takes its reset directly
  localparam integer CORE_SETTLE = 5;
  localparam integer BUS_SETTLE = 2;
  localparam integer CORE_CYCLES = 1200;

  reg clk_core = 1'b0;
  reg hclk = 1'b0;
  reg rst_core_n = 1'b0;
  reg hresetn = 1'b0;
  reg core_checking = 1'b0;
  reg bus_checking = 1'b0;
  wire [17:0] scan_out;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire irq;
  wire raw_tready;
  wire [127:0] lamp_tdata;
  wire lamp_tvalid;
  wire lamp_tlast;
  integer core_cycles = 0;
  integer bus_cycles = 0;
  integer unknown = 0;

  tld dut (
    .scan_en       (1'b0),
    .scan_in       (18'd0),
    .scan_out      (scan_out),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .raw_tdata     (64'd0),
    .raw_tvalid    (1'b0),
    .raw_tready    (raw_tready),
    .raw_tlast     (1'b0),
    .raw_tuser     (1'b0),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .lamp_tdata    (lamp_tdata),
    .lamp_tvalid   (lamp_tvalid),
    .lamp_tready   (1'b1),
    .lamp_tlast    (lamp_tlast)
  );

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(BUS_HALF) hclk = ~hclk;

  task automatic report(input string name, input logic value);
    unknown = unknown + 1;
    if (unknown <= 10) begin
      $error("%s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  // Outputs sampled at mid-cycle of their own clock
  always @(negedge clk_core) begin
    if (core_checking) begin
      core_cycles = core_cycles + 1;
      if ($isunknown(raw_tready)) report("raw_tready", raw_tready);
      if ($isunknown(lamp_tvalid)) report("lamp_tvalid", lamp_tvalid);
      if ($isunknown(lamp_tlast)) report("lamp_tlast", lamp_tlast);
    end
  end

  always @(negedge hclk) begin
    if (bus_checking) begin
      bus_cycles = bus_cycles + 1;
      if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout", ahb_hreadyout);
      if ($isunknown(ahb_hresp)) report("ahb_hresp", ahb_hresp);
      if ($isunknown(irq)) report("irq", irq);
    end
  end

  task automatic core_reset;
    rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
  endtask

  // hresetn is released in step with hclk, as the bus requires
  task automatic bus_reset;
    hresetn = 1'b0;
    #(RESET_NS);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // Both resets from power-up, then each alone
  initial begin
    fork
      core_reset();
      bus_reset();
      begin
        repeat (CORE_SETTLE) @(posedge clk_core);
        core_checking = 1'b1;
      end
      begin
        repeat (BUS_SETTLE) @(posedge hclk);
        bus_checking = 1'b1;
      end
    join
    repeat (CORE_CYCLES / 2) @(posedge clk_core);
    core_reset();
    repeat (CORE_CYCLES / 4) @(posedge clk_core);
    bus_reset();
    repeat (CORE_CYCLES / 4) @(posedge clk_core);

    $display("reset X-check tld: %0d clk_core and %0d hclk cycles checked, %0d unknown outputs",
             core_cycles, bus_cycles, unknown);
    if (unknown != 0) begin
      $fatal(1, "control outputs unknown after reset");
    end
    $finish;
  end

endmodule
