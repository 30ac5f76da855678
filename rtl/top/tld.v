// Rhinebeck-TLD top
//
// The line store turns the raw tap into a seven-row column, which the spine registers once
// and broadcasts to the four scale engines. Their candidates meet in the merge and are
// accumulated in the map, which sends confirmed lamps on the lamp stream. The register file
// runs on hclk and reaches the core only through the commit and snapshot handshakes.

module tld (
  input  wire         scan_en,
  input  wire [17:0]  scan_in,
  output wire [17:0]  scan_out,
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [2:0]   ahb_hburst,
  input  wire [3:0]   ahb_hprot,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hresp,
  output wire         irq,
  input  wire [63:0]  raw_tdata,
  input  wire         raw_tvalid,
  output wire         raw_tready,
  input  wire         raw_tlast,
  input  wire         raw_tuser,
  input  wire         clk_core,
  input  wire         rst_core_n,
  output wire [127:0] lamp_tdata,
  output wire         lamp_tvalid,
  input  wire         lamp_tready,
  output wire         lamp_tlast
);

  // core reset
  wire         rst_n;

  // line store
  wire         line_tready;
  wire         col_valid;
  wire         col_sof;
  wire         col_sol;
  wire         col_eof;
  wire [90:0]  col_data;
  wire         between_frames;
  wire         markers_done;
  wire [2:0]   frame_flags;

  // spine
  reg          spine_col_valid;
  reg          spine_col_sof;
  reg          spine_col_sol;
  reg          spine_col_eof;
  reg  [90:0]  spine_col_data;
  reg          spine_cfg_valid;
  reg  [5:0]   spine_cfg_addr;
  reg  [127:0] spine_cfg_data;

  // engines and merge
  wire [3:0]   link_valid;
  wire [3:0]   link_ready;
  wire [203:0] link_data;
  wire [15:0]  engine_scan_out;
  wire         merge_valid;
  wire         merge_ready;
  wire [50:0]  merge_data;
  wire         markers_in;
  wire [15:0]  frame_candidates;
  wire [15:0]  frame_duplicates;
  wire [63:0]  frame_drops;
  wire         merge_idle;

  // map
  wire         map_lamp_tvalid;
  wire         clear_start;
  wire         clear_busy;
  wire         summary_written;
  wire [15:0]  frame_number;
  wire [15:0]  frame_lamps;
  wire [15:0]  frame_out_of_band;
  wire         map_idle;

  // configuration, hclk side
  wire [11:0]  request_frame_width;
  wire [11:0]  request_frame_height;
  wire [11:0]  request_band_top;
  wire [39:0]  request_wb_gains;
  wire [15:0]  request_confirm_score;
  wire [2:0]   request_confirm_frames;
  wire [15:0]  request_prune_score;
  wire [3:0]   request_max_age;
  wire [2:0]   request_decay;
  wire         request_clear;
  wire [31:0]  load_select;
  wire [127:0] load_data;
  wire         commit_request;
  wire         commit_acknowledge;

  // configuration, core side
  wire         hold_frame_start;
  wire         config_valid;
  wire         boundary_idle;
  wire [11:0]  frame_width;
  wire [11:0]  frame_height;
  wire [11:0]  band_top;
  wire [39:0]  wb_gains;
  wire [15:0]  confirm_score;
  wire [2:0]   confirm_frames;
  wire [15:0]  prune_score;
  wire [3:0]   max_age;
  wire [2:0]   decay;
  wire         cfg_valid;
  wire [5:0]   cfg_addr;
  wire [127:0] cfg_data;

  // snapshot
  wire         snapshot_request;
  wire         snapshot_acknowledge;
  wire [147:0] snapshot_data;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (rst_n)
  );

  // stream ports, closed while the core is in reset
  assign raw_tready = line_tready & rst_n;
  assign lamp_tvalid = map_lamp_tvalid & rst_n;

  // chains are stitched after synthesis
  assign scan_out = 18'd0;

  line_store u_line_store (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .raw_tdata        (raw_tdata),
    .raw_tvalid       (raw_tvalid),
    .raw_tlast        (raw_tlast),
    .raw_tuser        (raw_tuser),
    .raw_tready       (line_tready),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .wb_gains         (wb_gains),
    .config_valid     (config_valid),
    .hold_frame_start (hold_frame_start),
    .markers_in       (markers_in),
    .col_valid        (col_valid),
    .col_sof          (col_sof),
    .col_sol          (col_sol),
    .col_eof          (col_eof),
    .col_data         (col_data),
    .between_frames   (between_frames),
    .markers_done     (markers_done),
    .frame_flags      (frame_flags)
  );

  // spine registers
  always @(posedge clk_core) begin
    if (!rst_n) begin
      spine_col_valid <= 1'b0;
      spine_col_sof <= 1'b0;
      spine_col_sol <= 1'b0;
      spine_col_eof <= 1'b0;
      spine_cfg_valid <= 1'b0;
    end else begin
      spine_col_valid <= col_valid;
      spine_col_sof <= col_sof;
      spine_col_sol <= col_sol;
      spine_col_eof <= col_eof;
      spine_cfg_valid <= cfg_valid;
    end
  end

  always @(posedge clk_core) begin
    spine_col_data <= col_data;
    spine_cfg_addr <= cfg_addr;
    spine_cfg_data <= cfg_data;
  end

  // engines
  scale_engine u_engine0 (
    .clk_core   (clk_core),
    .rst_core_n (rst_n),
    .col_valid  (spine_col_valid),
    .col_sof    (spine_col_sof),
    .col_sol    (spine_col_sol),
    .col_eof    (spine_col_eof),
    .col_data   (spine_col_data),
    .cfg_valid  (spine_cfg_valid),
    .cfg_addr   (spine_cfg_addr),
    .cfg_data   (spine_cfg_data[31:0]),
    .cand_valid (link_valid[0]),
    .cand_ready (link_ready[0]),
    .cand_data  (link_data[50:0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (engine_scan_out[3:0])
  );

  scale_engine u_engine1 (
    .clk_core   (clk_core),
    .rst_core_n (rst_n),
    .col_valid  (spine_col_valid),
    .col_sof    (spine_col_sof),
    .col_sol    (spine_col_sol),
    .col_eof    (spine_col_eof),
    .col_data   (spine_col_data),
    .cfg_valid  (spine_cfg_valid),
    .cfg_addr   (spine_cfg_addr),
    .cfg_data   (spine_cfg_data[63:32]),
    .cand_valid (link_valid[1]),
    .cand_ready (link_ready[1]),
    .cand_data  (link_data[101:51]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (engine_scan_out[7:4])
  );

  scale_engine u_engine2 (
    .clk_core   (clk_core),
    .rst_core_n (rst_n),
    .col_valid  (spine_col_valid),
    .col_sof    (spine_col_sof),
    .col_sol    (spine_col_sol),
    .col_eof    (spine_col_eof),
    .col_data   (spine_col_data),
    .cfg_valid  (spine_cfg_valid),
    .cfg_addr   (spine_cfg_addr),
    .cfg_data   (spine_cfg_data[95:64]),
    .cand_valid (link_valid[2]),
    .cand_ready (link_ready[2]),
    .cand_data  (link_data[152:102]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (engine_scan_out[11:8])
  );

  scale_engine u_engine3 (
    .clk_core   (clk_core),
    .rst_core_n (rst_n),
    .col_valid  (spine_col_valid),
    .col_sof    (spine_col_sof),
    .col_sol    (spine_col_sol),
    .col_eof    (spine_col_eof),
    .col_data   (spine_col_data),
    .cfg_valid  (spine_cfg_valid),
    .cfg_addr   (spine_cfg_addr),
    .cfg_data   (spine_cfg_data[127:96]),
    .cand_valid (link_valid[3]),
    .cand_ready (link_ready[3]),
    .cand_data  (link_data[203:153]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (engine_scan_out[15:12])
  );

  merge u_merge (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .link_valid       (link_valid),
    .link_data        (link_data),
    .link_ready       (link_ready),
    .out_valid        (merge_valid),
    .out_ready        (merge_ready),
    .out_data         (merge_data),
    .summary_written  (summary_written),
    .markers_in       (markers_in),
    .frame_candidates (frame_candidates),
    .frame_duplicates (frame_duplicates),
    .frame_drops      (frame_drops),
    .idle             (merge_idle)
  );

  accumulation_map u_map (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .in_valid          (merge_valid),
    .in_ready          (merge_ready),
    .in_data           (merge_data),
    .band_top          (band_top),
    .frame_width       (frame_width),
    .confirm_score     (confirm_score),
    .confirm_frames    (confirm_frames),
    .prune_score       (prune_score),
    .max_age           (max_age),
    .decay             (decay),
    .clear_start       (clear_start),
    .clear_busy        (clear_busy),
    .lamp_tdata        (lamp_tdata),
    .lamp_tvalid       (map_lamp_tvalid),
    .lamp_tready       (lamp_tready),
    .lamp_tlast        (lamp_tlast),
    .summary_written   (summary_written),
    .frame_number      (frame_number),
    .frame_lamps       (frame_lamps),
    .frame_out_of_band (frame_out_of_band),
    .idle              (map_idle)
  );

  // commit at an idle frame boundary
  assign boundary_idle = between_frames & markers_done & merge_idle & map_idle;

  commit_apply u_commit (
    .clk_core               (clk_core),
    .rst_n                  (rst_n),
    .commit_request         (commit_request),
    .commit_acknowledge     (commit_acknowledge),
    .boundary_idle          (boundary_idle),
    .hold_frame_start       (hold_frame_start),
    .config_valid           (config_valid),
    .request_frame_width    (request_frame_width),
    .request_frame_height   (request_frame_height),
    .request_band_top       (request_band_top),
    .request_wb_gains       (request_wb_gains),
    .request_confirm_score  (request_confirm_score),
    .request_confirm_frames (request_confirm_frames),
    .request_prune_score    (request_prune_score),
    .request_max_age        (request_max_age),
    .request_decay          (request_decay),
    .request_clear          (request_clear),
    .load_select            (load_select),
    .load_data              (load_data),
    .frame_width            (frame_width),
    .frame_height           (frame_height),
    .band_top               (band_top),
    .wb_gains               (wb_gains),
    .confirm_score          (confirm_score),
    .confirm_frames         (confirm_frames),
    .prune_score            (prune_score),
    .max_age                (max_age),
    .decay                  (decay),
    .cfg_valid              (cfg_valid),
    .cfg_addr               (cfg_addr),
    .cfg_data               (cfg_data),
    .clear_start            (clear_start),
    .clear_busy             (clear_busy)
  );

  snapshot_send u_snapshot (
    .clk_core             (clk_core),
    .rst_n                (rst_n),
    .summary_written      (summary_written),
    .frame_number         (frame_number),
    .frame_flags          (frame_flags),
    .frame_candidates     (frame_candidates),
    .frame_duplicates     (frame_duplicates),
    .frame_out_of_band    (frame_out_of_band),
    .frame_lamps          (frame_lamps),
    .frame_drops          (frame_drops),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_data        (snapshot_data)
  );

  ahb_registers u_registers (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .test_enable          (scan_en),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp),
    .irq                  (irq),
    .frame_width          (request_frame_width),
    .frame_height         (request_frame_height),
    .band_top             (request_band_top),
    .wb_gains             (request_wb_gains),
    .confirm_score        (request_confirm_score),
    .confirm_frames       (request_confirm_frames),
    .prune_score          (request_prune_score),
    .max_age              (request_max_age),
    .decay                (request_decay),
    .commit_clear         (request_clear),
    .load_select          (load_select),
    .load_data            (load_data),
    .commit_request       (commit_request),
    .commit_acknowledge   (commit_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_data        (snapshot_data),
    .config_valid         (config_valid)
  );

endmodule
