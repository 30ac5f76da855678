// Merge of the four engine links
//
// The links are served round robin, one item a cycle, into a compare stage that tests the
// candidate against the history of accepted candidates and a decide stage that drops
// duplicates and writes the history. The compare stage also tests against the item in the
// decide stage, so a candidate decided in one cycle is seen by the candidate decided in the
// next. Engine markers are collected, and the frame marker follows the frame's last
// accepted candidate to the map.

module merge (
  input          clk_core,
  input          rst_n,

  input  [3:0]   link_valid,
  input  [203:0] link_data,
  output [3:0]   link_ready,

  output         out_valid,
  input          out_ready,
  output [50:0]  out_data,

  input          summary_written,

  output         markers_in,
  output [15:0]  frame_candidates,
  output [15:0]  frame_duplicates,
  output [63:0]  frame_drops,
  output         idle
);

  wire [3:0]  head_valid;
  wire [50:0] head_data [0:3];
  reg  [3:0]  head_pop;

  reg  [1:0]  pointer;
  reg         pick_found;
  reg  [1:0]  pick;
  reg  [1:0]  probe;
  integer     offset;

  reg         compare_valid;
  reg  [50:0] compare_item;
  reg  [1:0]  compare_engine;
  wire        compare_open;
  wire        take;
  wire [15:0] history_match;
  wire [3:0]  history_pointer;
  wire        near_decide;

  reg         decide_valid;
  reg  [50:0] decide_item;
  reg  [1:0]  decide_engine;
  reg  [15:0] decide_match;
  reg         decide_match_previous;
  reg         previous_accepted;
  reg  [3:0]  previous_slot;
  reg         previous_cleared;
  wire        decide_advance;
  wire        decide_process;
  wire        decide_marker;
  wire        decide_completes;
  wire        decide_hold;
  reg         summary_owed;
  wire [15:0] evicted;
  wire        duplicate;
  wire        accept;
  wire [3:0]  engine_bit;
  reg  [3:0]  markers_seen;
  wire        forward;

  reg         output_valid;
  reg  [50:0] output_data;
  wire        output_free;

  reg  [15:0] candidate_count;
  reg  [15:0] duplicate_count;
  reg  [15:0] drop_count [0:3];
  reg  [15:0] latched_candidates;
  reg  [15:0] latched_duplicates;
  reg  [63:0] latched_drops;
  reg         markers_pulse;

  // link buffers
  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : link
      merge_skid #(.WIDTH(51)) u_skid (
        .clk_core  (clk_core),
        .rst_n     (rst_n),
        .in_valid  (link_valid[e]),
        .in_ready  (link_ready[e]),
        .in_data   (link_data[51*e+50:51*e]),
        .out_valid (head_valid[e]),
        .out_ready (head_pop[e]),
        .out_data  (head_data[e])
      );
    end
  endgenerate

  // round robin, first head at or after the pointer
  always @(*) begin
    pick_found = 1'b0;
    pick = pointer;
    for (offset = 0; offset < 4; offset = offset + 1) begin
      probe = pointer + offset[1:0];
      if (!pick_found && head_valid[probe]) begin
        pick_found = 1'b1;
        pick = probe;
      end
    end
  end

  assign compare_open = ~compare_valid | decide_advance;
  assign take = pick_found & compare_open;

  always @(*) begin
    head_pop = 4'd0;
    head_pop[pick] = take;
  end

  always @(posedge clk_core) begin
    if (!rst_n) begin
      pointer <= 2'd0;
    end else if (take) begin
      pointer <= pick + 2'd1;
    end
  end

  // compare stage
  always @(posedge clk_core) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else if (compare_open) begin
      compare_valid <= take;
    end
  end

  always @(posedge clk_core) begin
    if (take) begin
      compare_item <= head_data[pick];
      compare_engine <= pick;
    end
  end

  merge_history u_history (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .clear         (forward),
    .write         (accept),
    .write_x       (decide_item[49:38]),
    .write_y       (decide_item[37:26]),
    .write_engine  (decide_engine),
    .write_pointer (history_pointer),
    .test_x        (compare_item[49:38]),
    .test_y        (compare_item[37:26]),
    .test_engine   (compare_engine),
    .test_match    (history_match)
  );

  // bypass of the candidate in the decide stage
  merge_near u_near (
    .a_x    (compare_item[49:38]),
    .a_y    (compare_item[37:26]),
    .b_x    (decide_item[49:38]),
    .b_y    (decide_item[37:26]),
    .near   (near_decide)
  );

  // decide stage
  assign output_free = ~output_valid | out_ready;
  assign decide_advance = ~decide_valid | (output_free & ~decide_hold);
  assign decide_process = decide_valid & output_free & ~decide_hold;
  assign decide_marker = decide_item[50];

  always @(posedge clk_core) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else if (decide_advance) begin
      decide_valid <= compare_valid;
    end
  end

  always @(posedge clk_core) begin
    if (decide_advance) begin
      decide_item <= compare_item;
      decide_engine <= compare_engine;
      decide_match <= history_match;
      decide_match_previous <= decide_valid & ~decide_marker & ~compare_item[50] & (decide_engine != compare_engine) & near_decide;
    end
  end

  // what the previous decision did to the history the compare stage saw
  always @(posedge clk_core) begin
    if (!rst_n) begin
      previous_accepted <= 1'b0;
      previous_cleared <= 1'b0;
    end else if (decide_advance) begin
      previous_accepted <= accept;
      previous_cleared <= forward;
    end
  end

  always @(posedge clk_core) begin
    if (decide_advance) begin
      previous_slot <= history_pointer;
    end
  end

  assign evicted = previous_accepted ? (16'd1 << previous_slot) : 16'd0;
  assign duplicate = ~previous_cleared & ((|(decide_match & ~evicted)) | (decide_match_previous & previous_accepted));
  assign accept = decide_process & ~decide_marker & ~duplicate;

  // end-of-frame markers
  assign engine_bit = 4'd1 << decide_engine;
  assign decide_completes = decide_marker & ((markers_seen | engine_bit) == 4'hf);
  assign forward = decide_process & decide_completes;

  // The marker that completes a frame waits until the map has written the previous frame's
  // summary beat. Otherwise a next frame with few candidates is closed here while the map
  // still sweeps, and the snapshot copies that frame's counts and line flags.
  assign decide_hold = decide_completes & summary_owed;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      summary_owed <= 1'b0;
    end else if (forward) begin
      summary_owed <= 1'b1;
    end else if (summary_written) begin
      summary_owed <= 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_n || forward) begin
      markers_seen <= 4'd0;
    end else if (decide_process && decide_marker) begin
      markers_seen <= markers_seen | engine_bit;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_n) begin
      drop_count[0] <= 16'd0;
      drop_count[1] <= 16'd0;
      drop_count[2] <= 16'd0;
      drop_count[3] <= 16'd0;
    end else if (decide_process && decide_marker) begin
      drop_count[decide_engine] <= decide_item[15:0];
    end
  end

  // output register
  always @(posedge clk_core) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (output_free) begin
      output_valid <= accept | forward;
    end
  end

  always @(posedge clk_core) begin
    if (accept) begin
      output_data <= decide_item;
    end else if (forward) begin
      output_data <= {1'b1, 50'd0};
    end
  end

  assign out_valid = output_valid;
  assign out_data = output_data;

  // frame counters
  always @(posedge clk_core) begin
    if (!rst_n || forward) begin
      candidate_count <= 16'd0;
    end else if (decide_process && !decide_marker && candidate_count != 16'hffff) begin
      candidate_count <= candidate_count + 16'd1;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_n || forward) begin
      duplicate_count <= 16'd0;
    end else if (decide_process && !decide_marker && duplicate && duplicate_count != 16'hffff) begin
      duplicate_count <= duplicate_count + 16'd1;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_n) begin
      latched_candidates <= 16'd0;
      latched_duplicates <= 16'd0;
      latched_drops <= 64'd0;
    end else if (forward) begin
      latched_candidates <= candidate_count;
      latched_duplicates <= duplicate_count;
      latched_drops[15:0] <= (decide_engine == 2'd0) ? decide_item[15:0] : drop_count[0];
      latched_drops[31:16] <= (decide_engine == 2'd1) ? decide_item[15:0] : drop_count[1];
      latched_drops[47:32] <= (decide_engine == 2'd2) ? decide_item[15:0] : drop_count[2];
      latched_drops[63:48] <= (decide_engine == 2'd3) ? decide_item[15:0] : drop_count[3];
    end
  end

  always @(posedge clk_core) begin
    if (!rst_n) begin
      markers_pulse <= 1'b0;
    end else begin
      markers_pulse <= forward;
    end
  end

  assign markers_in = markers_pulse;
  assign frame_candidates = latched_candidates;
  assign frame_duplicates = latched_duplicates;
  assign frame_drops = latched_drops;
  assign idle = ~(|head_valid) & ~compare_valid & ~decide_valid & ~output_valid & (markers_seen == 4'd0);

endmodule
