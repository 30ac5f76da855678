// Scale engine: one difference-of-Gaussian band of the lamp detector

// The seven-row column stream runs through two programmable separable
// Gaussians, and their difference is kept for two rows in four SRAMs. Strict
// local maxima above the threshold are refined to 1/8 pixel and classified by
// color, and the candidates leave through a small FIFO, followed by an
// end-of-frame marker. The pipeline moves on col_valid and never stalls, and
// every port is registered inside the engine.
module scale_engine #(
  parameter TAPS = 7
) (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        col_valid,
  input  wire        col_sof,
  input  wire        col_sol,
  input  wire        col_eof,
  input  wire [90:0] col_data,
  input  wire        cfg_valid,
  input  wire [5:0]  cfg_addr,
  input  wire [31:0] cfg_data,
  output wire        cand_valid,
  input  wire        cand_ready,
  output wire [50:0] cand_data,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  // filter latency from the column register to the DoG value
  localparam FILTER_LATENCY = 10;

  reg         rst_n;
  reg         column_valid;
  reg         column_sof;
  reg         column_sol;
  reg         column_eof;
  reg  [90:0] column_data;
  reg         config_valid;
  reg  [5:0]  config_address;
  reg  [31:0] config_data;
  reg         link_ready;

  wire [39:0]  coefficients_a;
  wire [39:0]  coefficients_b;
  wire [14:0]  threshold;
  wire [7:0]   threshold_red;
  wire [7:0]   threshold_amber;
  wire [7:0]   threshold_white_low;
  wire [7:0]   threshold_white_high;
  wire [7:0]   threshold_blue_max;
  wire [383:0] bias_table;

  wire         vertical_valid;
  wire         vertical_sof;
  wire         vertical_sol;
  wire         vertical_eof;
  wire [17:0]  vertical_a;
  wire [17:0]  vertical_b;

  wire         dog_valid;
  wire         dog_eof;
  wire [15:0]  dog_value;
  wire [11:0]  column_x;
  wire [11:0]  row_y;
  wire [15:0]  row_above;
  wire [15:0]  row_above_two;

  wire [15:0]  center;
  wire [15:0]  left;
  wire [15:0]  right;
  wire [15:0]  up;
  wire [15:0]  down;
  wire [11:0]  center_x;
  wire [11:0]  center_y;
  wire         peak_valid;
  wire         peak_eof;
  wire         positive_x;
  wire         positive_y;
  wire [3:0]   offset_x;
  wire [3:0]   offset_y;

  wire [13:0]  outer_right;
  wire [12:0]  middle_right;
  wire [13:0]  outer_center;
  wire [12:0]  middle_center;
  wire [13:0]  outer_left;
  wire [12:0]  middle_left;

  wire         candidate_valid;
  wire         candidate_eof;
  wire [1:0]   candidate_class;
  wire [39:0]  candidate_peak;
  wire [7:0]   candidate_offsets;

  // reset, registered once before it fans out
  always @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // port registers
  always @(posedge clk_core) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      config_valid <= 1'b0;
      link_ready <= 1'b0;
    end else begin
      column_valid <= col_valid;
      config_valid <= cfg_valid;
      link_ready <= cand_ready;
    end
  end

  always @(posedge clk_core) begin
    column_sof <= col_sof;
    column_sol <= col_sol;
    column_eof <= col_eof;
    column_data <= col_data;
    config_address <= cfg_addr;
    config_data <= cfg_data;
  end

  engine_config u_config (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .write_valid          (config_valid),
    .write_address        (config_address),
    .write_data           (config_data),
    .coefficients_a       (coefficients_a),
    .coefficients_b       (coefficients_b),
    .threshold            (threshold),
    .threshold_red        (threshold_red),
    .threshold_amber      (threshold_amber),
    .threshold_white_low  (threshold_white_low),
    .threshold_white_high (threshold_white_high),
    .threshold_blue_max   (threshold_blue_max),
    .bias_table           (bias_table)
  );

  // filters
  vertical_filter #(
    .TAPS (TAPS)
  ) u_vertical (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .in_valid       (column_valid),
    .in_sof         (column_sof),
    .in_sol         (column_sol),
    .in_eof         (column_eof),
    .column         (column_data),
    .coefficients_a (coefficients_a),
    .coefficients_b (coefficients_b),
    .out_valid      (vertical_valid),
    .out_sof        (vertical_sof),
    .out_sol        (vertical_sol),
    .out_eof        (vertical_eof),
    .vertical_a     (vertical_a),
    .vertical_b     (vertical_b)
  );

  horizontal_filter #(
    .TAPS (TAPS)
  ) u_horizontal (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .in_valid       (vertical_valid),
    .in_sof         (vertical_sof),
    .in_sol         (vertical_sol),
    .in_eof         (vertical_eof),
    .vertical_a     (vertical_a),
    .vertical_b     (vertical_b),
    .coefficients_a (coefficients_a),
    .coefficients_b (coefficients_b),
    .dog_valid      (dog_valid),
    .dog_eof        (dog_eof),
    .dog_value      (dog_value),
    .column_x       (column_x),
    .row_y          (row_y)
  );

  // two previous DoG rows
  dog_buffer u_dog_buffer (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .dog_valid     (dog_valid),
    .dog_value     (dog_value),
    .column_x      (column_x),
    .row_above     (row_above),
    .row_above_two (row_above_two)
  );

  // peak search and refinement
  local_maximum u_local_maximum (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .dog_valid     (dog_valid),
    .dog_eof       (dog_eof),
    .dog_value     (dog_value),
    .row_above     (row_above),
    .row_above_two (row_above_two),
    .column_x      (column_x),
    .row_y         (row_y),
    .threshold     (threshold),
    .center        (center),
    .left          (left),
    .right         (right),
    .up            (up),
    .down          (down),
    .center_x      (center_x),
    .center_y      (center_y),
    .peak_valid    (peak_valid),
    .peak_eof      (peak_eof)
  );

  subpixel_refine u_refine (
    .clk        (clk_core),
    .center     (center),
    .left       (left),
    .right      (right),
    .up         (up),
    .down       (down),
    .positive_x (positive_x),
    .positive_y (positive_y),
    .offset_x   (offset_x),
    .offset_y   (offset_y)
  );

  // color
  color_window #(
    .LATENCY (FILTER_LATENCY)
  ) u_color_window (
    .clk           (clk_core),
    .rows          (column_data[13 +: 39]),
    .dog_valid     (dog_valid),
    .outer_right   (outer_right),
    .middle_right  (middle_right),
    .outer_center  (outer_center),
    .middle_center (middle_center),
    .outer_left    (outer_left),
    .middle_left   (middle_left)
  );

  color_classifier u_classifier (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .outer_right          (outer_right),
    .middle_right         (middle_right),
    .outer_center         (outer_center),
    .middle_center        (middle_center),
    .outer_left           (outer_left),
    .middle_left          (middle_left),
    .phase_x              (center_x[0]),
    .phase_y              (center_y[0]),
    .peak_valid           (peak_valid),
    .peak_eof             (peak_eof),
    .positive_x           (positive_x),
    .positive_y           (positive_y),
    .threshold_red        (threshold_red),
    .threshold_amber      (threshold_amber),
    .threshold_white_low  (threshold_white_low),
    .threshold_white_high (threshold_white_high),
    .threshold_blue_max   (threshold_blue_max),
    .bias_table           (bias_table),
    .candidate_valid      (candidate_valid),
    .candidate_eof        (candidate_eof),
    .candidate_class      (candidate_class)
  );

  // peak position, response and offsets, kept in step with the classifier
  delay_line #(
    .WIDTH (40),
    .DEPTH (8)
  ) u_peak_delay (
    .clk      (clk_core),
    .data_in  ({center_x, center_y, center}),
    .data_out (candidate_peak)
  );

  delay_line #(
    .WIDTH (8),
    .DEPTH (3)
  ) u_offset_delay (
    .clk      (clk_core),
    .data_in  ({offset_x, offset_y}),
    .data_out (candidate_offsets)
  );

  // candidate link
  candidate_fifo u_fifo (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .candidate_valid (candidate_valid),
    .candidate_data  ({candidate_peak[39:16], candidate_offsets, candidate_peak[15:0], candidate_class}),
    .frame_end       (candidate_eof),
    .link_ready      (link_ready),
    .out_valid       (cand_valid),
    .out_data        (cand_data)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 4'b0000;

endmodule
