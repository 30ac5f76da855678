// Self-checking top-level testbench of tld

`timescale 1ns/1ps

module tld_tb;
  import bench_pkg::*;

  // clocks
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  int   core_period_ps = 909;
  int   core_high_ps = 454;
  int   core_low_ps = 455;
  longint core_rise_ps = 0;
  longint core_cycle = 0;
  int   hclk_stretch_ps = 0;
  bit   clocks_running = 1'b0;

  // resets
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;

  // ports
  logic         scan_en = 1'b0;
  logic [17:0]  scan_in = 18'h0;
  logic [17:0]  scan_out;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic [63:0]  raw_tdata;
  logic         raw_tvalid;
  logic         raw_tready;
  logic         raw_tlast;
  logic         raw_tuser;
  logic [127:0] lamp_tdata;
  logic         lamp_tvalid;
  logic         lamp_tready;
  logic         lamp_tlast;

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  tld dut (
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .raw_tdata     (raw_tdata),
    .raw_tvalid    (raw_tvalid),
    .raw_tready    (raw_tready),
    .raw_tlast     (raw_tlast),
    .raw_tuser     (raw_tuser),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .lamp_tdata    (lamp_tdata),
    .lamp_tvalid   (lamp_tvalid),
    .lamp_tready   (lamp_tready),
    .lamp_tlast    (lamp_tlast)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  raw_source u_raw (
    .clk    (clk_core),
    .tdata  (raw_tdata),
    .tvalid (raw_tvalid),
    .tlast  (raw_tlast),
    .tuser  (raw_tuser),
    .tready (raw_tready)
  );

  // Model of the core reset synchronizer: an edge sees the ports gated when
  // the second stage was low before it.
  logic reset_stage1 = 1'b1;
  logic reset_stage2 = 1'b1;
  logic core_gated;

  always @(posedge clk_core) begin
    reset_stage1 <= rst_core_n;
    reset_stage2 <= reset_stage1;
  end

  assign core_gated = !reset_stage2;

  lamp_sink u_sink (
    .clk      (clk_core),
    .tdata    (lamp_tdata),
    .tvalid   (lamp_tvalid),
    .tready   (lamp_tready),
    .tlast    (lamp_tlast),
    .in_reset (core_gated)
  );

  // run settings
  string test_name = "workload";
  string cases_dir = "tests/cases";
  string case_name = "";
  int    seed = 1;
  logic [31:0] random_state = 32'h1;
  longint timeout_ns = 0;

  // case data
  logic [31:0] case_counts [0:7];
  logic [43:0] case_regs [0:REG_DEPTH-1];
  logic [31:0] case_snapshots [0:FRAME_DEPTH*SNAPSHOT_WORDS-1];
  int reg_count = 0;
  int raw_count = 0;
  int lamp_count = 0;
  int lamp_count_file = 0;
  int frame_count = 0;
  int snapshot_count = 0;
  bit counts_only = 1'b0;

  // snapshot checking
  bit snapshot_watch = 1'b0;
  bit snapshot_resync = 1'b0;
  bit snapshot_lost_allowed = 1'b0;
  int snapshot_next = 0;
  int snapshot_frame_offset = 0;
  // frames whose snapshots follow one that was not copied, so have MISSED set
  bit snapshot_missed [0:FRAME_DEPTH-1];
  int snapshot_target = 0;
  int snapshot_checked = 0;
  int snapshot_lost = 0;
  logic [31:0] snapshot_lamps [0:FRAME_DEPTH-1];
  logic [31:0] irq_enable_value = (32'd1 << IRQ_SNAPSHOT) | (32'd1 << IRQ_SNAPSHOT_LOST);

  // known levels on control outputs once both resets have acted
  bit outputs_known = 1'b0;


  //--------------------------------------------------------------------------
  // clocks

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    end
    core_high_ps = core_period_ps / 2;
    core_low_ps  = core_period_ps - core_high_ps;
  end

  initial begin
    wait (clocks_running);
    forever begin
      clk_core = 1'b1;
      core_rise_ps = now_ps();
      core_cycle++;
      #(core_high_ps / 1000.0);
      clk_core = 1'b0;
      #(core_low_ps / 1000.0);
    end
  end

  // hclk may have one low phase stretched, to place its edges against clk_core
  initial begin
    wait (clocks_running);
    #((1 + random_below(random_state, 2400)) / 1000.0);
    forever begin
      hclk = 1'b1;
      #1.25;
      hclk = 1'b0;
      #1.25;
      if (hclk_stretch_ps > 0) begin
        #(hclk_stretch_ps / 1000.0);
        hclk_stretch_ps = 0;
      end
    end
  end

  // $realtime goes through a real variable: one simulator rounds it to the
  // time unit when it stands in an expression
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0 + 0.5);
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  //--------------------------------------------------------------------------
  // port checks

  // Where every line has W pixels, raw_tready is high at most one cycle in four.
  bit check_ready_spacing = 1'b0;
  longint last_ready_cycle = -8;

  always @(posedge clk_core) begin
    if (raw_tready === 1'b1) begin
      if (check_ready_spacing && core_cycle - last_ready_cycle < 4) begin
        fail($sformatf("raw_tready high %0d cycles after its last high cycle", core_cycle - last_ready_cycle));
      end
      last_ready_cycle = core_cycle;
    end
  end

  // A source that is always valid sees no stall inside a frame: where every
  // line has W pixels, each beat after the first is taken four cycles after the
  // one before it. A pause of the source or a core reset ends the check until
  // the next first beat.
  bit check_frame_rate = 1'b0;
  bit frame_rate_open = 1'b0;
  longint last_take_cycle = -8;

  always @(posedge clk_core) begin
    if (core_gated) begin
      frame_rate_open = 1'b0;
    end else if (raw_tvalid === 1'b1 && raw_tready === 1'b1) begin
      if (raw_tuser !== 1'b1 && frame_rate_open && check_frame_rate && u_raw.pattern == u_raw.PATTERN_ALWAYS
          && core_cycle - last_take_cycle != 4) begin
        fail($sformatf("raw beat taken %0d cycles after the one before it inside a frame, from a source that is always valid",
                       core_cycle - last_take_cycle));
      end
      if (raw_tuser === 1'b1) begin
        frame_rate_open = 1'b1;
      end
      last_take_cycle = core_cycle;
    end else if (raw_tvalid !== 1'b1) begin
      frame_rate_open = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (core_gated && raw_tready !== 1'b0) begin
      fail($sformatf("raw_tready is %b at an edge while the core is in reset", raw_tready));
    end
    if (outputs_known && rst_core_n === 1'b1 && !core_gated) begin
      if ($isunknown(raw_tready) || $isunknown(lamp_tvalid)
          || (lamp_tvalid === 1'b1 && $isunknown({lamp_tlast, lamp_tdata}))) begin
        fail("unknown level on a stream control output after reset");
      end
    end
  end

  always @(posedge hclk) begin
    if (outputs_known && hresetn === 1'b1) begin
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp) || $isunknown(irq)) begin
        fail("unknown level on an AHB output or irq after reset");
      end
    end
  end

  //--------------------------------------------------------------------------
  // AHB access

  task automatic check_okay(input int index, input string what);
    if (u_ahb.result_code[index] != u_ahb.RESULT_OKAY) begin
      fail($sformatf("%s: AHB %s of 0x%03h got %s, expected a zero-wait OKAY", what,
                     u_ahb.list_write[index] ? "write" : "read", u_ahb.list_address[index],
                     result_name(u_ahb.result_code[index])));
    end
  endtask

  function automatic string result_name(input int code);
    case (code)
      0: return "OKAY";
      1: return "ERROR";
      2: return "a malformed response";
      default: return "no response";
    endcase
  endfunction

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    u_ahb.lock();
    u_ahb.clear_list();
    u_ahb.add(1'b1, address, data);
    u_ahb.run();
    check_okay(0, "register write");
    u_ahb.unlock();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    u_ahb.lock();
    u_ahb.clear_list();
    u_ahb.add(1'b0, address, 32'h0);
    u_ahb.run();
    check_okay(0, "register read");
    data = u_ahb.result_rdata[0];
    u_ahb.unlock();
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, value, expected, mask));
    end
  endtask

  // polls STATUS until no commit is pending and the configuration is valid
  task automatic wait_commit(input string what, input int limit_hclk = 40000);
    logic [31:0] status;
    int waited;
    waited = 0;
    forever begin
      ahb_read(REG_STATUS, status);
      if (!status[STATUS_PENDING] && status[STATUS_CONFIG_VALID]) begin
        break;
      end
      if (waited > limit_hclk) begin
        fail($sformatf("%s: commit not done after %0d hclk cycles (STATUS 0x%08h)", what, waited, status));
      end
      hclk_cycles(4);
      waited += 5;
    end
  endtask

  //--------------------------------------------------------------------------
  // case data

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string path;
    path = {cases_dir, "/", name, "/"};
    foreach (case_counts[index]) begin
      case_counts[index] = 32'h0;
    end
    if (!file_exists({path, "counts.hex"})) begin
      fail($sformatf("case %s has no counts.hex under %s", name, cases_dir));
    end
    $readmemh({path, "counts.hex"}, case_counts);
    reg_count      = case_counts[0];
    raw_count      = case_counts[1];
    lamp_count     = case_counts[2];
    lamp_count_file = lamp_count;
    frame_count    = case_counts[3];
    snapshot_count = case_counts[4];
    if (reg_count > REG_DEPTH || raw_count > RAW_DEPTH || lamp_count > LAMP_DEPTH
        || frame_count > FRAME_DEPTH || snapshot_count > FRAME_DEPTH) begin
      fail($sformatf("case %s is larger than the bench's arrays", name));
    end
    if (reg_count > 0) begin
      $readmemh({path, "regs.hex"}, case_regs);
    end
    if (raw_count > 0) begin
      u_raw.load({path, "raw.hex"}, raw_count);
    end
    if (lamp_count > 0) begin
      u_sink.load({path, "lamps.hex"}, lamp_count);
    end else begin
      u_sink.load_empty();
    end
    if (snapshot_count > 0) begin
      $readmemh({path, "snapshots.hex"}, case_snapshots);
    end
    check_ready_spacing = (name != "errors") && test_name != "resets" && test_name != "reset_window";
    check_frame_rate = (name != "errors");
    snapshot_target = snapshot_count;
    snapshot_frame_offset = 0;
    foreach (snapshot_missed[frame]) begin
      snapshot_missed[frame] = 1'b0;
    end
    snapshot_checked = 0;
    $display("case %s: %0d register writes, %0d raw beats, %0d lamp beats, %0d frames, %0d snapshots",
             name, reg_count, raw_count, lamp_count, frame_count, snapshot_count);
  endtask

  // register value that regs.hex writes last to address, or the reset value
  function automatic logic [31:0] case_register(input logic [11:0] address);
    logic [31:0] value;
    value = 32'h0;
    for (int index = 0; index < reg_count; index++) begin
      if (case_regs[index][43:32] == address) begin
        value = case_regs[index][31:0];
      end
    end
    return value;
  endfunction

  //--------------------------------------------------------------------------
  // snapshots

  task automatic check_snapshot();
    logic [31:0] status;
    logic [31:0] words [0:SNAPSHOT_WORDS-1];
    logic [31:0] clear;
    int frame;
    bit frame_error;

    u_ahb.lock();
    u_ahb.clear_list();
    u_ahb.add(1'b0, REG_IRQ_STATUS, 32'h0);
    for (int word = 0; word < SNAPSHOT_WORDS; word++) begin
      u_ahb.add(1'b0, REG_SNAP_FRAME + 12'(4 * word), 32'h0);
    end
    u_ahb.add(1'b0, REG_STATUS, 32'h0);
    u_ahb.run();
    for (int index = 0; index <= SNAPSHOT_WORDS + 1; index++) begin
      check_okay(index, "snapshot read");
    end
    status = u_ahb.result_rdata[0];
    for (int word = 0; word < SNAPSHOT_WORDS; word++) begin
      words[word] = u_ahb.result_rdata[word + 1];
    end
    if (status[IRQ_SNAPSHOT] && !u_ahb.result_rdata[SNAPSHOT_WORDS + 1][STATUS_SNAP_VALID]) begin
      fail($sformatf("STATUS reads 0x%08h after a snapshot, SNAP_VALID should be set",
                     u_ahb.result_rdata[SNAPSHOT_WORDS + 1]));
    end

    if ((status & irq_enable_value) == 32'h0) begin
      fail($sformatf("irq high with IRQ_STATUS 0x%08h and IRQ_ENABLE 0x%08h", status, irq_enable_value));
    end

    clear = 32'h0;
    if (status[IRQ_SNAPSHOT_LOST]) begin
      clear[IRQ_SNAPSHOT_LOST] = 1'b1;
      snapshot_lost++;
      if (!snapshot_lost_allowed) begin
        fail("IRQ_STATUS.SNAPSHOT_LOST set with no core reset");
      end
      $display("[%0.3f ns] snapshot lost", $realtime);
    end

    if (status[IRQ_SNAPSHOT]) begin
      clear[IRQ_SNAPSHOT] = 1'b1;
      clear[IRQ_FRAME_ERROR] = 1'b1;
      frame = words[0][15:0];
      frame_error = (words[0][19:16] != 4'h0);
      $display("[%0.3f ns] snapshot frame %0d: candidates %0d duplicates %0d out of band %0d lamps %0d drops %0d %0d %0d %0d flags %h",
               $realtime, frame, words[1], words[2], words[3], words[4], words[5], words[6], words[7],
               words[8], words[0][19:16]);
      if (status[IRQ_FRAME_ERROR] !== frame_error) begin
        fail($sformatf("IRQ_STATUS.FRAME_ERROR is %b for snapshot flags %h", status[IRQ_FRAME_ERROR],
                       words[0][19:16]));
      end
      if (frame != snapshot_next && !snapshot_resync
          && !(missed_next(snapshot_next) && frame == snapshot_next + 1)) begin
        fail($sformatf("snapshot of frame %0d arrived, expected frame %0d", frame, snapshot_next));
      end
      if (!snapshot_resync && missed_next(snapshot_next) && frame != snapshot_next + 1) begin
        fail($sformatf("snapshot of frame %0d arrived, while frame %0d's should not have been copied", frame,
                       snapshot_next));
      end
      if (frame - snapshot_frame_offset >= snapshot_count || frame < snapshot_frame_offset) begin
        fail($sformatf("snapshot of frame %0d, but the case has %0d from frame %0d on", frame, snapshot_count,
                       snapshot_frame_offset));
      end else begin
        compare_snapshot(frame - snapshot_frame_offset, words);
      end
      snapshot_next = frame + 1;
      snapshot_resync = 1'b0;
      snapshot_checked++;
    end

    if (clear != 32'h0) begin
      u_ahb.clear_list();
      u_ahb.add(1'b1, REG_IRQ_STATUS, clear);
      u_ahb.run();
      check_okay(0, "IRQ_STATUS clear");
    end
    u_ahb.unlock();

    // irq comes from a flop behind IRQ_STATUS
    hclk_cycles(3);
  endtask

  // frame's counts are not copied, since the next frame's snapshot has MISSED set
  function automatic bit missed_next(input int frame);
    return frame + 1 < FRAME_DEPTH && frame >= 0 && snapshot_missed[frame + 1];
  endfunction

  task automatic compare_snapshot(input int frame, input logic [31:0] words [0:SNAPSHOT_WORDS-1]);
    string names [0:SNAPSHOT_WORDS-1];
    logic [31:0] sum_seen;
    logic [31:0] sum_expected;
    logic [31:0] expected [0:SNAPSHOT_WORDS-1];
    names = '{"SNAP_FRAME", "SNAP_CANDIDATES", "SNAP_DUPLICATES", "SNAP_OUT_OF_BAND", "SNAP_LAMPS",
              "SNAP_DROPS0", "SNAP_DROPS1", "SNAP_DROPS2", "SNAP_DROPS3"};
    for (int word = 0; word < SNAPSHOT_WORDS; word++) begin
      expected[word] = case_snapshots[frame * SNAPSHOT_WORDS + word];
    end
    expected[0][15:0] = expected[0][15:0] + 16'(snapshot_frame_offset);
    if (frame + snapshot_frame_offset < FRAME_DEPTH && snapshot_missed[frame + snapshot_frame_offset]) begin
      expected[0][16] = 1'b1;
    end
    if (!counts_only || frame == 0) begin
      for (int word = 0; word < SNAPSHOT_WORDS; word++) begin
        if (words[word] !== expected[word]) begin
          for (int shown = 0; shown < SNAPSHOT_WORDS; shown++) begin
            $display("frame %0d %s seen 0x%08h expected 0x%08h", frame, names[shown], words[shown],
                     expected[shown]);
          end
          fail($sformatf("frame %0d %s reads 0x%08h, the case expects 0x%08h", frame, names[word],
                         words[word], expected[word]));
        end
      end
    end else begin
      // Which candidates a full FIFO drops depends on timing, but every
      // candidate is either taken by the merge or dropped at its engine.
      if (words[0] !== expected[0]) begin
        fail($sformatf("frame %0d SNAP_FRAME reads 0x%08h, the case expects 0x%08h", frame, words[0],
                       expected[0]));
      end
      if (words[2] !== case_snapshots[frame * SNAPSHOT_WORDS + 2]
          || words[3] !== case_snapshots[frame * SNAPSHOT_WORDS + 3]) begin
        fail($sformatf("frame %0d duplicates %0d and out of band %0d, the case gives %0d and %0d", frame,
                       words[2], words[3], case_snapshots[frame * SNAPSHOT_WORDS + 2],
                       case_snapshots[frame * SNAPSHOT_WORDS + 3]));
      end
      snapshot_lamps[frame] = words[4];
      sum_seen = words[1] + words[5] + words[6] + words[7] + words[8];
      sum_expected = case_snapshots[frame * SNAPSHOT_WORDS + 1] + case_snapshots[frame * SNAPSHOT_WORDS + 5]
                     + case_snapshots[frame * SNAPSHOT_WORDS + 6] + case_snapshots[frame * SNAPSHOT_WORDS + 7]
                     + case_snapshots[frame * SNAPSHOT_WORDS + 8];
      if (sum_seen !== sum_expected) begin
        fail($sformatf("frame %0d candidates plus drops is %0d, the case gives %0d", frame, sum_seen,
                       sum_expected));
      end
    end
  endtask

  initial begin
    forever begin
      @(posedge hclk);
      if (snapshot_watch && hresetn === 1'b1 && irq === 1'b1 && !u_ahb.busy) begin
        check_snapshot();
      end
    end
  end

  //--------------------------------------------------------------------------
  // frames started

  int frames_started = 0;

  always @(posedge clk_core) begin
    if (raw_tvalid === 1'b1 && raw_tready === 1'b1 && raw_tuser === 1'b1) begin
      frames_started++;
    end
  end

  //--------------------------------------------------------------------------
  // common steps

  // both resets from power-up, each held well past its minimum
  task automatic power_up();
    outputs_known = 1'b0;
    snapshot_watch = 1'b0;
    rst_core_n = 1'b0;
    @(posedge hclk);
    #(0.1);
    hresetn = 1'b0;
    #(40 + random_below(random_state, 20));
    @(posedge clk_core);
    #(0.3);
    rst_core_n = 1'b1;
    @(posedge hclk);
    #(0.1);
    hresetn = 1'b1;
    core_cycles(4);
    hclk_cycles(2);
    outputs_known = 1'b1;
    frames_started = 0;
    u_raw.frame_index = -1;
    u_sink.summaries = 0;
    snapshot_next = 0;
    snapshot_resync = 1'b0;
  endtask

  // IRQ_ENABLE, then the case's register writes back to back, ending with the commit
  task automatic configure(input string what);
    u_ahb.lock();
    u_ahb.clear_list();
    u_ahb.add(1'b1, REG_IRQ_ENABLE, irq_enable_value);
    for (int index = 0; index < reg_count; index++) begin
      u_ahb.add(1'b1, case_regs[index][43:32], case_regs[index][31:0]);
    end
    u_ahb.run();
    for (int index = 0; index <= reg_count; index++) begin
      check_okay(index, what);
    end
    u_ahb.unlock();
    wait_commit(what);
    snapshot_watch = 1'b1;
  endtask

  // Moves the source to beats first .. last-1 once it holds no beat, since a
  // valid beat stays until taken.
  task automatic source_start(input int first, input int last, input string what);
    longint start;
    start = core_cycle;
    u_raw.stop = u_raw.next;
    while (raw_tvalid === 1'b1) begin
      @(posedge clk_core);
      if (core_cycle - start > 100000) begin
        fail($sformatf("%s: raw beat %0d still offered after %0d cycles", what, u_raw.next, 100000));
      end
    end
    u_raw.next = first;
    u_raw.stop = last;
  endtask

  // streams beats first .. last-1 and returns once they are all taken
  task automatic stream(input int first, input int last, input string what, input int limit_cycles = 2000000);
    source_start(first, last, what);
    wait_source(what, limit_cycles);
  endtask

  task automatic wait_source(input string what, input int limit_cycles = 2000000);
    longint start;
    start = core_cycle;
    while (!u_raw.idle()) begin
      @(posedge clk_core);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("%s: raw beat %0d not taken after %0d cycles", what, u_raw.next, limit_cycles));
      end
    end
  endtask

  // waits for every expected lamp beat and snapshot
  task automatic wait_outputs(input string what, input int limit_cycles = 400000);
    longint start;
    start = core_cycle;
    while (u_sink.index < u_sink.limit || snapshot_next < snapshot_target) begin
      @(posedge clk_core);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("%s: %0d of %0d lamp beats and %0d of %0d snapshots after %0d cycles", what,
                       u_sink.index, u_sink.limit, snapshot_next, snapshot_target, limit_cycles));
      end
    end
    // nothing more may follow
    core_cycles(4000);
    hclk_cycles(8);
    while (u_ahb.busy || irq === 1'b1) begin
      @(posedge hclk);
    end
  endtask

  // one whole case from power-up
  task automatic run_case(input string name);
    load_case(name);
    power_up();
    configure({"configure ", name});
    stream(0, raw_count, name);
    wait_outputs(name);
    if (snapshot_checked == 0 && snapshot_count > 0) begin
      fail($sformatf("%s: no snapshot was checked", name));
    end
    $display("case %s: %0d lamp beats and %0d snapshots checked", name, u_sink.index, snapshot_checked);
  endtask

  //--------------------------------------------------------------------------
  // runs

  //--------------------------------------------------------------------------
  // core reset helpers

  localparam int MINIMUM_RESET_PS = 16000;

  // Asserts rst_core_n for length_ps, half a cycle away from any edge. The
  // lamp beats and snapshots that follow belong to a new frame count.
  task automatic core_reset_pulse(input int length_ps);
    @(posedge clk_core);
    #((core_period_ps / 2) / 1000.0);
    rst_core_n = 1'b0;
    #(length_ps / 1000.0);
    rst_core_n = 1'b1;
    core_cycles(3);
    restart_outputs();
  endtask

  // The sweep gives every record of a bank a two-cycle slot, 3,840 cycles in
  // all, so a frame's summary beat leaves at least that long after its last
  // beat, and not much later while lamp_tready stays high.
  task automatic check_sweep_length(input string what);
    longint length;
    longint shortest;
    longint longest;
    shortest = 1 << 30;
    longest = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      length = u_sink.summary_cycle[frame] - u_raw.frame_last_cycle[frame];
      if (length < shortest) begin
        shortest = length;
      end
      if (length > longest) begin
        longest = length;
      end
    end
    $display("%s: summary beats leave %0d to %0d cycles after their frame's last beat", what, shortest, longest);
    if (shortest < 3840 || longest > 3840 + 400) begin
      fail($sformatf("%s: summary beats leave %0d to %0d cycles after their frame's last beat, the sweep takes 3,840",
                     what, shortest, longest));
    end
  endtask

  task automatic restart_outputs();
    u_raw.frame_index = -1;
    u_sink.index = 0;
    u_sink.limit = lamp_count;
    u_sink.summaries = 0;
    frames_started = 0;
    snapshot_resync = 1'b1;
  endtask

  // index of the lamp beat after frame's summary beat
  function automatic int lamp_end(input int frame);
    int summaries;
    summaries = 0;
    for (int index = 0; index < lamp_count; index++) begin
      if (u_sink.expected[index][128]) begin
        if (summaries == frame) begin
          return index + 1;
        end
        summaries++;
      end
    end
    return lamp_count;
  endfunction

  // waits, each with a limit in core cycles
  task automatic wait_frames_started(input int count, input string what, input int limit_cycles = 400000);
    longint start;
    start = core_cycle;
    while (frames_started < count) begin
      @(posedge clk_core);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("%s: frame %0d not started after %0d cycles", what, count - 1, limit_cycles));
      end
    end
  endtask

  task automatic wait_summaries(input int count, input string what, input int limit_cycles = 400000);
    longint start;
    start = core_cycle;
    while (u_sink.summaries < count) begin
      @(posedge clk_core);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("%s: %0d of %0d summary beats after %0d cycles", what, u_sink.summaries, count, limit_cycles));
      end
    end
  endtask

  task automatic wait_raw_index(input int index, input string what, input int limit_cycles = 400000);
    longint start;
    start = core_cycle;
    while (u_raw.next < index) begin
      @(posedge clk_core);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("%s: raw beat %0d not reached after %0d cycles", what, index, limit_cycles));
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // hclk placement against clk_core

  // Stretches one hclk low phase so that the next hclk rise falls phase_ps
  // after a clk_core rise, and returns at that rise.
  task automatic hclk_align(input int phase_ps);
    longint normal_rise;
    longint offset;
    @(negedge hclk);
    normal_rise = now_ps() + 1250;
    offset = (normal_rise - core_rise_ps - phase_ps) % core_period_ps;
    if (offset < 0) begin
      offset += core_period_ps;
    end
    hclk_stretch_ps = int'((core_period_ps - offset) % core_period_ps);
    @(posedge hclk);
  endtask

  // Lets hclk run until the falling edge before the rise that is moved to
  // target_ps, and returns at that falling edge.
  task automatic hclk_rise_at(input longint target_ps, input string what);
    longint normal_rise;
    forever begin
      @(negedge hclk);
      normal_rise = now_ps() + 1250;
      if (target_ps < normal_rise) begin
        fail($sformatf("%s: hclk rise at %0d ps cannot be placed", what, target_ps));
      end
      if (target_ps - normal_rise < 2500) begin
        hclk_stretch_ps = int'(target_ps - normal_rise);
        break;
      end
    end
  endtask

  // Places the hclk edges at a fixed phase from clk_core edge number cycle,
  // so that trials started from that edge see the same hclk edges after it.
  task automatic hclk_align_to_cycle(input longint cycle, input int cycles_after, input string what);
    longint cycle_ps;
    cycle_ps = core_rise_ps - (core_cycle - cycle) * core_period_ps;
    hclk_rise_at(cycle_ps + longint'(cycles_after) * core_period_ps + core_period_ps * 2 / 5, what);
    @(posedge hclk);
  endtask

  //--------------------------------------------------------------------------
  // plain runs

  task automatic run_workload();
    longint first_cycle;
    longint permille;
    u_raw.rate_enable = 1'b1;
    load_case(case_name);
    power_up();
    configure("workload: configure");
    first_cycle = core_cycle;
    stream(0, raw_count, "workload");
    wait_outputs("workload");
    u_raw.rate_close_frame();
    if (u_raw.rate_cycles == 0) begin
      fail("workload: no frame was measured");
    end
    check_sweep_length("workload");
    permille = (1000 * u_raw.rate_columns) / u_raw.rate_cycles;
    $display("workload: %0d columns in %0d cycles over %0d frames", u_raw.rate_columns, u_raw.rate_cycles,
             u_raw.rate_frames);
    $display("FIGURE pixel_rate_permille %0d", permille);
    $display("FIGURE cycles %0d", u_sink.last_summary_cycle - first_cycle);
  endtask


  // R8: frame 0 exact, later frames by their counts, with the lamp stream held off
  // +raw_valid=P: valid P% of the cycles; +raw_burst=N +raw_gap=M: N valid cycles, then M idle
  task automatic raw_pattern_options();
    int value;
    if ($value$plusargs("raw_valid=%d", value)) begin
      u_raw.pattern = u_raw.PATTERN_RANDOM;
      u_raw.valid_percent = value;
    end
    if ($value$plusargs("raw_burst=%d", value)) begin
      u_raw.pattern = u_raw.PATTERN_BURSTS;
      u_raw.burst_length = value;
      void'($value$plusargs("raw_gap=%d", u_raw.gap_length));
    end
  endtask

  // R7, and a summary beat written while the previous snapshot is in transfer:
  // hclk stops for 5 us just after frame 20's summary beat, so frame 21's
  // counts are not copied and frame 22's snapshot has MISSED set. It stops
  // again once frame 30's snapshot is visible, before the handshake has
  // returned to idle, so frame 31's counts are not copied either.
  task automatic run_halving();
    int percent;
    longint start;
    raw_pattern_options();
    if ($value$plusargs("lamp_ready=%d", percent)) begin
      u_sink.pattern = u_sink.PATTERN_RANDOM;
      u_sink.ready_percent = percent;
    end
    load_case(case_name);
    if (frame_count < 34) begin
      fail("halving: the case needs 34 frames or more");
    end
    power_up();
    configure("halving: configure");
    source_start(0, raw_count, "start of the case");

    // request still high
    wait_summaries(21, "halving: frame 20");
    u_ahb.lock();
    @(negedge hclk);
    hclk_stretch_ps = 5000000;
    @(posedge hclk);
    u_ahb.unlock();
    snapshot_missed[22] = 1'b1;

    // acknowledge high, request falling
    wait_summaries(31, "halving: frame 30");
    u_ahb.lock();
    start = core_cycle;
    do begin
      @(posedge hclk);
      if (core_cycle - start > 2000) begin
        fail("halving: frame 30's snapshot not visible 2,000 cycles after its summary beat");
      end
    end while (irq !== 1'b1);
    @(negedge hclk);
    hclk_stretch_ps = 5000000;
    @(posedge hclk);
    u_ahb.unlock();
    snapshot_missed[32] = 1'b1;

    wait_source("halving");
    wait_outputs("halving");
    if (snapshot_checked != snapshot_count - 2) begin
      fail($sformatf("halving: %0d snapshots checked, expected all but frames 21 and 31", snapshot_checked));
    end
  endtask

  // R1, R2: exact records, and the sweep at one slot per two cycles
  task automatic run_map_rate();
    run_case(case_name);
    check_sweep_length("map_rate");
  endtask

  task automatic run_overflow();
    int first;
    longint start;
    load_case(case_name);
    first = lamp_end(0);
    u_sink.loose_frame = 1;
    u_sink.loose_frame_seen = 1;
    u_sink.limit = first;
    counts_only = 1'b1;
    u_sink.pattern = u_sink.PATTERN_STALLS;
    u_sink.ready_percent = 60;
    u_sink.stall_min = 3000;
    u_sink.stall_max = 9000;
    u_sink.run_min = 20;
    u_sink.run_max = 200;
    power_up();
    configure("overflow: configure");
    stream(0, raw_count, "overflow");
    start = core_cycle;
    while (u_sink.loose_frame_seen < frame_count) begin
      @(posedge clk_core);
      if (core_cycle - start > 400000) begin
        fail($sformatf("overflow: %0d of %0d summary beats", u_sink.loose_frame_seen, frame_count));
      end
    end
    wait_outputs("overflow");
    if (u_sink.loose_frame_seen != frame_count) begin
      fail($sformatf("overflow: %0d summary beats, the case has %0d frames", u_sink.loose_frame_seen, frame_count));
    end
    for (int frame = 1; frame < frame_count; frame++) begin
      if (snapshot_lamps[frame] !== 32'(u_sink.lamps_by_frame[frame])) begin
        fail($sformatf("overflow: frame %0d SNAP_LAMPS reads %0d, %0d lamp beats left", frame,
                       snapshot_lamps[frame], u_sink.lamps_by_frame[frame]));
      end
    end
  endtask

  // Widest frame, tall band and the colors case, exact. In the colors case the
  // core reset falls just after frame 1's summary beat has left, while frame
  // 2's early candidates go into bank 0's queue; the map must come back empty,
  // so the case played again after a new commit gives its lists.
  task automatic run_scenes();
    longint start;

    // Classifier ratio limits, with gaps in the column stream
    // The source idles four cycles before each beat, so about half the beats
    // leave a four-cycle gap that the engines' windows must skip.
    u_raw.pattern = u_raw.PATTERN_BURSTS;
    u_raw.burst_length = 1;
    u_raw.gap_length = 4;
    run_case("class_limits");
    u_raw.pattern = u_raw.PATTERN_ALWAYS;

    run_case("wide");
    run_case("tall");

    load_case("colors");
    if (frame_count < 3) begin
      fail("scenes: the colors case needs three frames or more");
    end
    power_up();
    configure("scenes: configure colors");
    u_sink.limit = lamp_end(1);
    snapshot_target = 2;
    source_start(0, u_raw.frame_start(3), "scenes: colors frames 0 to 2");
    wait_summaries(2, "scenes: colors frame 1");
    if (!u_raw.idle() && u_raw.next <= u_raw.frame_start(2)) begin
      fail("scenes: frame 2 had not started when frame 1's summary beat left");
    end
    snapshot_lost_allowed = 1'b1;
    core_cycles(2 + random_below(random_state, 4));
    $display("[%0.3f ns] scenes: rst_core_n asserted at raw beat %0d, just after frame 1's summary beat",
             $realtime, u_raw.next);
    core_reset_pulse(MINIMUM_RESET_PS);

    // the rest of the cut frame is taken and discarded
    start = core_cycle;
    while (!u_raw.idle()) begin
      @(posedge clk_core);
      if (core_cycle - start > 200000) begin
        fail($sformatf("scenes: raw beat %0d of the cut frame not taken after the core reset", u_raw.next));
      end
    end
    if (u_sink.index != 0) begin
      fail("scenes: a lamp beat left after the core reset before any frame");
    end
    ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    configure("scenes: configure colors after the core reset");
    snapshot_resync = 1'b1;
    u_sink.limit = lamp_count;
    snapshot_target = snapshot_count;
    stream(0, raw_count, "scenes: colors after the core reset");
    wait_outputs("scenes: colors after the core reset");
    $display("scenes: colors, %0d lamp beats and %0d snapshots after the core reset", u_sink.index,
             snapshot_checked);
  endtask

  task automatic run_duplicates_glints();
    run_case("duplicates");
    run_case("glints");
  endtask

  // R3: lamp_tready low at random and for long stretches
  // Stalls of up to two frames let lamps of several frames fill the lamp
  // FIFO, so the sweep has to pause. The case has one engine and at most
  // seven candidates a frame, so its lists hold for any source timing.
  task automatic run_lamps_held();
    u_sink.pattern = u_sink.PATTERN_STALLS;
    u_sink.ready_percent = 50;
    u_sink.stall_min = 200;
    u_sink.stall_max = 20000;
    u_sink.run_min = 10;
    u_sink.run_max = 300;
    u_raw.pattern = u_raw.PATTERN_RANDOM;
    u_raw.valid_percent = 70;
    raw_pattern_options();
    run_case(case_name);
    $display("lamps_held: %0d cycles with lamp_tvalid high and lamp_tready low, longest %0d",
             u_sink.refused_cycles, u_sink.longest_refusal);
  endtask

  //--------------------------------------------------------------------------
  // R4: each reset alone in mid-transfer, and an access in the first cycle after it

  task automatic run_resets();
    int frame_length;
    int replayed;
    longint limit;
    int resume_stop;
    int hold_ps;
    int completed;
    longint start;
    logic [31:0] value;

    load_case(case_name);
    if (frame_count < 3) begin
      fail("resets: the case needs three frames or more");
    end
    frame_length = u_raw.frame_start(2) - u_raw.frame_start(1);
    power_up();
    configure("resets: configure");

    // core reset with raw_tvalid high in frame 1 and lamp_tvalid high while held off
    snapshot_lost_allowed = 1'b1;
    u_sink.pattern = u_sink.PATTERN_HELD;
    source_start(0, raw_count, "start of the case");
    wait_raw_index(u_raw.frame_start(1) + frame_length / 4 + random_below(random_state, frame_length / 4),
                   "resets: frame 1");
    start = core_cycle;
    while (lamp_tvalid !== 1'b1) begin
      @(posedge clk_core);
      if (core_cycle - start > 200000) begin
        fail("resets: lamp_tvalid never rose while the stream was held off");
      end
    end
    if (u_raw.next >= u_raw.frame_start(2) - 4) begin
      fail("resets: frame 1 ended before the reset could be placed in it; the case's frames are too short");
    end
    if (raw_tvalid !== 1'b1) begin
      fail("resets: the source is not offering a beat");
    end
    $display("[%0.3f ns] resets: rst_core_n asserted at raw beat %0d with lamp_tvalid high", $realtime, u_raw.next);

    // The reset falls one cycle after a beat is taken, so the third edge after
    // it, the first that the ports must see gated, is the one at which the
    // unpacker would take its next beat.
    hold_ps = 16000 + random_below(random_state, 8000);
    u_ahb.lock();
    start = core_cycle;
    do begin
      @(posedge clk_core);
      if (core_cycle - start > 1000) begin
        fail("resets: no raw beat taken in frame 1");
      end
    end while (!(raw_tvalid === 1'b1 && raw_tready === 1'b1));
    @(posedge clk_core);
    #((core_period_ps * (20 + random_below(random_state, 60)) / 100) / 1000.0);
    rst_core_n = 1'b0;
    #(hold_ps / 1000.0);
    rst_core_n = 1'b1;

    // first hclk cycle after the release: commit, then STATUS and CTRL back to back
    @(posedge hclk);
    u_ahb.clear_list();
    u_ahb.add(1'b1, REG_CTRL, 32'h1);
    u_ahb.add(1'b0, REG_STATUS, 32'h0);
    u_ahb.add(1'b0, REG_CTRL, 32'h0);
    u_ahb.add(1'b0, REG_IRQ_STATUS, 32'h0);
    u_ahb.run(1'b1);
    for (int index = 0; index < 4; index++) begin
      check_okay(index, "resets: access in the first hclk cycle after rst_core_n");
    end
    if (u_ahb.result_rdata[1][STATUS_CONFIG_VALID] !== 1'b0) begin
      fail($sformatf("resets: STATUS reads 0x%08h after the core reset, CONFIG_VALID should be 0",
                     u_ahb.result_rdata[1]));
    end
    if (u_ahb.result_rdata[2][0] !== 1'b1) begin
      fail($sformatf("resets: CTRL reads 0x%08h after the commit write, COMMIT should read as PENDING",
                     u_ahb.result_rdata[2]));
    end
    if (u_ahb.result_rdata[3][IRQ_CONFIG_LOST] !== 1'b1) begin
      fail($sformatf("resets: IRQ_STATUS reads 0x%08h after the core reset, CONFIG_LOST should be set",
                     u_ahb.result_rdata[3]));
    end
    u_ahb.clear_list();
    u_ahb.add(1'b1, REG_IRQ_STATUS, 32'h1 << IRQ_CONFIG_LOST);
    u_ahb.run();
    check_okay(0, "resets: CONFIG_LOST clear");
    u_ahb.unlock();
    restart_outputs();

    // The beat offered across the reset and the rest of frame 1 come before
    // any frame start, so the line store takes and discards them.
    resume_stop = u_raw.next_frame_start(u_raw.next + 1);
    u_raw.stop = resume_stop;
    start = core_cycle;
    limit = 8 * (resume_stop - u_raw.next) + 20000;
    while (!u_raw.idle()) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        fail($sformatf("resets: raw beat %0d of the cut frame not taken after the core reset", u_raw.next));
      end
    end
    wait_commit("resets: commit written in the first cycle after rst_core_n");
    if (u_sink.index != 0) begin
      fail("resets: a lamp beat left after the core reset before any frame");
    end

    // replay the first five frames, with an hclk reset in the middle of frame 1
    u_sink.pattern = u_sink.PATTERN_RANDOM;
    u_sink.ready_percent = 70;
    frames_started = 0;
    replayed = (frame_count < 5) ? frame_count : 5;
    u_sink.limit = lamp_end(replayed - 1);
    snapshot_target = replayed;
    source_start(0, u_raw.frame_start(replayed), "start of the case");
    wait_raw_index(u_raw.frame_start(1) + frame_length / 3, "resets: replayed frame 1");

    // a burst of reads is cut by hresetn, held for 7 to 10 cycles
    u_ahb.lock();
    u_ahb.clear_list();
    for (int index = 0; index < 24; index++) begin
      u_ahb.add(1'b0, REG_ID, 32'h0);
    end
    completed = 0;
    fork
      u_ahb.run();
      begin
        hclk_cycles(6);
        #(0.2 + random_below(random_state, 2000) / 1000.0);
        hresetn = 1'b0;
        u_ahb.abort = 1'b1;
        snapshot_resync = 1'b1;
      end
    join
    u_ahb.abort = 1'b0;
    for (int index = 0; index < 24; index++) begin
      if (u_ahb.result_code[index] == u_ahb.RESULT_OKAY) begin
        completed++;
        if (u_ahb.result_rdata[index] !== ID_VALUE) begin
          fail($sformatf("resets: ID read %0d of the burst gave 0x%08h", index, u_ahb.result_rdata[index]));
        end
      end
    end
    if (completed == 0) begin
      fail("resets: no read of the burst completed before hresetn");
    end
    $display("[%0.3f ns] resets: hresetn asserted after %0d reads of a burst, at raw beat %0d", $realtime,
             completed, u_raw.next);
    repeat (7 + random_below(random_state, 4)) begin
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1) begin
        fail("resets: ahb_hreadyout is not high while hresetn is asserted");
      end
      if (irq !== 1'b0) begin
        fail("resets: irq is not low while hresetn is asserted");
      end
    end

    // released in step with hclk, with a write and reads in the first cycle
    #(0.1);
    hresetn = 1'b1;
    u_ahb.clear_list();
    u_ahb.add(1'b1, REG_IRQ_ENABLE, irq_enable_value);
    u_ahb.add(1'b0, REG_IRQ_ENABLE, 32'h0);
    u_ahb.add(1'b0, REG_IRQ_ENABLE, 32'h0);
    u_ahb.add(1'b0, REG_FRAME_SIZE, 32'h0);
    u_ahb.add(1'b0, REG_CTRL, 32'h0);
    u_ahb.add(1'b0, REG_ID, 32'h0);
    u_ahb.run(1'b1);
    for (int index = 0; index < 6; index++) begin
      check_okay(index, "resets: access in the first hclk cycle after hresetn");
    end
    if (u_ahb.result_rdata[1] !== 32'h0) begin
      fail($sformatf("resets: IRQ_ENABLE read in the write's data phase gave 0x%08h, expected the old 0",
                     u_ahb.result_rdata[1]));
    end
    if (u_ahb.result_rdata[2] !== irq_enable_value) begin
      fail($sformatf("resets: IRQ_ENABLE written in the first cycle after hresetn reads 0x%08h, expected 0x%08h",
                     u_ahb.result_rdata[2], irq_enable_value));
    end
    if (u_ahb.result_rdata[3] !== 32'h0 || u_ahb.result_rdata[4] !== 32'h0) begin
      fail($sformatf("resets: FRAME_SIZE 0x%08h and CTRL 0x%08h after hresetn, expected reset values",
                     u_ahb.result_rdata[3], u_ahb.result_rdata[4]));
    end
    if (u_ahb.result_rdata[5] !== ID_VALUE) begin
      fail($sformatf("resets: ID reads 0x%08h after hresetn", u_ahb.result_rdata[5]));
    end
    u_ahb.unlock();

    // the core kept its configuration
    hclk_cycles(6);
    ahb_expect(REG_STATUS, 32'h1 << STATUS_CONFIG_VALID,
               (32'h1 << STATUS_CONFIG_VALID) | (32'h1 << STATUS_PENDING),
               "resets: STATUS after hresetn alone");

    // the rest of the replay, checked in full
    wait_outputs("resets: after hresetn");
    if (!snapshot_resync && snapshot_next != snapshot_target) begin
      fail("resets: snapshots missing after hresetn");
    end
    $display("resets: %0d lamp beats and %0d snapshots checked after both resets, %0d snapshots lost",
             u_sink.index, snapshot_checked, snapshot_lost);

    // both resets together: as after power-up
    u_sink.pattern = u_sink.PATTERN_ALWAYS;
    snapshot_watch = 1'b0;
    @(posedge hclk);
    #(0.3);
    hresetn = 1'b0;
    rst_core_n = 1'b0;
    #16.0;
    rst_core_n = 1'b1;
    @(posedge hclk);
    #(0.1);
    hresetn = 1'b1;
    core_cycles(3);
    restart_outputs();
    hclk_cycles(8);
    ahb_expect(REG_STATUS, 32'h0, 32'h7, "resets: STATUS after both resets");
    ahb_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "resets: IRQ_ENABLE after both resets");
    configure("resets: configure after both resets");
    u_sink.limit = lamp_end(1);
    snapshot_target = 2;
    stream(0, u_raw.frame_start(2), "resets: two frames after both resets");
    wait_outputs("resets: two frames after both resets");

    // A core reset while a commit waits, with frame 0 offered across the
    // release. A pending commit is applied once the core is out of reset, so
    // the first beat waits for it, and the frame then runs at the full rate
    // with the committed configuration.
    snapshot_watch = 1'b0;
    u_sink.pattern = u_sink.PATTERN_HELD;
    stream(0, u_raw.frame_start(1), "resets: a frame with the lamp stream held");
    start = core_cycle;
    while (lamp_tvalid !== 1'b1) begin
      @(posedge clk_core);
      if (core_cycle - start > 200000) begin
        fail("resets: no summary beat waiting while the lamp stream is held");
      end
    end
    ahb_write(REG_CTRL, 32'h1);
    hclk_cycles(40);
    ahb_expect(REG_STATUS, 32'h1, 32'h1, "resets: STATUS.PENDING while the lamp stream is held");
    @(posedge clk_core);
    #((core_period_ps / 2) / 1000.0);
    rst_core_n = 1'b0;
    source_start(0, u_raw.frame_start(2), "resets: frames offered across the core reset");
    #(MINIMUM_RESET_PS / 1000.0);
    rst_core_n = 1'b1;
    core_cycles(3);
    restart_outputs();
    u_sink.pattern = u_sink.PATTERN_ALWAYS;
    ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    u_sink.limit = lamp_end(1);
    snapshot_next = 0;
    snapshot_target = 2;
    snapshot_watch = 1'b1;
    wait_source("resets: frames offered across the core reset");
    wait_commit("resets: commit pending across the core reset");
    wait_outputs("resets: frames offered across the core reset");
    snapshot_target = snapshot_count;
  endtask

  //--------------------------------------------------------------------------
  // R6: a commit written while the lamp stream is held off across a frame boundary

  task automatic run_commit_held();
    int frame;
    int played;
    int frame_length;
    int kept;
    int scores [$];
    int lamps_in_frame;
    int summary_index;
    logic [31:0] confirm_old;
    logic [31:0] confirm_new;
    logic [15:0] threshold;
    logic [128:0] beat;
    longint start;
    longint summary_cycle;
    longint frame_start_cycle;

    load_case(case_name);
    if (frame_count < 3) begin
      fail("commit_held: the case needs three frames or more");
    end
    frame = 1;
    frame_length = u_raw.frame_start(frame + 1) - u_raw.frame_start(frame);

    // A higher confirm_score only removes lamps, so the case gives the lamps of
    // the frames after the commit too: those whose score reaches the new value.
    confirm_old = case_register(REG_MAP_CONFIRM);
    for (int index = 0; index < lamp_count; index++) begin
      beat = u_sink.expected[index];
      if (!beat[127] && beat[111:96] > frame) begin
        scores.push_back(int'(beat[15:0]));
      end
    end
    scores.sort();
    if (scores.size() > 0) begin
      threshold = 16'(scores[scores.size() / 2]);
    end else begin
      threshold = confirm_old[15:0] + 16'd1;
    end
    if (threshold <= confirm_old[15:0]) begin
      threshold = confirm_old[15:0] + 16'd1;
    end
    confirm_new = {confirm_old[31:16], threshold};
    $display("commit_held: confirm_score %0d, then %0d from frame %0d on (%0d lamps to choose from)",
             confirm_old[15:0], threshold, frame + 1, scores.size());

    kept = 0;
    lamps_in_frame = 0;
    for (int index = 0; index < lamp_count; index++) begin
      beat = u_sink.expected[index];
      if (beat[111:96] <= frame) begin
        u_sink.expected[kept] = beat;
        kept++;
      end else if (!beat[127]) begin
        if (beat[15:0] >= threshold) begin
          u_sink.expected[kept] = beat;
          kept++;
          lamps_in_frame++;
        end
      end else begin
        beat[15:0] = 16'(lamps_in_frame);
        u_sink.expected[kept] = beat;
        case_snapshots[int'(beat[111:96]) * SNAPSHOT_WORDS + 4] = 32'(lamps_in_frame);
        kept++;
        lamps_in_frame = 0;
      end
    end
    lamp_count = kept;

    // five frames: the commit lands between frames 1 and 2
    played = (frame_count < 5) ? frame_count : 5;
    power_up();
    u_sink.limit = lamp_end(played - 1);
    snapshot_target = played;
    configure("commit_held: configure");
    source_start(0, u_raw.frame_start(played), "start of the case");
    wait_raw_index(u_raw.frame_start(frame) + frame_length / 2, "commit_held: middle of frame 1");

    // hold the lamp stream, then write the new threshold and the commit
    u_sink.pattern = u_sink.PATTERN_HELD;
    ahb_write(REG_MAP_CONFIRM, confirm_new);
    ahb_write(REG_CTRL, 32'h1);
    if (frames_started != frame + 1) begin
      fail($sformatf("commit_held: %0d frames started when the commit was written, expected %0d",
                     frames_started, frame + 1));
    end
    ahb_expect(REG_STATUS, 32'h1, 32'h1, "commit_held: STATUS.PENDING after the commit write");

    // the next frame's first beat waits at the port while the stream is held
    wait_raw_index(u_raw.frame_start(frame + 1), "commit_held: end of frame 1");
    start = core_cycle;
    while (core_cycle - start < 8000) begin
      @(posedge clk_core);
      if (frames_started != frame + 1) begin
        fail("commit_held: the next frame started while the commit waited for an idle boundary");
      end
    end
    ahb_expect(REG_CTRL, 32'h1, 32'h1, "commit_held: CTRL.COMMIT while the stream is held");
    if (u_sink.summaries > frame) begin
      fail("commit_held: frame 1's summary beat left while lamp_tready was low");
    end

    // released: frame 1's list drains, then the commit, then frame 2
    u_sink.pattern = u_sink.PATTERN_ALWAYS;
    wait_frames_started(frame + 2, "commit_held: frame 2 after the commit");
    frame_start_cycle = u_raw.frame_start_cycle;
    summary_cycle = u_sink.last_summary_cycle;
    if (u_sink.summaries != frame + 1) begin
      fail($sformatf("commit_held: frame 2 started with %0d summary beats delivered, expected %0d",
                     u_sink.summaries, frame + 1));
    end
    if (frame_start_cycle <= summary_cycle) begin
      fail("commit_held: frame 2 started before frame 1's summary beat left");
    end
    $display("commit_held: frame 1's summary left at cycle %0d, frame 2 started at cycle %0d",
             summary_cycle, frame_start_cycle);
    wait_commit("commit_held: commit after the held stream");
    wait_outputs("commit_held");

    // A commit with CTRL.CLEAR empties the map, so the first frames played
    // again give the case's lists, with frame numbers that go on counting.
    ahb_write(REG_MAP_CONFIRM, confirm_old);
    ahb_write(REG_CTRL, 32'h3);
    ahb_expect(REG_CTRL, 32'h3, 32'h3, "commit_held: CTRL after a commit with CLEAR");
    wait_commit("commit_held: commit with CLEAR");
    ahb_expect(REG_CTRL, 32'h0, 32'h3, "commit_held: CTRL.CLEAR after the commit");
    replay_after_clear(3, played);
  endtask

  task automatic replay_after_clear(input int frames, input int offset);
    u_sink.load({cases_dir, "/", case_name, "/lamps.hex"}, lamp_count_file);
    lamp_count = lamp_count_file;
    $readmemh({cases_dir, "/", case_name, "/snapshots.hex"}, case_snapshots);
    for (int index = 0; index < lamp_count; index++) begin
      u_sink.expected[index][111:96] = u_sink.expected[index][111:96] + 16'(offset);
    end
    u_sink.limit = lamp_end(frames - 1);
    u_sink.summaries = 0;
    frames_started = 0;
    snapshot_frame_offset = offset;
    snapshot_target = offset + frames;
    stream(0, u_raw.frame_start(frames), "commit_held: frames after the clear");
    wait_outputs("commit_held: frames after the clear");
    $display("commit_held: %0d frames after a commit with CLEAR match the case", frames);
  endtask

  //--------------------------------------------------------------------------
  // frame errors of the case, and the AHB ERROR responses

  task automatic expect_error(input int index, input string what);
    if (u_ahb.result_code[index] != u_ahb.RESULT_ERROR) begin
      fail($sformatf("%s: AHB %s of 0x%03h (hsize %0d) got %s, expected the two-cycle ERROR", what,
                     u_ahb.list_write[index] ? "write" : "read", u_ahb.list_address[index],
                     u_ahb.list_size[index], result_name(u_ahb.result_code[index])));
    end
  endtask

  task automatic check_bus_error(input string what);
    logic [31:0] status;
    ahb_read(REG_IRQ_STATUS, status);
    if (!status[IRQ_BUS_ERROR]) begin
      fail($sformatf("%s: IRQ_STATUS.BUS_ERROR not set (0x%08h)", what, status));
    end
    ahb_write(REG_IRQ_STATUS, 32'h1 << IRQ_BUS_ERROR);
    ahb_read(REG_IRQ_STATUS, status);
    if (status[IRQ_BUS_ERROR]) begin
      fail($sformatf("%s: IRQ_STATUS.BUS_ERROR not cleared by writing 1", what));
    end
  endtask

  task automatic ahb_error_checks();
    logic [11:0] unmapped [$];
    logic [31:0] frame_size;
    logic [31:0] band_top;
    logic [31:0] value;
    logic [11:0] address;

    frame_size = case_register(REG_FRAME_SIZE);
    band_top = case_register(REG_BAND_TOP);

    // unmapped words, reserved words of the engine windows included
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h064, 12'h100, 12'h3FC,
                 12'h42C, 12'h43C, 12'h480, 12'h4FC, 12'h530, 12'h6BC, 12'h7FC, 12'h800, 12'hFFC};
    u_ahb.lock();
    u_ahb.clear_list();
    foreach (unmapped[index]) begin
      u_ahb.add(1'b0, unmapped[index], 32'h0);
      u_ahb.add(1'b1, unmapped[index], 32'hFFFF_FFFF);
    end
    u_ahb.run();
    for (int index = 0; index < u_ahb.list_length; index++) begin
      expect_error(index, "unmapped address");
    end
    u_ahb.unlock();
    check_bus_error("unmapped address");

    // irq follows IRQ_STATUS and IRQ_ENABLE
    snapshot_watch = 1'b0;
    ahb_write(REG_IRQ_ENABLE, irq_enable_value | (32'h1 << IRQ_BUS_ERROR));
    u_ahb.lock();
    u_ahb.clear_list();
    u_ahb.add(1'b0, 12'h014, 32'h0);
    u_ahb.run();
    expect_error(0, "unmapped read with BUS_ERROR enabled");
    u_ahb.unlock();
    hclk_cycles(3);
    if (irq !== 1'b1) begin
      fail("irq not high with IRQ_STATUS.BUS_ERROR set and enabled");
    end
    ahb_write(REG_IRQ_STATUS, 32'h1 << IRQ_BUS_ERROR);
    hclk_cycles(3);
    if (irq !== 1'b0) begin
      fail("irq still high after IRQ_STATUS.BUS_ERROR was cleared");
    end
    ahb_write(REG_IRQ_ENABLE, irq_enable_value);
    snapshot_watch = 1'b1;

    // sizes other than a word
    u_ahb.lock();
    u_ahb.clear_list();
    u_ahb.add(1'b1, REG_FRAME_SIZE, 32'h0123_4567, 3'd0);
    u_ahb.add(1'b1, REG_FRAME_SIZE, 32'h0123_4567, 3'd1);
    u_ahb.add(1'b1, REG_FRAME_SIZE, 32'h0123_4567, 3'd3);
    u_ahb.add(1'b0, REG_FRAME_SIZE, 32'h0, 3'd1);
    u_ahb.add(1'b0, REG_ID, 32'h0, 3'd0);
    u_ahb.run();
    for (int index = 0; index < 5; index++) begin
      expect_error(index, "hsize not a word");
    end
    u_ahb.unlock();
    ahb_expect(REG_FRAME_SIZE, frame_size, 32'hFFFF_FFFF, "FRAME_SIZE after byte and halfword writes");
    check_bus_error("hsize not a word");

    // read-only registers
    u_ahb.lock();
    u_ahb.clear_list();
    u_ahb.add(1'b1, REG_ID, 32'h0);
    u_ahb.add(1'b1, REG_STATUS, 32'hFFFF_FFFF);
    for (int word = 0; word < SNAPSHOT_WORDS; word++) begin
      u_ahb.add(1'b1, REG_SNAP_FRAME + 12'(4 * word), 32'hFFFF_FFFF);
    end
    u_ahb.run();
    for (int index = 0; index < u_ahb.list_length; index++) begin
      expect_error(index, "write to a read-only register");
    end
    u_ahb.unlock();
    ahb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    ahb_expect(REG_STATUS, 32'h1 << STATUS_CONFIG_VALID, 32'h5, "STATUS after a write");
    check_bus_error("write to a read-only register");

    // IDLE and BUSY transfers, and a transfer without hsel, change nothing
    u_ahb.lock();
    u_ahb.clear_list();
    u_ahb.add(1'b1, REG_BAND_TOP, 32'h0000_0ABC, 3'd2, HTRANS_IDLE);
    u_ahb.add(1'b1, REG_BAND_TOP, 32'h0000_0ABD, 3'd2, HTRANS_BUSY);
    u_ahb.add(1'b1, REG_BAND_TOP, 32'h0000_0ABE, 3'd2, HTRANS_NONSEQ, 1'b0);
    u_ahb.add(1'b1, 12'h014, 32'h0000_0ABF, 3'd2, HTRANS_IDLE);
    u_ahb.add(1'b0, REG_BAND_TOP, 32'h0);
    u_ahb.run();
    for (int index = 0; index < 5; index++) begin
      check_okay(index, "IDLE, BUSY and unselected transfers");
    end
    if (u_ahb.result_rdata[4] !== band_top) begin
      fail($sformatf("BAND_TOP reads 0x%08h after IDLE, BUSY and unselected writes, expected 0x%08h",
                     u_ahb.result_rdata[4], band_top));
    end

    // write then read of one register back to back: the read gives the old value
    u_ahb.clear_list();
    u_ahb.add(1'b1, REG_BAND_TOP, 32'hFFFF_F123);
    u_ahb.add(1'b0, REG_BAND_TOP, 32'h0);
    u_ahb.add(1'b0, REG_BAND_TOP, 32'h0);
    u_ahb.add(1'b1, REG_BAND_TOP, band_top);
    u_ahb.add(1'b0, REG_BAND_TOP, 32'h0);
    u_ahb.add(1'b0, REG_BAND_TOP, 32'h0);
    u_ahb.run();
    for (int index = 0; index < 6; index++) begin
      check_okay(index, "write and read back to back");
    end
    if (u_ahb.result_rdata[1] !== band_top) begin
      fail($sformatf("BAND_TOP read in the data phase of a write gave 0x%08h, expected the old 0x%08h",
                     u_ahb.result_rdata[1], band_top));
    end
    if (u_ahb.result_rdata[2] !== 32'h0000_0123) begin
      fail($sformatf("BAND_TOP reads 0x%08h after writing 0xFFFFF123, expected 0x00000123",
                     u_ahb.result_rdata[2]));
    end
    if (u_ahb.result_rdata[4] !== 32'h0000_0123 || u_ahb.result_rdata[5] !== band_top) begin
      fail($sformatf("BAND_TOP reads 0x%08h in the data phase of the restoring write and 0x%08h after it, expected 0x00000123 and 0x%08h",
                     u_ahb.result_rdata[4], u_ahb.result_rdata[5], band_top));
    end

    // an ERROR followed by transfers already in their address phase, kept and then cancelled
    for (int cancel = 0; cancel < 2; cancel++) begin
      u_ahb.cancel_on_error = (cancel == 1);
      u_ahb.clear_list();
      u_ahb.add(1'b1, 12'h014, 32'h1);
      u_ahb.add(1'b1, REG_BAND_TOP, 32'h0000_0055 + cancel);
      u_ahb.add(1'b0, 12'h018, 32'h0);
      u_ahb.add(1'b0, REG_BAND_TOP, 32'h0);
      u_ahb.add(1'b1, REG_ID, 32'h0);
      u_ahb.add(1'b1, REG_BAND_TOP, band_top);
      u_ahb.add(1'b0, REG_ID, 32'h0);
      u_ahb.run();
      expect_error(0, "ERROR then a write");
      check_okay(1, "write after an ERROR");
      expect_error(2, "ERROR after a write");
      check_okay(3, "read after an ERROR");
      expect_error(4, "ERROR after a read");
      check_okay(5, "write after an ERROR");
      check_okay(6, "read after an ERROR");
      if (u_ahb.result_rdata[3] !== 32'h0000_0055 + cancel || u_ahb.result_rdata[6] !== ID_VALUE) begin
        fail($sformatf("transfers around an ERROR read 0x%08h and 0x%08h (cancel %0d)", u_ahb.result_rdata[3],
                       u_ahb.result_rdata[6], cancel));
      end
    end
    u_ahb.cancel_on_error = 1'b0;
    u_ahb.unlock();
    ahb_expect(REG_BAND_TOP, band_top, 32'hFFFF_FFFF, "BAND_TOP after the ERROR sequences");
    check_bus_error("ERROR sequences");

    // engine windows store only their fields
    for (int engine = 0; engine < 4; engine++) begin
      for (int word = 0; word < 32; word++) begin
        if (word > 10 && word < 16) begin
          continue;
        end
        address = REG_ENGINE_WINDOW + 12'(256 * engine + 4 * word);
        u_ahb.lock();
        u_ahb.clear_list();
        u_ahb.add(1'b1, address, 32'hFFFF_FFFF);
        u_ahb.add(1'b0, address, 32'h0);
        u_ahb.add(1'b0, address, 32'h0);
        u_ahb.add(1'b1, address, case_register(address));
        u_ahb.add(1'b0, address, 32'h0);
        u_ahb.add(1'b0, address, 32'h0);
        u_ahb.run();
        for (int index = 0; index < 6; index++) begin
          check_okay(index, "engine window word");
        end
        value = (word < 8) ? 32'h0000_03FF : (word == 8) ? 32'h0000_7FFF : (word == 9) ? 32'hFFFF_FFFF
              : (word == 10) ? 32'h0000_00FF : 32'h00FF_FFFF;
        if (u_ahb.result_rdata[2] !== value || u_ahb.result_rdata[5] !== case_register(address)) begin
          fail($sformatf("engine %0d word %0d reads 0x%08h after writing ones (expected 0x%08h), 0x%08h after restoring 0x%08h",
                         engine, word, u_ahb.result_rdata[2], value, u_ahb.result_rdata[5], case_register(address)));
        end
        u_ahb.unlock();
      end
    end
  endtask

  // configuration writes while a commit is pending
  task automatic pending_error_checks();
    logic [31:0] frame_size;
    logic [31:0] prune;
    logic [11:0] engine_word;
    frame_size = case_register(REG_FRAME_SIZE);
    prune = case_register(REG_MAP_PRUNE);
    engine_word = REG_ENGINE_WINDOW + 12'h204;

    u_ahb.lock();
    u_ahb.clear_list();
    u_ahb.add(1'b1, REG_CTRL, 32'h1);
    u_ahb.add(1'b0, REG_STATUS, 32'h0);
    u_ahb.add(1'b1, REG_FRAME_SIZE, frame_size ^ 32'h0000_0010);
    u_ahb.add(1'b1, REG_MAP_PRUNE, ~prune);
    u_ahb.add(1'b1, engine_word, ~case_register(engine_word));
    u_ahb.add(1'b1, REG_CTRL, 32'h1);
    u_ahb.add(1'b1, REG_IRQ_ENABLE, irq_enable_value);
    u_ahb.add(1'b0, REG_FRAME_SIZE, 32'h0);
    u_ahb.add(1'b0, REG_MAP_PRUNE, 32'h0);
    u_ahb.add(1'b0, engine_word, 32'h0);
    u_ahb.add(1'b0, REG_STATUS, 32'h0);
    u_ahb.run();
    check_okay(0, "commit write");
    check_okay(1, "STATUS read");
    expect_error(2, "FRAME_SIZE write while a commit is pending");
    expect_error(3, "MAP_PRUNE write while a commit is pending");
    expect_error(4, "engine window write while a commit is pending");
    check_okay(5, "CTRL.COMMIT write while a commit is pending");
    check_okay(6, "IRQ_ENABLE write while a commit is pending");
    for (int index = 7; index < 11; index++) begin
      check_okay(index, "read while a commit is pending");
    end
    u_ahb.unlock();
    if (!u_ahb.result_rdata[10][STATUS_PENDING]) begin
      fail($sformatf("STATUS reads 0x%08h while a commit waits for the frame end", u_ahb.result_rdata[10]));
    end
    if (u_ahb.result_rdata[7] !== frame_size || u_ahb.result_rdata[8] !== prune
        || u_ahb.result_rdata[9] !== case_register(engine_word)) begin
      fail($sformatf("a refused write changed a register: FRAME_SIZE 0x%08h, MAP_PRUNE 0x%08h, engine word 0x%08h",
                     u_ahb.result_rdata[7], u_ahb.result_rdata[8], u_ahb.result_rdata[9]));
    end
    check_bus_error("writes while a commit is pending");
  endtask

  task automatic run_errors();
    load_case(case_name);
    power_up();
    configure("errors: configure");
    ahb_error_checks();
    source_start(0, raw_count, "start of the case");
    wait_frames_started(1, "errors: frame 0");
    core_cycles(16);
    pending_error_checks();
    wait_commit("errors: commit written during frame 0");
    wait_outputs("errors");

    // Early frame start at a line boundary
    // The row store then queues two words in consecutive cycles while the
    // zero line issues its first read.
    run_case("frame_cut");
  endtask

  //--------------------------------------------------------------------------
  // R5: each reset alone, at its minimum length, in each cycle of a transfer
  // between the clocks

  // first offset of the commit sweeps, for diagnosis
  int window_first = 0;
  localparam int HCLK_RESET_CYCLES = 7;

  // one contiguous run of ones in a sequence: its first and last index, or -1
  function automatic bit single_run(input bit values [$], output int first, output int last);
    int runs;
    runs = 0;
    first = -1;
    last = -1;
    foreach (values[index]) begin
      if (values[index] && (index == 0 || !values[index - 1])) begin
        runs++;
        if (runs == 1) begin
          first = index;
        end
      end
      if (values[index] && runs == 1) begin
        last = index;
      end
    end
    return runs == 1;
  endfunction

  // Streams frame 0 while the configuration is invalid: every beat is taken,
  // and no lamp beat or snapshot follows.
  task automatic check_no_columns(input string what);
    logic [31:0] status;
    u_sink.limit = u_sink.index;
    check_frame_rate = 1'b0;
    stream(u_raw.frame_start(0), u_raw.frame_start(1), what, 20 * u_raw.frame_start(1) + 4000);
    check_frame_rate = 1'b1;
    core_cycles(6000);
    ahb_read(REG_IRQ_STATUS, status);
    if (status[IRQ_SNAPSHOT]) begin
      fail($sformatf("%s: a snapshot arrived while the configuration was invalid", what));
    end
    ahb_read(REG_STATUS, status);
    if (status[STATUS_CONFIG_VALID] || status[STATUS_SNAP_VALID]) begin
      fail($sformatf("%s: STATUS reads 0x%08h after a frame with the configuration invalid", what, status));
    end
    $display("%s: frame 0 taken and discarded, no lamp beat or snapshot", what);
  endtask

  // the aligned commit write; returns at the edge that ends its data phase
  task automatic aligned_commit(input string what);
    hclk_align(core_period_ps * 2 / 5);
    u_ahb.clear_list();
    u_ahb.add(1'b1, REG_CTRL, 32'h1);
    u_ahb.run(1'b1);
    check_okay(0, what);
  endtask

  // hresetn in each cycle of a commit load
  task automatic window_commit_hclk(input int trials);
    bit invalid [$];
    bit checked;
    int first;
    int last;
    longint commit_ps;
    logic [31:0] status;
    string what;
    checked = 1'b0;
    for (int trial = 0; trial < trials; trial++) begin
      what = $sformatf("reset_window: hresetn %0d cycles after the commit", trial);
      if (trial < window_first) begin
        invalid.push_back(1'b0);
        continue;
      end
      core_cycles(random_below(random_state, 8));
      u_ahb.lock();
      aligned_commit(what);
      commit_ps = now_ps();
      hclk_rise_at(commit_ps + 2500 + longint'(trial) * core_period_ps, what);
      hresetn = 1'b0;
      repeat (HCLK_RESET_CYCLES) @(posedge hclk);
      #(0.1);
      hresetn = 1'b1;
      hclk_cycles(24);
      u_ahb.clear_list();
      u_ahb.add(1'b0, REG_STATUS, 32'h0);
      u_ahb.run();
      check_okay(0, what);
      status = u_ahb.result_rdata[0];
      u_ahb.unlock();
      if (status[STATUS_PENDING]) begin
        fail($sformatf("%s: STATUS reads 0x%08h after hresetn, PENDING should be 0", what, status));
      end
      invalid.push_back(!status[STATUS_CONFIG_VALID]);
      if (!status[STATUS_CONFIG_VALID] && !checked) begin
        check_no_columns(what);
        checked = 1'b1;
      end
      configure(what);
    end
    $display("reset_window: configuration valid after hresetn at commit offsets: %p", invalid);
    if (!single_run(invalid, first, last)) begin
      fail("reset_window: hresetn during a commit did not give one window with the configuration invalid");
    end
    if (last == trials - 1) begin
      fail("reset_window: the window with the configuration invalid reaches the end of the hresetn sweep");
    end
    // The request is an hclk flop, so an hclk reset can lower it only after it
    // has been high for one hclk cycle, and the first cycles of the load
    // cannot be reached.
    if (last - first + 1 < 35 - 2500 / core_period_ps) begin
      fail($sformatf("reset_window: configuration invalid for hresetn at offsets %0d to %0d only, shorter than the 32-cycle load and three cycles, less one hclk cycle",
                     first, last));
    end
    $display("reset_window: hresetn cut the commit at offsets %0d to %0d of %0d", first, last, trials);
  endtask

  // rst_core_n in each cycle of a commit load
  task automatic window_commit_core(input int trials);
    bit invalid [$];
    int first;
    int last;
    int polls;
    longint commit_ps;
    longint target_ps;
    logic [31:0] status;
    string what;
    for (int trial = 0; trial < trials; trial++) begin
      what = $sformatf("reset_window: rst_core_n %0d cycles after the commit", trial);
      core_cycles(random_below(random_state, 8));
      u_ahb.lock();
      aligned_commit(what);
      commit_ps = now_ps();
      u_ahb.unlock();
      target_ps = commit_ps + longint'(trial) * core_period_ps + core_period_ps / 2;
      #((target_ps - now_ps()) / 1000.0);
      rst_core_n = 1'b0;
      #(MINIMUM_RESET_PS / 1000.0);
      rst_core_n = 1'b1;
      core_cycles(3);
      restart_outputs();
      polls = 0;
      forever begin
        ahb_read(REG_STATUS, status);
        if (!status[STATUS_PENDING]) begin
          break;
        end
        polls++;
        if (polls > 4000) begin
          fail($sformatf("%s: commit still pending (STATUS 0x%08h)", what, status));
        end
        hclk_cycles(4);
      end
      hclk_cycles(8);
      ahb_read(REG_STATUS, status);
      invalid.push_back(!status[STATUS_CONFIG_VALID]);
      ahb_expect(REG_IRQ_STATUS, 32'h1 << IRQ_CONFIG_LOST, 32'h1 << IRQ_CONFIG_LOST, what);
      ahb_write(REG_IRQ_STATUS, 32'h1 << IRQ_CONFIG_LOST);
      if (!status[STATUS_CONFIG_VALID]) begin
        ahb_write(REG_CTRL, 32'h1);
        wait_commit(what);
      end
    end
    $display("reset_window: configuration lost after rst_core_n at commit offsets: %p", invalid);
    if (!single_run(invalid, first, last) || last != trials - 1) begin
      fail("reset_window: rst_core_n during a commit did not give the commit first, then a lost configuration");
    end
    $display("reset_window: rst_core_n from offset %0d on came after the commit had completed", first);
  endtask

  // restart frame numbering: core reset and a new commit
  task automatic core_restart(input string what);
    core_reset_pulse(MINIMUM_RESET_PS);
    ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_CTRL, 32'h1);
    wait_commit(what);
  endtask

  // cycles from frame 0's first beat to its summary beat
  int summary_distance = 0;

  task automatic calibrate_summary();
    snapshot_watch = 1'b0;
    core_restart("reset_window: calibration");
    u_sink.limit = lamp_end(0);
    source_start(0, u_raw.frame_start(1), "reset_window: calibration");
    wait_frames_started(1, "reset_window: calibration");
    hclk_align_to_cycle(u_raw.frame_start_cycle, 8, "reset_window: calibration");
    wait_summaries(1, "reset_window: calibration");
    summary_distance = int'(u_sink.last_summary_cycle - u_raw.frame_start_cycle);
    $display("reset_window: frame 0's summary beat leaves %0d cycles after its first beat", summary_distance);
  endtask

  // rst_core_n in each cycle of a snapshot transfer
  task automatic window_snapshot_core(input int trials);
    int code [$];
    int outcome;
    int distance;
    int first_lost;
    int last_lost;
    int lost;
    int okay;
    longint reset_cycle;
    logic [31:0] words [0:SNAPSHOT_WORDS-1];
    logic [31:0] status;
    string what;

    snapshot_watch = 1'b0;
    distance = summary_distance;

    first_lost = -1;
    last_lost = -1;
    for (int trial = 0; trial < trials; trial++) begin
      what = $sformatf("reset_window: rst_core_n %0d cycles around frame 0's summary beat", trial - 4);
      core_restart(what);
      u_sink.limit = lamp_end(0);
      source_start(0, u_raw.frame_start(1), what);
      wait_frames_started(1, what);
      hclk_align_to_cycle(u_raw.frame_start_cycle, 8, what);
      reset_cycle = u_raw.frame_start_cycle + distance - 4 + trial;
      while (core_cycle < reset_cycle) begin
        @(posedge clk_core);
      end
      #((core_period_ps / 2) / 1000.0);
      rst_core_n = 1'b0;
      #(MINIMUM_RESET_PS / 1000.0);
      rst_core_n = 1'b1;
      core_cycles(3);
      restart_outputs();
      hclk_cycles(30);

      u_ahb.lock();
      u_ahb.clear_list();
      u_ahb.add(1'b0, REG_IRQ_STATUS, 32'h0);
      for (int word = 0; word < SNAPSHOT_WORDS; word++) begin
        u_ahb.add(1'b0, REG_SNAP_FRAME + 12'(4 * word), 32'h0);
      end
      u_ahb.add(1'b1, REG_IRQ_STATUS, 32'hFFFF_FFFF);
      u_ahb.run();
      for (int index = 0; index < SNAPSHOT_WORDS + 2; index++) begin
        check_okay(index, what);
      end
      status = u_ahb.result_rdata[0];
      for (int word = 0; word < SNAPSHOT_WORDS; word++) begin
        words[word] = u_ahb.result_rdata[word + 1];
      end
      u_ahb.unlock();

      if (status[IRQ_SNAPSHOT] && status[IRQ_SNAPSHOT_LOST]) begin
        fail($sformatf("%s: IRQ_STATUS 0x%08h has both SNAPSHOT and SNAPSHOT_LOST", what, status));
      end
      outcome = status[IRQ_SNAPSHOT] ? 2 : status[IRQ_SNAPSHOT_LOST] ? 1 : 0;
      if (outcome == 2) begin
        if (words[0][15:0] != 16'h0) begin
          fail($sformatf("%s: snapshot of frame %0d, expected frame 0", what, words[0][15:0]));
        end
        compare_snapshot(0, words);
      end
      if (code.size() > 0 && outcome < code[code.size() - 1]) begin
        fail($sformatf("%s: outcome %0d after %0d at the previous offset", what, outcome, code[code.size() - 1]));
      end
      if (outcome == 1) begin
        if (first_lost < 0) begin
          first_lost = trial - 4;
        end
        last_lost = trial - 4;
      end
      code.push_back(outcome);
    end
    $display("reset_window: snapshot none (0), lost (1) or kept (2) by offset from the summary beat -4 on: %p", code);
    lost = 0;
    okay = 0;
    foreach (code[index]) begin
      lost += (code[index] == 1);
      okay += (code[index] == 2);
    end
    if (lost == 0 || okay == 0 || code[0] == 2) begin
      fail("reset_window: rst_core_n around a snapshot did not give lost snapshots, then kept ones");
    end
    $display("reset_window: rst_core_n lost the snapshot at offsets %0d to %0d", first_lost, last_lost);
  endtask

  // hresetn in each cycle of a snapshot transfer
  task automatic window_snapshot_hclk(input int trials);
    int kept;
    int gone;
    bit taken [$];
    longint frame_cycle;
    logic [31:0] words [0:SNAPSHOT_WORDS-1];
    logic [31:0] status;
    logic [31:0] irq_status;
    string what;

    snapshot_watch = 1'b0;
    for (int trial = 0; trial < trials; trial++) begin
      what = $sformatf("reset_window: hresetn %0d cycles after frame 0's summary beat", trial + 4);

      // the last hresetn cleared the registers
      core_reset_pulse(MINIMUM_RESET_PS);
      ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
      configure(what);
      snapshot_watch = 1'b0;
      u_sink.limit = lamp_end(0);
      source_start(0, u_raw.frame_start(1), what);
      wait_frames_started(1, what);
      frame_cycle = u_raw.frame_start_cycle;
      hclk_align_to_cycle(frame_cycle, 8, what);
      u_ahb.lock();
      hclk_rise_at(core_rise_ps + (frame_cycle + summary_distance + 4 + trial - core_cycle) * core_period_ps
                   + core_period_ps * 2 / 5, what);
      hresetn = 1'b0;
      repeat (HCLK_RESET_CYCLES) @(posedge hclk);
      #(0.1);
      hresetn = 1'b1;
      hclk_cycles(30);
      u_ahb.clear_list();
      u_ahb.add(1'b0, REG_IRQ_STATUS, 32'h0);
      u_ahb.add(1'b0, REG_STATUS, 32'h0);
      for (int word = 0; word < SNAPSHOT_WORDS; word++) begin
        u_ahb.add(1'b0, REG_SNAP_FRAME + 12'(4 * word), 32'h0);
      end
      u_ahb.add(1'b1, REG_IRQ_STATUS, 32'hFFFF_FFFF);
      u_ahb.run();
      for (int index = 0; index < SNAPSHOT_WORDS + 3; index++) begin
        check_okay(index, what);
      end
      irq_status = u_ahb.result_rdata[0];
      status = u_ahb.result_rdata[1];
      for (int word = 0; word < SNAPSHOT_WORDS; word++) begin
        words[word] = u_ahb.result_rdata[word + 2];
      end
      u_ahb.unlock();

      if (irq_status[IRQ_SNAPSHOT_LOST]) begin
        fail($sformatf("%s: SNAPSHOT_LOST set by a reset of hclk alone", what));
      end
      if (irq_status[IRQ_SNAPSHOT] !== status[STATUS_SNAP_VALID]) begin
        fail($sformatf("%s: IRQ_STATUS 0x%08h and STATUS 0x%08h disagree on the snapshot", what, irq_status, status));
      end
      if (u_sink.summaries != 1) begin
        fail($sformatf("%s: %0d summary beats left, expected frame 0's alone", what, u_sink.summaries));
      end
      if (irq_status[IRQ_SNAPSHOT]) begin
        if (words[0][15:0] != 16'h0) begin
          fail($sformatf("%s: snapshot of frame %0d, expected frame 0", what, words[0][15:0]));
        end
        compare_snapshot(0, words);
      end else if (words[0] !== 32'h0) begin
        fail($sformatf("%s: SNAP_FRAME reads 0x%08h with no snapshot since hresetn", what, words[0]));
      end
      if (taken.size() > 0 && irq_status[IRQ_SNAPSHOT] && !taken[taken.size() - 1]) begin
        fail($sformatf("%s: snapshot taken after hresetn, but not at an earlier offset", what));
      end
      taken.push_back(irq_status[IRQ_SNAPSHOT]);
    end
    $display("reset_window: snapshot taken after hresetn by offset from the summary beat, 4 on: %p", taken);
    kept = 0;
    gone = 0;
    foreach (taken[index]) begin
      kept += taken[index];
      gone += !taken[index];
    end
    if (kept == 0 || gone == 0) begin
      fail("reset_window: hresetn after a summary beat did not give snapshots taken after the reset, then ones already taken");
    end
  endtask

  // A commit whose request reaches the core in the cycles around frame 1's
  // first beat: the frame runs whole before or after the commit, and the
  // source, always valid, sees no stall inside it. The commit writes the
  // case's own values, so the lists stay those of the case. The request
  // reaches the core about 11 cycles after the edge that the write is placed
  // at, so trial t puts it near cycle t - 8 from the first beat.
  task automatic window_commit_race(input int trials);
    longint distance;
    longint frame_cycle;
    longint target_cycle;
    string what;

    what = "reset_window: commit race calibration";
    core_restart(what);
    ahb_write(REG_IRQ_ENABLE, irq_enable_value);
    snapshot_next = 0;
    snapshot_target = 2;
    snapshot_watch = 1'b1;
    u_sink.limit = lamp_end(1);
    source_start(0, u_raw.frame_start(2), what);
    wait_frames_started(1, what);
    frame_cycle = u_raw.frame_start_cycle;
    wait_frames_started(2, what);
    distance = u_raw.frame_start_cycle - frame_cycle;
    wait_outputs(what);
    $display("reset_window: frame 1's first beat is taken %0d cycles after frame 0's", distance);

    for (int trial = 0; trial < trials; trial++) begin
      what = $sformatf("reset_window: commit request about %0d cycles from frame 1's first beat", trial - 8);
      core_restart(what);
      ahb_write(REG_IRQ_ENABLE, irq_enable_value);
      snapshot_next = 0;
      snapshot_target = 2;
      snapshot_watch = 1'b1;
      u_sink.limit = lamp_end(1);
      source_start(0, u_raw.frame_start(2), what);
      wait_frames_started(1, what);
      frame_cycle = u_raw.frame_start_cycle;
      hclk_align_to_cycle(frame_cycle, 8, what);
      u_ahb.lock();
      target_cycle = frame_cycle + distance - 19 + trial;
      hclk_rise_at(core_rise_ps + (target_cycle - core_cycle) * core_period_ps + core_period_ps * 2 / 5, what);
      @(posedge hclk);
      u_ahb.clear_list();
      u_ahb.add(1'b1, REG_CTRL, 32'h1);
      u_ahb.run(1'b1);
      check_okay(0, what);
      u_ahb.unlock();
      wait_commit(what);
      wait_outputs(what);
    end
    snapshot_watch = 1'b0;
  endtask

  // hresetn in the clear pass of a commit of other values, and the case's
  // configuration written and committed at once, while that clear pass runs:
  // the second commit is applied in full, so the frames follow the case.
  task automatic clear_pass_cut();
    string what;
    what = "reset_window: hresetn in a clear pass, then a new commit";
    core_restart(what);

    // engine 0's threshold at its largest gives no candidate
    u_ahb.lock();
    u_ahb.clear_list();
    u_ahb.add(1'b1, REG_ENGINE_WINDOW + 12'h020, 32'h7FFF);
    u_ahb.add(1'b1, REG_CTRL, 32'h3);
    u_ahb.run();
    check_okay(0, what);
    check_okay(1, what);

    // The load takes about 40 core cycles and the clear pass 960, so
    // hresetn falls well inside the clear pass, and the writes after it take
    // about 120 hclk cycles.
    hclk_cycles(30 + random_below(random_state, 40));
    #(0.1);
    hresetn = 1'b0;
    repeat (HCLK_RESET_CYCLES) @(posedge hclk);
    #(0.1);
    hresetn = 1'b1;
    u_ahb.clear_list();
    u_ahb.add(1'b1, REG_IRQ_ENABLE, irq_enable_value);
    for (int index = 0; index < reg_count; index++) begin
      u_ahb.add(1'b1, case_regs[index][43:32], (case_regs[index][43:32] == REG_CTRL) ? 32'h3 : case_regs[index][31:0]);
    end
    u_ahb.run(1'b1);
    for (int index = 0; index <= reg_count; index++) begin
      check_okay(index, what);
    end
    u_ahb.unlock();
    wait_commit(what);

    snapshot_next = 0;
    snapshot_target = 3;
    snapshot_watch = 1'b1;
    u_sink.limit = lamp_end(2);
    stream(0, u_raw.frame_start(3), what);
    wait_outputs(what);
    snapshot_watch = 1'b0;
    $display("reset_window: the commit written after hresetn in a clear pass was applied");
  endtask

  task automatic run_reset_window();
    string part;
    int trials;
    part = "all";
    void'($value$plusargs("window=%s", part));
    void'($value$plusargs("window_first=%d", window_first));
    load_case(case_name);
    if (frame_count < 3) begin
      fail("reset_window: the case needs three frames or more");
    end
    power_up();
    configure("reset_window: configure");
    snapshot_watch = 1'b0;

    // a random start: some of the case's first frame, then a core reset
    source_start(0, raw_count, "start of the case");
    wait_raw_index(random_below(random_state, u_raw.frame_start(1)), "reset_window: start");
    u_raw.stop = u_raw.next_frame_start(u_raw.next + 1);
    core_restart("reset_window: start");

    if (part == "all" || part == "commit") begin
      trials = 44;
      void'($value$plusargs("commit_trials=%d", trials));
      window_commit_hclk(trials);
      trials = 48;
      void'($value$plusargs("commit_trials=%d", trials));
      window_commit_core(trials);
      clear_pass_cut();
      trials = 16;
      void'($value$plusargs("race_trials=%d", trials));
      window_commit_race(trials);
    end
    if (part == "all" || part == "snapshot") begin
      calibrate_summary();
      trials = 12;
      void'($value$plusargs("snapshot_trials=%d", trials));
      window_snapshot_core(trials);
      trials = 16;
      void'($value$plusargs("snapshot_trials=%d", trials));
      window_snapshot_hclk(trials);
    end

    // handshakes idle: a complete commit and the whole case
    core_reset_pulse(MINIMUM_RESET_PS);
    ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    configure("reset_window: final configure");
    u_sink.pattern = u_sink.PATTERN_ALWAYS;
    u_sink.limit = lamp_end(2);
    snapshot_target = 3;
    stream(0, u_raw.frame_start(3), "reset_window: final frames");
    wait_outputs("reset_window: final frames");
  endtask


  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    u_ahb.trace = $test$plusargs("ahb_trace");
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "lamps_held":   case_name = "lamps_burst";
        "resets":       case_name = "lamps_burst";
        "commit_held":  case_name = "lamps_burst";
        "reset_window": case_name = "halving";
        default:        case_name = test_name;
      endcase
    end
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    u_raw.random_state = random_next(random_state);
    u_sink.random_state = random_next(random_state);
    u_ahb.random_state = random_next(random_state);
    u_ahb.vary_control = 1'b1;
    $display("test %s, seed %0d, clk_core period %0d ps, hclk period 2500 ps", test_name, seed, core_period_ps);

    clocks_running = 1'b1;
    case (test_name)
      "workload":    run_workload();
      "map_rate":    run_map_rate();
      "lamps_held":  run_lamps_held();
      "resets":      run_resets();
      "reset_window": run_reset_window();
      "commit_held": run_commit_held();
      "halving":     run_halving();
      "overflow":    run_overflow();
      "duplicates_glints": run_duplicates_glints();
      "errors":      run_errors();
      "scenes":      run_scenes();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", failures);
      $error("%s", first_failure);
      $display("BENCH FAIL %s", first_failure);
    end
    $finish;
  end

  // watchdog, at about three times a run's simulated length
  initial begin
    longint limit_us;
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    case (name)
      "workload":          limit_us = 400;
      "map_rate":          limit_us = 200;
      "lamps_held":        limit_us = 300;
      "resets":            limit_us = 350;
      "reset_window":      limit_us = 1500;
      "commit_held":       limit_us = 350;
      "halving":           limit_us = 500;
      "overflow":          limit_us = 200;
      "duplicates_glints": limit_us = 500;
      "scenes":            limit_us = 1000;
      default:             limit_us = 300;
    endcase
    void'($value$plusargs("timeout_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0d us of simulated time", limit_us));
  end

endmodule
