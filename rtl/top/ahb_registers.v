// AHB-Lite register file
//
// Transfers are decoded in the address phase, where every ERROR is decided and a read turns
// into one-hot selects for the read mux, and writes are taken from ahb_hwdata into a write
// register and applied one cycle after their data phase. A read in the following transfer
// therefore still sees the old value. The configuration
// stays here, held stable by the commit handshake while the core copies it, and the snapshot
// arrives from the core through a holding register.

module ahb_registers (
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         test_enable,

  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output reg          ahb_hreadyout,
  output wire [31:0]  ahb_hrdata,
  output reg          ahb_hresp,
  output reg          irq,

  output reg  [11:0]  frame_width,
  output reg  [11:0]  frame_height,
  output reg  [11:0]  band_top,
  output wire [39:0]  wb_gains,
  output reg  [15:0]  confirm_score,
  output reg  [2:0]   confirm_frames,
  output reg  [15:0]  prune_score,
  output reg  [3:0]   max_age,
  output reg  [2:0]   decay,
  output reg          commit_clear,
  input  wire [31:0]  load_select,
  output wire [127:0] load_data,

  output reg          commit_request,
  input  wire         commit_acknowledge,

  input  wire         snapshot_request,
  output reg          snapshot_acknowledge,
  input  wire [147:0] snapshot_data,

  input  wire         config_valid
);

  // word addresses
  localparam [9:0] ADDRESS_ID               = 10'h000;
  localparam [9:0] ADDRESS_CTRL             = 10'h001;
  localparam [9:0] ADDRESS_STATUS           = 10'h002;
  localparam [9:0] ADDRESS_IRQ_STATUS       = 10'h003;
  localparam [9:0] ADDRESS_IRQ_ENABLE       = 10'h004;
  localparam [9:0] ADDRESS_FRAME_SIZE       = 10'h008;
  localparam [9:0] ADDRESS_MAP_PRUNE        = 10'h00D;
  localparam [9:0] ADDRESS_SNAP_FRAME       = 10'h010;
  localparam [9:0] ADDRESS_SNAP_DROPS3      = 10'h018;
  localparam [31:0] IDENTIFIER              = 32'h544C4401;

  // address phase
  wire        access;
  wire [9:0]  address;
  wire [5:0]  engine_word;
  wire        engine_hit;
  wire        top_hit;
  wire        read_only;
  wire        config_register;
  wire        commit_in_data_phase;
  wire        commit_in_write_stage;
  wire        pending_effective;
  wire        error;

  // data phase and write stage
  wire        read_accept;
  reg  [3:0]  read_engine;
  reg  [31:0] read_word;
  reg  [24:0] read_top;
  wire [31:0] top_value [0:24];
  reg  [31:0] read_value;
  integer     i;
  reg         data_write;
  reg  [9:0]  data_address;
  reg         write_valid;
  reg  [9:0]  write_address;
  reg  [31:0] write_data;
  wire [31:0] engine_read_data [0:3];

  // control and status
  reg         clear;
  reg         commit_waiting;
  wire        pending;
  wire        commit_acknowledge_sync;
  reg  [4:0]  irq_status;
  reg  [4:0]  irq_enable;
  wire [4:0]  irq_set;
  wire [4:0]  irq_clear;
  reg         snapshot_valid;
  wire        config_valid_sync;
  reg         config_valid_previous;
  reg  [9:0]  gain_phase0;
  reg  [9:0]  gain_phase1;
  reg  [9:0]  gain_phase2;
  reg  [9:0]  gain_phase3;

  // snapshot receive
  wire        snapshot_request_sync;
  reg         snapshot_holding;
  reg  [1:0]  snapshot_wait;
  reg  [147:0] snapshot_held;
  reg  [147:0] snapshot;
  wire        snapshot_copy;
  wire        snapshot_publish;
  wire        snapshot_lost;
  wire        snapshot_error;

  genvar      g;

  // decode
  assign access = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address = ahb_haddr[11:2];
  assign engine_word = ahb_haddr[7:2];
  assign engine_hit = (ahb_haddr[11:10] == 2'b01) & ((engine_word <= 6'd10) | ((engine_word >= 6'd16) & (engine_word <= 6'd31)));
  assign top_hit = (address <= ADDRESS_IRQ_ENABLE)
                 | ((address >= ADDRESS_FRAME_SIZE) & (address <= ADDRESS_MAP_PRUNE))
                 | ((address >= ADDRESS_SNAP_FRAME) & (address <= ADDRESS_SNAP_DROPS3));
  assign read_only = (address == ADDRESS_ID) | (address == ADDRESS_STATUS) | (address >= ADDRESS_SNAP_FRAME);
  assign config_register = engine_hit | ((address >= ADDRESS_FRAME_SIZE) & (address <= ADDRESS_MAP_PRUNE));

  // A commit written in the two transfers before this one is not yet in the pending flag.
  assign commit_in_data_phase = data_write & (data_address == ADDRESS_CTRL) & ahb_hwdata[0];
  assign commit_in_write_stage = write_valid & (write_address == ADDRESS_CTRL) & write_data[0];
  assign pending_effective = pending | commit_in_data_phase | commit_in_write_stage;

  assign error = access
               & (~(top_hit | engine_hit)
                 | (ahb_haddr[1:0] != 2'b00)
                 | (ahb_hsize != 3'b010)
                 | (ahb_hwrite & read_only & top_hit)
                 | (ahb_hwrite & config_register & pending_effective));

  // transfer registers
  always @(posedge hclk) begin
    if (!hresetn) begin
      read_engine <= 4'd0;
      read_top <= 25'd0;
      data_write <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_engine <= {4{read_accept & (ahb_haddr[11:10] == 2'b01)}} & (4'd1 << ahb_haddr[9:8]);
      read_top <= {25{read_accept & (ahb_haddr[11:7] == 5'd0)}} & (25'd1 << address[4:0]);
      data_write <= access & ~error & ahb_hwrite;
      ahb_hreadyout <= ~error;
      ahb_hresp <= error | ~ahb_hreadyout;
      write_valid <= data_write;
    end
  end

  assign read_accept = access & ~error & ~ahb_hwrite;

  always @(posedge hclk) begin
    if (access) begin
      data_address <= address;
      read_word <= 32'd1 << ahb_haddr[6:2];
    end
    if (data_write) begin
      write_address <= data_address;
      write_data <= ahb_hwdata;
    end
  end

  // control
  assign pending = commit_request | commit_waiting;

  sync_2ff u_commit_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (commit_acknowledge),
    .data_out (commit_acknowledge_sync)
  );

  always @(posedge hclk) begin
    if (!hresetn) begin
      commit_request <= 1'b0;
      commit_waiting <= 1'b0;
      commit_clear <= 1'b0;
      clear <= 1'b0;
    end else begin
      if (commit_request && commit_acknowledge_sync) begin
        commit_request <= 1'b0;
        commit_waiting <= 1'b1;
      end else if (commit_waiting && !commit_acknowledge_sync) begin
        commit_waiting <= 1'b0;
        if (commit_clear) begin
          clear <= 1'b0;
        end
      end
      if (write_valid && write_address == ADDRESS_CTRL) begin
        clear <= write_data[1];
        if (write_data[0] && !pending) begin
          commit_request <= 1'b1;
          commit_clear <= write_data[1];
        end
      end
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      irq_enable <= 5'd0;
    end else if (write_valid && write_address == ADDRESS_IRQ_ENABLE) begin
      irq_enable <= write_data[4:0];
    end
  end

  // configuration words behind clock gates
  generate
    for (g = 0; g < 6; g = g + 1) begin : config_word
      wire gated_clock;

      clock_gate u_gate (
        .clk         (hclk),
        .enable      ((write_valid & (write_address == ADDRESS_FRAME_SIZE + g)) | ~hresetn),
        .test_enable (test_enable),
        .gated_clock (gated_clock)
      );

      if (g == 0) begin : size
        always @(posedge gated_clock) begin
          if (!hresetn) begin
            frame_width <= 12'd0;
            frame_height <= 12'd0;
          end else begin
            frame_width <= write_data[11:0];
            frame_height <= write_data[27:16];
          end
        end
      end else if (g == 1) begin : band
        always @(posedge gated_clock) begin
          if (!hresetn) begin
            band_top <= 12'd0;
          end else begin
            band_top <= write_data[11:0];
          end
        end
      end else if (g == 2) begin : gains_a
        always @(posedge gated_clock) begin
          if (!hresetn) begin
            gain_phase0 <= 10'd0;
            gain_phase1 <= 10'd0;
          end else begin
            gain_phase0 <= write_data[9:0];
            gain_phase1 <= write_data[25:16];
          end
        end
      end else if (g == 3) begin : gains_b
        always @(posedge gated_clock) begin
          if (!hresetn) begin
            gain_phase2 <= 10'd0;
            gain_phase3 <= 10'd0;
          end else begin
            gain_phase2 <= write_data[9:0];
            gain_phase3 <= write_data[25:16];
          end
        end
      end else if (g == 4) begin : confirm
        always @(posedge gated_clock) begin
          if (!hresetn) begin
            confirm_score <= 16'd0;
            confirm_frames <= 3'd0;
          end else begin
            confirm_score <= write_data[15:0];
            confirm_frames <= write_data[18:16];
          end
        end
      end else begin : prune
        always @(posedge gated_clock) begin
          if (!hresetn) begin
            prune_score <= 16'd0;
            max_age <= 4'd0;
            decay <= 3'd0;
          end else begin
            prune_score <= write_data[15:0];
            max_age <= write_data[19:16];
            decay <= write_data[26:24];
          end
        end
      end
    end
  endgenerate

  assign wb_gains = {gain_phase3, gain_phase2, gain_phase1, gain_phase0};

  // engine windows
  generate
    for (g = 0; g < 4; g = g + 1) begin : window
      engine_window u_window (
        .hclk        (hclk),
        .hresetn     (hresetn),
        .test_enable (test_enable),
        .write_valid (write_valid & (write_address[9:8] == 2'b01) & (write_address[7:6] == g)),
        .write_word  (write_address[4:0]),
        .write_data  (write_data),
        .read_select (read_word),
        .read_data   (engine_read_data[g]),
        .load_select (load_select),
        .load_data   (load_data[32 * g +: 32])
      );
    end
  endgenerate

  // snapshot receive
  sync_2ff u_snapshot_request_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_sync)
  );

  assign snapshot_copy = snapshot_request_sync & ~snapshot_holding & ~snapshot_acknowledge;
  assign snapshot_publish = snapshot_holding & snapshot_request_sync & (snapshot_wait == 2'd2);
  assign snapshot_lost = snapshot_holding & ~snapshot_request_sync;
  assign snapshot_error = (snapshot_held[19:16] != 4'd0);

  always @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_holding <= 1'b0;
      snapshot_wait <= 2'd0;
      snapshot_acknowledge <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      if (snapshot_copy) begin
        snapshot_holding <= 1'b1;
        snapshot_wait <= 2'd0;
      end else if (snapshot_lost || snapshot_publish) begin
        snapshot_holding <= 1'b0;
      end else if (snapshot_holding) begin
        snapshot_wait <= snapshot_wait + 2'd1;
      end
      if (snapshot_publish) begin
        snapshot_acknowledge <= 1'b1;
        snapshot_valid <= 1'b1;
      end else if (!snapshot_request_sync) begin
        snapshot_acknowledge <= 1'b0;
      end
    end
  end

  // The holding and visible snapshots change once a frame, so both sit behind clock gates.
  wire held_clock;
  wire visible_clock;

  clock_gate u_held_gate (
    .clk         (hclk),
    .enable      (snapshot_copy),
    .test_enable (test_enable),
    .gated_clock (held_clock)
  );

  clock_gate u_visible_gate (
    .clk         (hclk),
    .enable      (snapshot_publish | ~hresetn),
    .test_enable (test_enable),
    .gated_clock (visible_clock)
  );

  always @(posedge held_clock) begin
    snapshot_held <= snapshot_data;
  end

  always @(posedge visible_clock) begin
    if (!hresetn) begin
      snapshot <= 148'd0;
    end else begin
      snapshot <= snapshot_held;
    end
  end

  // interrupt status, setting wins over clearing
  sync_2ff u_config_valid_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (config_valid),
    .data_out (config_valid_sync)
  );

  always @(posedge hclk) begin
    if (!hresetn) begin
      config_valid_previous <= 1'b0;
    end else begin
      config_valid_previous <= config_valid_sync;
    end
  end

  assign irq_set = {config_valid_previous & ~config_valid_sync,
                    snapshot_publish & snapshot_error,
                    snapshot_lost,
                    ~ahb_hreadyout,
                    snapshot_publish};
  assign irq_clear = (write_valid && write_address == ADDRESS_IRQ_STATUS) ? write_data[4:0] : 5'd0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      irq_status <= 5'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  // read mux on the registered selects
  assign top_value[0] = IDENTIFIER;
  assign top_value[1] = {30'd0, clear, pending};
  assign top_value[2] = {29'd0, config_valid_sync, snapshot_valid, pending};
  assign top_value[3] = {27'd0, irq_status};
  assign top_value[4] = {27'd0, irq_enable};
  assign top_value[5] = 32'd0;
  assign top_value[6] = 32'd0;
  assign top_value[7] = 32'd0;
  assign top_value[8] = {4'd0, frame_height, 4'd0, frame_width};
  assign top_value[9] = {20'd0, band_top};
  assign top_value[10] = {6'd0, gain_phase1, 6'd0, gain_phase0};
  assign top_value[11] = {6'd0, gain_phase3, 6'd0, gain_phase2};
  assign top_value[12] = {13'd0, confirm_frames, confirm_score};
  assign top_value[13] = {5'd0, decay, 4'd0, max_age, prune_score};
  assign top_value[14] = 32'd0;
  assign top_value[15] = 32'd0;
  assign top_value[16] = {12'd0, snapshot[19:0]};
  assign top_value[17] = {16'd0, snapshot[35:20]};
  assign top_value[18] = {16'd0, snapshot[51:36]};
  assign top_value[19] = {16'd0, snapshot[67:52]};
  assign top_value[20] = {16'd0, snapshot[83:68]};
  assign top_value[21] = {16'd0, snapshot[99:84]};
  assign top_value[22] = {16'd0, snapshot[115:100]};
  assign top_value[23] = {16'd0, snapshot[131:116]};
  assign top_value[24] = {16'd0, snapshot[147:132]};

  always @(*) begin
    read_value = 32'd0;
    for (i = 0; i < 25; i = i + 1) begin
      read_value = read_value | ({32{read_top[i]}} & top_value[i]);
    end
    for (i = 0; i < 4; i = i + 1) begin
      read_value = read_value | ({32{read_engine[i]}} & engine_read_data[i]);
    end
  end

  assign ahb_hrdata = read_value;

endmodule
