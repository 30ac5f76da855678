// Line store: raw tap to seven-row column
//
// The unpacker issues one pixel a cycle, white balance scales it by its Bayer phase, and the
// row store adds the six rows above from its macros. A beat taken in cycle t gives the column
// of its first pixel at the output register in cycle t+6.

module line_store (
  input  wire        clk_core,
  input  wire        rst_n,

  input  wire [63:0] raw_tdata,
  input  wire        raw_tvalid,
  input  wire        raw_tlast,
  input  wire        raw_tuser,
  output wire        raw_tready,

  input  wire [11:0] frame_width,
  input  wire [11:0] frame_height,
  input  wire [39:0] wb_gains,
  input  wire        config_valid,
  input  wire        hold_frame_start,
  input  wire        markers_in,

  output wire        col_valid,
  output wire        col_sof,
  output wire        col_sol,
  output wire        col_eof,
  output wire [90:0] col_data,

  output wire        between_frames,
  output wire        markers_done,
  output wire [2:0]  frame_flags
);

  wire        pixel_valid;
  wire [11:0] pixel_value;
  wire [9:0]  pixel_gain;
  wire        pixel_sof;
  wire        pixel_sol;
  wire        pixel_eof;
  wire [1:0]  pixel_lane;
  wire [10:0] pixel_word;
  wire        pixel_group_last;
  wire [2:0]  pixel_rows;
  wire        frame_idle;
  wire [12:0] balanced;
  wire        row_busy;

  raw_unpacker u_unpacker (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .raw_tdata        (raw_tdata),
    .raw_tvalid       (raw_tvalid),
    .raw_tlast        (raw_tlast),
    .raw_tuser        (raw_tuser),
    .raw_tready       (raw_tready),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .wb_gains         (wb_gains),
    .config_valid     (config_valid),
    .hold_frame_start (hold_frame_start),
    .markers_in       (markers_in),
    .pixel_valid      (pixel_valid),
    .pixel_value      (pixel_value),
    .pixel_gain       (pixel_gain),
    .pixel_sof        (pixel_sof),
    .pixel_sol        (pixel_sol),
    .pixel_eof        (pixel_eof),
    .pixel_lane       (pixel_lane),
    .pixel_word       (pixel_word),
    .pixel_group_last (pixel_group_last),
    .pixel_rows       (pixel_rows),
    .frame_idle       (frame_idle),
    .markers_done     (markers_done),
    .frame_flags      (frame_flags)
  );

  white_balance u_white_balance (
    .clk_core    (clk_core),
    .pixel_value (pixel_value),
    .pixel_gain  (pixel_gain),
    .balanced    (balanced)
  );

  row_store u_row_store (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .issue_valid      (pixel_valid),
    .issue_sof        (pixel_sof),
    .issue_sol        (pixel_sol),
    .issue_eof        (pixel_eof),
    .issue_lane       (pixel_lane),
    .issue_word       (pixel_word),
    .issue_group_last (pixel_group_last),
    .issue_rows       (pixel_rows),
    .balanced         (balanced),
    .col_valid        (col_valid),
    .col_sof          (col_sof),
    .col_sol          (col_sol),
    .col_eof          (col_eof),
    .col_data         (col_data),
    .busy             (row_busy)
  );

  assign between_frames = frame_idle & ~pixel_valid & ~row_busy;

endmodule
