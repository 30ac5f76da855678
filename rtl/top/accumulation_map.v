// Accumulation map of the horizon band
//
// Candidates are mapped to their tile's bank, word and lane and wait in the bank's queue for
// its read-modify-write pipeline. The frame marker stops the intake; once every update ahead
// of it is written, the sweep steps all four banks together through every record of the
// programmed width, one record a bank per two-cycle slot, and confirmed records go to the lamp
// FIFO, followed by the frame's summary beat. A clear pass writes zero words after reset and
// on request.

module accumulation_map (
  input          clk_core,
  input          rst_n,

  input          in_valid,
  output         in_ready,
  input  [50:0]  in_data,

  input  [11:0]  band_top,
  input  [11:0]  frame_width,
  input  [15:0]  confirm_score,
  input  [2:0]   confirm_frames,
  input  [15:0]  prune_score,
  input  [3:0]   max_age,
  input  [2:0]   decay,

  input          clear_start,
  output         clear_busy,

  output [127:0] lamp_tdata,
  output         lamp_tvalid,
  input          lamp_tready,
  output         lamp_tlast,

  output         summary_written,
  output [15:0]  frame_number,
  output [15:0]  frame_lamps,
  output [15:0]  frame_out_of_band,
  output         idle
);

  localparam [2:0] STATE_CLEAR = 3'd0;
  localparam [2:0] STATE_RUN = 3'd1;
  localparam [2:0] STATE_DRAIN = 3'd2;
  localparam [2:0] STATE_SWEEP = 3'd3;
  localparam [2:0] STATE_SUMMARY = 3'd4;
  localparam [2:0] STATE_SETTLE = 3'd5;

  reg  [2:0]  state;
  reg         odd_cycle;
  reg         clear_pending;

  wire        head_valid;
  wire [50:0] head_data;
  wire        head_pop;

  wire        head_marker;
  wire [11:0] cx;
  wire [11:0] cy;
  wire [12:0] band_row;
  wire        out_of_band;
  wire [4:0]  ty;
  wire [5:0]  tx_quarter;
  wire [1:0]  bank;
  wire [10:0] index;
  wire [7:0]  x_sum;
  wire [7:0]  y_sum;
  wire [6:0]  px;
  wire [6:0]  py;
  wire [42:0] entry;
  wire        intake;
  wire        bank_full;
  wire [3:0]  push;

  wire        threshold_start;
  wire [16:0] prune_threshold;
  wire [16:0] confirm_threshold;
  wire        prune_ready;
  wire        confirm_ready;

  wire [3:0]  full;
  wire [3:0]  bank_idle;
  wire        banks_idle;
  wire        take_updates;

  reg  [10:0] step_index;
  reg  [5:0]  step_tx_quarter;
  reg  [4:0]  step_ty;
  wire [7:0]  tile_columns;
  wire        last_clear_step;
  wire        last_sweep_step;
  wire        clear_enter;
  wire        clear_issue;
  wire        slot_issue;
  wire [3:0]  sweep_issue;
  wire        room;
  wire [2:0]  slots_in_flight;

  reg  [3:0]  slot_valid;
  reg  [5:0]  slot_tx_quarter [1:4];
  reg  [4:0]  slot_ty [1:4];

  wire [3:0]   lamp_valid;
  wire [255:0] lamp_record;
  wire [307:0] lamp_write;
  wire [2:0]   lamp_new;
  wire [4:0]   fifo_used;
  wire         fifo_empty;
  wire         summary_write;

  reg  [15:0] out_of_band_count;
  reg  [15:0] latched_out_of_band;
  reg  [15:0] lamp_count;
  reg  [15:0] frame_count;
  reg  [15:0] latched_frame;
  reg  [15:0] latched_lamps;
  reg         summary_pulse;

  // slot phase: operations start on even cycles
  always @(posedge clk_core) begin
    if (!rst_n) begin
      odd_cycle <= 1'b0;
    end else begin
      odd_cycle <= ~odd_cycle;
    end
  end

  // input buffer at the map
  merge_skid #(.WIDTH(51)) u_input (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  (head_data)
  );

  // tile, bank, word and lane
  assign head_marker = head_data[50];
  assign cx = head_data[49:38];
  assign cy = head_data[37:26];
  assign band_row = {1'b0, cy} - {1'b0, band_top};
  assign out_of_band = band_row[12] | (band_row[11:9] != 3'd0);
  assign ty = band_row[8:4];
  assign tx_quarter = cx[11:6];
  assign bank = cx[5:4];
  assign index = {ty, 6'd0} - {4'd0, ty, 2'd0} + {5'd0, tx_quarter};

  // subpixel position in the tile, clamped to 0..127
  assign x_sum = {1'b0, cx[3:0], 3'd0} + {{4{head_data[25]}}, head_data[25:22]};
  assign y_sum = {1'b0, band_row[3:0], 3'd0} + {{4{head_data[21]}}, head_data[21:18]};
  assign px = x_sum[7] ? 7'd0 : x_sum[6:0];
  assign py = y_sum[7] ? 7'd0 : y_sum[6:0];

  assign entry = {index[10:2], index[1:0], head_data[17:2], px, py, head_data[1:0]};

  // intake, only between sweeps and clears
  assign intake = head_valid & (state == STATE_RUN) & ~clear_pending;
  assign bank_full = full[bank];
  assign head_pop = intake & (head_marker | out_of_band | ~bank_full);
  assign push = (intake & ~head_marker & ~out_of_band & ~bank_full) ? (4'd1 << bank) : 4'd0;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      out_of_band_count <= 16'd0;
      latched_out_of_band <= 16'd0;
    end else if (head_pop && head_marker) begin
      out_of_band_count <= 16'd0;
      latched_out_of_band <= out_of_band_count;
    end else if (head_pop && out_of_band && out_of_band_count != 16'hffff) begin
      out_of_band_count <= out_of_band_count + 16'd1;
    end
  end

  // banks
  assign take_updates = (state == STATE_RUN) | (state == STATE_DRAIN);
  assign banks_idle = &bank_idle;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : bank_slice
      localparam [1:0] BANK = b;

      map_bank u_bank (
        .clk_core          (clk_core),
        .rst_n             (rst_n),
        .odd_cycle         (odd_cycle),
        .push              (push[b]),
        .push_data         (entry),
        .full              (full[b]),
        .take_updates      (take_updates),
        .sweep_issue       (sweep_issue[b]),
        .clear_issue       (clear_issue),
        .step_word         (step_index[10:2]),
        .step_lane         (step_index[1:0]),
        .decay             (decay),
        .prune_threshold   (prune_threshold),
        .max_age           (max_age),
        .confirm_threshold (confirm_threshold),
        .confirm_frames    (confirm_frames),
        .lamp_valid        (lamp_valid[b]),
        .lamp_record       (lamp_record[64*b+63:64*b]),
        .idle              (bank_idle[b])
      );

      assign sweep_issue[b] = slot_issue & ({step_tx_quarter, BANK} < tile_columns);
      assign lamp_write[77*b+76:77*b] = {slot_ty[4], slot_tx_quarter[4], BANK, lamp_record[64*b+63:64*b]};
    end
  endgenerate

  // score thresholds of the sweep, found again at every frame marker
  assign threshold_start = head_pop & head_marker;

  map_threshold u_prune_threshold (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .start     (threshold_start),
    .decay     (decay),
    .target    (prune_score),
    .threshold (prune_threshold),
    .ready     (prune_ready)
  );

  map_threshold u_confirm_threshold (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .start     (threshold_start),
    .decay     (decay),
    .target    (confirm_score),
    .threshold (confirm_threshold),
    .ready     (confirm_ready)
  );

  // sequencing of clear, intake, drain, sweep and summary
  assign tile_columns = frame_width[11:4] + {7'd0, frame_width[3:0] != 4'd0};
  assign last_clear_step = (step_index[10:2] == 9'd479);
  assign last_sweep_step = (step_index == 11'd1919);
  assign slots_in_flight = {2'd0, slot_valid[0]} + {2'd0, slot_valid[1]} + {2'd0, slot_valid[2]} + {2'd0, slot_valid[3]};
  assign room = ({1'b0, fifo_used} + {1'b0, slots_in_flight, 2'd0} + 6'd4) <= 6'd16;
  assign clear_enter = (state == STATE_RUN) & clear_pending & banks_idle;
  assign clear_issue = (state == STATE_CLEAR) & ~odd_cycle;
  assign slot_issue = (state == STATE_SWEEP) & ~odd_cycle & room;
  assign summary_write = (state == STATE_SUMMARY) & banks_idle & (slot_valid == 4'd0) & (fifo_used != 5'd16);

  always @(posedge clk_core) begin
    if (!rst_n) begin
      state <= STATE_CLEAR;
    end else begin
      case (state)
        STATE_CLEAR: begin
          if (clear_issue && last_clear_step) begin
            state <= STATE_SETTLE;
          end
        end
        STATE_SETTLE: begin
          if (banks_idle) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (head_pop && head_marker) begin
            state <= STATE_DRAIN;
          end else if (clear_enter) begin
            state <= STATE_CLEAR;
          end
        end
        STATE_DRAIN: begin
          if (banks_idle && prune_ready && confirm_ready) begin
            state <= STATE_SWEEP;
          end
        end
        STATE_SWEEP: begin
          if (slot_issue && last_sweep_step) begin
            state <= STATE_SUMMARY;
          end
        end
        default: begin
          if (summary_write) begin
            state <= STATE_RUN;
          end
        end
      endcase
    end
  end

  always @(posedge clk_core) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (clear_start) begin
      clear_pending <= 1'b1;
    end else if (clear_enter) begin
      clear_pending <= 1'b0;
    end
  end

  // record and tile counters of the clear pass and the sweep
  always @(posedge clk_core) begin
    if (!rst_n || (state != STATE_CLEAR && state != STATE_SWEEP)) begin
      step_index <= 11'd0;
    end else if (clear_issue) begin
      step_index <= step_index + 11'd4;
    end else if (slot_issue) begin
      step_index <= step_index + 11'd1;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_n || state != STATE_SWEEP) begin
      step_tx_quarter <= 6'd0;
      step_ty <= 5'd0;
    end else if (slot_issue) begin
      if (step_tx_quarter == 6'd59) begin
        step_tx_quarter <= 6'd0;
        step_ty <= step_ty + 5'd1;
      end else begin
        step_tx_quarter <= step_tx_quarter + 6'd1;
      end
    end
  end

  // tile of each slot in flight, for its lamps in cycle 4
  always @(posedge clk_core) begin
    if (!rst_n) begin
      slot_valid <= 4'd0;
    end else begin
      slot_valid <= {slot_valid[2:0], slot_issue};
    end
  end

  always @(posedge clk_core) begin
    slot_tx_quarter[1] <= step_tx_quarter;
    slot_ty[1] <= step_ty;
    slot_tx_quarter[2] <= slot_tx_quarter[1];
    slot_ty[2] <= slot_ty[1];
    slot_tx_quarter[3] <= slot_tx_quarter[2];
    slot_ty[3] <= slot_ty[2];
    slot_tx_quarter[4] <= slot_tx_quarter[3];
    slot_ty[4] <= slot_ty[3];
  end

  // lamp FIFO and stream
  lamp_fifo u_lamps (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .write_valid   (lamp_valid),
    .write_data    (lamp_write),
    .summary_write (summary_write),
    .summary_count (lamp_count),
    .count         (fifo_used),
    .lamp_tdata    (lamp_tdata),
    .lamp_tvalid   (lamp_tvalid),
    .lamp_tready   (lamp_tready),
    .lamp_tlast    (lamp_tlast),
    .empty         (fifo_empty)
  );

  // frame counts
  assign lamp_new = {2'd0, lamp_valid[0]} + {2'd0, lamp_valid[1]} + {2'd0, lamp_valid[2]} + {2'd0, lamp_valid[3]};

  always @(posedge clk_core) begin
    if (!rst_n || summary_write) begin
      lamp_count <= 16'd0;
    end else if ({1'b0, lamp_count} + {14'd0, lamp_new} > 17'h0ffff) begin
      lamp_count <= 16'hffff;
    end else begin
      lamp_count <= lamp_count + {13'd0, lamp_new};
    end
  end

  always @(posedge clk_core) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
      latched_frame <= 16'd0;
      latched_lamps <= 16'd0;
      summary_pulse <= 1'b0;
    end else begin
      summary_pulse <= summary_write;
      if (summary_write) begin
        frame_count <= frame_count + 16'd1;
        latched_frame <= frame_count;
        latched_lamps <= lamp_count;
      end
    end
  end

  assign summary_written = summary_pulse;
  assign frame_number = latched_frame;
  assign frame_lamps = latched_lamps;
  assign frame_out_of_band = latched_out_of_band;
  assign clear_busy = (state == STATE_CLEAR) | (state == STATE_SETTLE) | clear_pending;
  assign idle = (state == STATE_RUN) & ~clear_pending & ~head_valid & banks_idle & fifo_empty;

endmodule
