// Local maximum center column loading in every cycle, against the RTL, at the candidate FIFO's inputs

module center_column_load_formal (
  input          clk_core,
  input          rst_n,

  input          dog_valid,
  input          dog_eof,
  input  [15:0]  dog_value,
  input  [15:0]  row_above,
  input  [15:0]  row_above_two,
  input  [11:0]  column_x,
  input  [11:0]  row_y,
  input  [14:0]  threshold,

  input  [13:0]  outer_right,
  input  [12:0]  middle_right,
  input  [13:0]  outer_center,
  input  [12:0]  middle_center,
  input  [13:0]  outer_left,
  input  [12:0]  middle_left,
  input          positive_x,
  input          positive_y,
  input  [7:0]   threshold_red,
  input  [7:0]   threshold_amber,
  input  [7:0]   threshold_white_low,
  input  [7:0]   threshold_white_high,
  input  [7:0]   threshold_blue_max,
  input  [383:0] bias_table
);

  reg started = 1'b0;

  // engine reset in the first cycle, free afterwards
  always @(posedge clk_core) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The engine's back end in two copies, from the local maximum to the FIFO's inputs, which
  // is all that the center column reaches. The filters, the DoG rows, the color window and
  // the refinement feed both copies alike, so their outputs are left free. The FIFO itself is
  // proved in the link task.
  wire [15:0] original_center;
  wire [11:0] original_center_x;
  wire [11:0] original_center_y;
  wire        original_peak_valid;
  wire        original_peak_eof;
  wire        original_candidate_valid;
  wire        original_candidate_eof;
  wire [1:0]  original_candidate_class;
  wire [39:0] original_candidate_peak;

  local_maximum original_local_maximum (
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
    .center        (original_center),
    .left          (),
    .right         (),
    .up            (),
    .down          (),
    .center_x      (original_center_x),
    .center_y      (original_center_y),
    .peak_valid    (original_peak_valid),
    .peak_eof      (original_peak_eof)
  );

  color_classifier original_classifier (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .outer_right          (outer_right),
    .middle_right         (middle_right),
    .outer_center         (outer_center),
    .middle_center        (middle_center),
    .outer_left           (outer_left),
    .middle_left          (middle_left),
    .phase_x              (original_center_x[0]),
    .phase_y              (original_center_y[0]),
    .peak_valid           (original_peak_valid),
    .peak_eof             (original_peak_eof),
    .positive_x           (positive_x),
    .positive_y           (positive_y),
    .threshold_red        (threshold_red),
    .threshold_amber      (threshold_amber),
    .threshold_white_low  (threshold_white_low),
    .threshold_white_high (threshold_white_high),
    .threshold_blue_max   (threshold_blue_max),
    .bias_table           (bias_table),
    .candidate_valid      (original_candidate_valid),
    .candidate_eof        (original_candidate_eof),
    .candidate_class      (original_candidate_class)
  );

  delay_line #(
    .WIDTH (40),
    .DEPTH (8)
  ) original_peak_delay (
    .clk      (clk_core),
    .data_in  ({original_center_x, original_center_y, original_center}),
    .data_out (original_candidate_peak)
  );


  wire [15:0] mutant_center;
  wire [11:0] mutant_center_x;
  wire [11:0] mutant_center_y;
  wire        mutant_peak_valid;
  wire        mutant_peak_eof;
  wire        mutant_candidate_valid;
  wire        mutant_candidate_eof;
  wire [1:0]  mutant_candidate_class;
  wire [39:0] mutant_candidate_peak;

  local_maximum_mutant mutant_local_maximum (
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
    .center        (mutant_center),
    .left          (),
    .right         (),
    .up            (),
    .down          (),
    .center_x      (mutant_center_x),
    .center_y      (mutant_center_y),
    .peak_valid    (mutant_peak_valid),
    .peak_eof      (mutant_peak_eof)
  );

  color_classifier mutant_classifier (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .outer_right          (outer_right),
    .middle_right         (middle_right),
    .outer_center         (outer_center),
    .middle_center        (middle_center),
    .outer_left           (outer_left),
    .middle_left          (middle_left),
    .phase_x              (mutant_center_x[0]),
    .phase_y              (mutant_center_y[0]),
    .peak_valid           (mutant_peak_valid),
    .peak_eof             (mutant_peak_eof),
    .positive_x           (positive_x),
    .positive_y           (positive_y),
    .threshold_red        (threshold_red),
    .threshold_amber      (threshold_amber),
    .threshold_white_low  (threshold_white_low),
    .threshold_white_high (threshold_white_high),
    .threshold_blue_max   (threshold_blue_max),
    .bias_table           (bias_table),
    .candidate_valid      (mutant_candidate_valid),
    .candidate_eof        (mutant_candidate_eof),
    .candidate_class      (mutant_candidate_class)
  );

  delay_line #(
    .WIDTH (40),
    .DEPTH (8)
  ) mutant_peak_delay (
    .clk      (clk_core),
    .data_in  ({mutant_center_x, mutant_center_y, mutant_center}),
    .data_out (mutant_candidate_peak)
  );


  // what the FIFO reads: the class and the peak only with a candidate
  always @(*) begin
    seen_valid: assert (original_candidate_valid == mutant_candidate_valid);
    seen_eof: assert (original_candidate_eof == mutant_candidate_eof);
    seen_data: assert (!original_candidate_valid || (original_candidate_class == mutant_candidate_class &&
                                                     original_candidate_peak == mutant_candidate_peak));
  end

  // Steps of the proof. The local maximum and the classifier agree in every register
  // that does not follow the center column, and in the others while their stage holds a
  // window or a peak.
  wire                valid_window = original_local_maximum.window_valid;
  wire                valid_compare = original_local_maximum.compare_valid;
  wire                valid_peak = original_local_maximum.peak_valid;
  wire [5:0]          valid_class = original_classifier.valid_pipe;
  wire [8*40-1:0]     original_delay = original_peak_delay.stages;
  wire [8*40-1:0]     mutant_delay = mutant_peak_delay.stages;
  wire [7:0]          valid_delay = {valid_class, valid_peak, valid_compare};

  always @(*) begin
    step_window: assert (original_local_maximum.top_0 == mutant_local_maximum.top_0 &&
                         original_local_maximum.top_1 == mutant_local_maximum.top_1 &&
                         original_local_maximum.top_2 == mutant_local_maximum.top_2 &&
                         original_local_maximum.middle_0 == mutant_local_maximum.middle_0 &&
                         original_local_maximum.middle_1 == mutant_local_maximum.middle_1 &&
                         original_local_maximum.middle_2 == mutant_local_maximum.middle_2 &&
                         original_local_maximum.bottom_0 == mutant_local_maximum.bottom_0 &&
                         original_local_maximum.bottom_1 == mutant_local_maximum.bottom_1 &&
                         original_local_maximum.bottom_2 == mutant_local_maximum.bottom_2);
    step_center_y: assert (original_local_maximum.center_y == mutant_local_maximum.center_y);
    step_center_x: assert (!valid_window || original_local_maximum.center_x == mutant_local_maximum.center_x);
    step_flags: assert (original_local_maximum.window_valid == mutant_local_maximum.window_valid &&
                        original_local_maximum.window_eof == mutant_local_maximum.window_eof &&
                        original_local_maximum.window_inside == mutant_local_maximum.window_inside &&
                        original_local_maximum.greater == mutant_local_maximum.greater &&
                        original_local_maximum.compare_valid == mutant_local_maximum.compare_valid &&
                        original_local_maximum.compare_eof == mutant_local_maximum.compare_eof &&
                        original_local_maximum.peak_valid == mutant_local_maximum.peak_valid &&
                        original_local_maximum.peak_eof == mutant_local_maximum.peak_eof);

    step_class_window: assert (original_classifier.corner_sum == mutant_classifier.corner_sum &&
                               original_classifier.side_sum == mutant_classifier.side_sum &&
                               original_classifier.vertical_sum == mutant_classifier.vertical_sum &&
                               original_classifier.center_pixel == mutant_classifier.center_pixel);
    step_class_flags: assert (original_classifier.valid_pipe == mutant_classifier.valid_pipe &&
                              original_classifier.eof_pipe == mutant_classifier.eof_pipe);
    step_stage_1: assert (!valid_compare || original_classifier.phase_1 == mutant_classifier.phase_1);
    step_stage_2: assert (!valid_peak ||
                          (original_classifier.phase_2 == mutant_classifier.phase_2 &&
                           original_classifier.red_sum == mutant_classifier.red_sum &&
                           original_classifier.green_sum == mutant_classifier.green_sum &&
                           original_classifier.blue_sum == mutant_classifier.blue_sum));
    step_stage_3: assert (!valid_class[0] ||
                          (original_classifier.gain_red == mutant_classifier.gain_red &&
                           original_classifier.gain_green == mutant_classifier.gain_green &&
                           original_classifier.gain_blue == mutant_classifier.gain_blue &&
                           original_classifier.red_sum_3 == mutant_classifier.red_sum_3 &&
                           original_classifier.green_sum_3 == mutant_classifier.green_sum_3 &&
                           original_classifier.blue_sum_3 == mutant_classifier.blue_sum_3));
    step_stage_4: assert (!valid_class[1] ||
                          (original_classifier.red_low == mutant_classifier.red_low &&
                           original_classifier.red_high == mutant_classifier.red_high &&
                           original_classifier.green_low == mutant_classifier.green_low &&
                           original_classifier.green_high == mutant_classifier.green_high &&
                           original_classifier.blue_low == mutant_classifier.blue_low &&
                           original_classifier.blue_high == mutant_classifier.blue_high));
    step_stage_5: assert (!valid_class[2] ||
                          (original_classifier.red == mutant_classifier.red &&
                           original_classifier.green == mutant_classifier.green &&
                           original_classifier.blue == mutant_classifier.blue));
    step_stage_6: assert (!valid_class[3] ||
                          (original_classifier.red_limit_low == mutant_classifier.red_limit_low &&
                           original_classifier.red_limit_high == mutant_classifier.red_limit_high &&
                           original_classifier.amber_limit_low == mutant_classifier.amber_limit_low &&
                           original_classifier.amber_limit_high == mutant_classifier.amber_limit_high &&
                           original_classifier.white_low_limit_low == mutant_classifier.white_low_limit_low &&
                           original_classifier.white_low_limit_high == mutant_classifier.white_low_limit_high &&
                           original_classifier.white_high_limit_low == mutant_classifier.white_high_limit_low &&
                           original_classifier.white_high_limit_high == mutant_classifier.white_high_limit_high &&
                           original_classifier.blue_limit_low == mutant_classifier.blue_limit_low &&
                           original_classifier.blue_limit_high == mutant_classifier.blue_limit_high &&
                           original_classifier.red_zero_6 == mutant_classifier.red_zero_6 &&
                           original_classifier.green_6 == mutant_classifier.green_6 &&
                           original_classifier.blue_6 == mutant_classifier.blue_6));
    step_stage_7: assert (!valid_class[4] ||
                          (original_classifier.red_limit == mutant_classifier.red_limit &&
                           original_classifier.amber_limit == mutant_classifier.amber_limit &&
                           original_classifier.white_low_limit == mutant_classifier.white_low_limit &&
                           original_classifier.white_high_limit == mutant_classifier.white_high_limit &&
                           original_classifier.blue_limit == mutant_classifier.blue_limit &&
                           original_classifier.red_zero_7 == mutant_classifier.red_zero_7 &&
                           original_classifier.green_scaled == mutant_classifier.green_scaled &&
                           original_classifier.blue_scaled == mutant_classifier.blue_scaled));
    step_stage_8: assert (!valid_class[5] ||
                          (original_classifier.red_zero == mutant_classifier.red_zero &&
                           original_classifier.green_above_white_low == mutant_classifier.green_above_white_low &&
                           original_classifier.green_below_white_high == mutant_classifier.green_below_white_high &&
                           original_classifier.blue_above_white_low == mutant_classifier.blue_above_white_low &&
                           original_classifier.blue_below_white_high == mutant_classifier.blue_below_white_high &&
                           original_classifier.blue_below_max == mutant_classifier.blue_below_max &&
                           original_classifier.green_below_red == mutant_classifier.green_below_red &&
                           original_classifier.green_below_amber == mutant_classifier.green_below_amber));

  end

  // peak delay, slot k holding the window of k+1 cycles before
  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : delay
      always @(*) begin
        step_delay_y: assert (original_delay[40*slot +: 28] == mutant_delay[40*slot +: 28]);
        step_delay_x: assert (!valid_delay[slot] || original_delay[40*slot+28 +: 12] == mutant_delay[40*slot+28 +: 12]);
      end
    end
  endgenerate

endmodule
