// First DoG row store advancing in columns 0 to 5, against the RTL, at the candidate FIFO's inputs

module dog_row_advance_formal (
  input          clk_core,
  input          rst_n,
  input          scan_en,

  input          vertical_valid,
  input          vertical_sof,
  input          vertical_sol,
  input          vertical_eof,
  input  [15:0]  dog_value,
  input  [11:0]  row_y,
  input  [14:0]  threshold,
  input  [511:0] read_data,

  input  [13:0]  outer_right,
  input  [12:0]  middle_right,
  input  [13:0]  outer_center,
  input  [12:0]  middle_center,
  input  [13:0]  outer_left,
  input  [12:0]  middle_left,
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
    assume (!scan_en);
  end

  // Column count of the real horizontal filter, on any column stream. The DoG values and the
  // row are left free, since the store's difference depends on the column alone.
  wire        dog_valid;
  wire        dog_eof;
  wire [11:0] column_x;

  horizontal_filter u_horizontal (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .in_valid       (vertical_valid),
    .in_sof         (vertical_sof),
    .in_sol         (vertical_sol),
    .in_eof         (vertical_eof),
    .vertical_a     (18'd0),
    .vertical_b     (18'd0),
    .coefficients_a (40'd0),
    .coefficients_b (40'd0),
    .dog_valid      (dog_valid),
    .dog_eof        (dog_eof),
    .dog_value      (),
    .column_x       (column_x),
    .row_y          ()
  );

  // Both copies of a macro read the same free word, since they see the same writes and reads.
  defparam original_dog_buffer.u_row0.u_sram_low.u_ram.STORE = 0;
  defparam original_dog_buffer.u_row0.u_sram_high.u_ram.STORE = 1;
  defparam original_dog_buffer.u_row1.u_sram_low.u_ram.STORE = 2;
  defparam original_dog_buffer.u_row1.u_sram_high.u_ram.STORE = 3;
  defparam mutant_dog_buffer.u_row0.u_sram_low.u_ram.STORE = 0;
  defparam mutant_dog_buffer.u_row0.u_sram_high.u_ram.STORE = 1;
  defparam mutant_dog_buffer.u_row1.u_sram_low.u_ram.STORE = 2;
  defparam mutant_dog_buffer.u_row1.u_sram_high.u_ram.STORE = 3;

  // The engine's back end in two copies, from the DoG rows to the FIFO's inputs
  wire [15:0] original_row_above;
  wire [15:0] original_row_above_two;
  wire [15:0] original_center;
  wire [15:0] original_left;
  wire [15:0] original_right;
  wire [15:0] original_up;
  wire [15:0] original_down;
  wire [11:0] original_center_x;
  wire [11:0] original_center_y;
  wire        original_peak_valid;
  wire        original_peak_eof;
  wire        original_positive_x;
  wire        original_positive_y;
  wire [3:0]  original_offset_x;
  wire [3:0]  original_offset_y;
  wire        original_candidate_valid;
  wire        original_candidate_eof;
  wire [1:0]  original_candidate_class;
  wire [39:0] original_candidate_peak;
  wire [7:0]  original_candidate_offsets;

  dog_buffer original_dog_buffer (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .dog_valid     (dog_valid),
    .dog_value     (dog_value),
    .column_x      (column_x),
    .row_above     (original_row_above),
    .row_above_two (original_row_above_two)
  );

  local_maximum original_local_maximum (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .dog_valid     (dog_valid),
    .dog_eof       (dog_eof),
    .dog_value     (dog_value),
    .row_above     (original_row_above),
    .row_above_two (original_row_above_two),
    .column_x      (column_x),
    .row_y         (row_y),
    .threshold     (threshold),
    .center        (original_center),
    .left          (original_left),
    .right         (original_right),
    .up            (original_up),
    .down          (original_down),
    .center_x      (original_center_x),
    .center_y      (original_center_y),
    .peak_valid    (original_peak_valid),
    .peak_eof      (original_peak_eof)
  );

  subpixel_refine original_refine (
    .clk        (clk_core),
    .center     (original_center),
    .left       (original_left),
    .right      (original_right),
    .up         (original_up),
    .down       (original_down),
    .positive_x (original_positive_x),
    .positive_y (original_positive_y),
    .offset_x   (original_offset_x),
    .offset_y   (original_offset_y)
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
    .positive_x           (original_positive_x),
    .positive_y           (original_positive_y),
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

  delay_line #(
    .WIDTH (8),
    .DEPTH (3)
  ) original_offset_delay (
    .clk      (clk_core),
    .data_in  ({original_offset_x, original_offset_y}),
    .data_out (original_candidate_offsets)
  );

  wire [15:0] mutant_row_above;
  wire [15:0] mutant_row_above_two;
  wire [15:0] mutant_center;
  wire [15:0] mutant_left;
  wire [15:0] mutant_right;
  wire [15:0] mutant_up;
  wire [15:0] mutant_down;
  wire [11:0] mutant_center_x;
  wire [11:0] mutant_center_y;
  wire        mutant_peak_valid;
  wire        mutant_peak_eof;
  wire        mutant_positive_x;
  wire        mutant_positive_y;
  wire [3:0]  mutant_offset_x;
  wire [3:0]  mutant_offset_y;
  wire        mutant_candidate_valid;
  wire        mutant_candidate_eof;
  wire [1:0]  mutant_candidate_class;
  wire [39:0] mutant_candidate_peak;
  wire [7:0]  mutant_candidate_offsets;

  dog_buffer_mutant mutant_dog_buffer (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .dog_valid     (dog_valid),
    .dog_value     (dog_value),
    .column_x      (column_x),
    .row_above     (mutant_row_above),
    .row_above_two (mutant_row_above_two)
  );

  local_maximum mutant_local_maximum (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .dog_valid     (dog_valid),
    .dog_eof       (dog_eof),
    .dog_value     (dog_value),
    .row_above     (mutant_row_above),
    .row_above_two (mutant_row_above_two),
    .column_x      (column_x),
    .row_y         (row_y),
    .threshold     (threshold),
    .center        (mutant_center),
    .left          (mutant_left),
    .right         (mutant_right),
    .up            (mutant_up),
    .down          (mutant_down),
    .center_x      (mutant_center_x),
    .center_y      (mutant_center_y),
    .peak_valid    (mutant_peak_valid),
    .peak_eof      (mutant_peak_eof)
  );

  subpixel_refine mutant_refine (
    .clk        (clk_core),
    .center     (mutant_center),
    .left       (mutant_left),
    .right      (mutant_right),
    .up         (mutant_up),
    .down       (mutant_down),
    .positive_x (mutant_positive_x),
    .positive_y (mutant_positive_y),
    .offset_x   (mutant_offset_x),
    .offset_y   (mutant_offset_y)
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
    .positive_x           (mutant_positive_x),
    .positive_y           (mutant_positive_y),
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

  delay_line #(
    .WIDTH (8),
    .DEPTH (3)
  ) mutant_offset_delay (
    .clk      (clk_core),
    .data_in  ({mutant_offset_x, mutant_offset_y}),
    .data_out (mutant_candidate_offsets)
  );

  // what the FIFO reads: the class, peak and offsets only with a candidate
  always @(*) begin
    seen_valid: assert (original_candidate_valid == mutant_candidate_valid);
    seen_eof: assert (original_candidate_eof == mutant_candidate_eof);
    seen_data: assert (!original_candidate_valid || (original_candidate_class == mutant_candidate_class &&
                                                     original_candidate_peak == mutant_candidate_peak &&
                                                     original_candidate_offsets == mutant_candidate_offsets));
  end

  // Steps of the proof. The first row's word register differs from the start of a line
  // until its reload at column 6, and a window entry differs only if its DoG row value did.
  reg        row_apart = 1'b0;
  reg  [2:0] entry_apart = 3'd0;
  reg [11:0] last_column = 12'd0;
  reg [11:0] column_before = 12'd0;
  reg [11:0] column_oldest = 12'd0;
  wire       value_apart = original_row_above != mutant_row_above || original_row_above_two != mutant_row_above_two;

  always @(posedge clk_core) begin
    if (original_dog_buffer.advance && original_dog_buffer.word_start) begin
      row_apart <= 1'b0;
    end else if (dog_valid && column_x < 12'd6) begin
      row_apart <= 1'b1;
    end
    if (dog_valid) begin
      entry_apart <= {entry_apart[1:0], value_apart};
      last_column <= column_x;
      column_before <= last_column;
      column_oldest <= column_before;
    end
  end

  wire [5:0] valid_class = original_classifier.valid_pipe;
  wire       valid_compare = original_local_maximum.compare_valid;
  wire       valid_peak = original_local_maximum.peak_valid;

  always @(*) begin
    step_buffer: assert (original_dog_buffer.address == mutant_dog_buffer.address &&
                         original_dog_buffer.write_row == mutant_dog_buffer.write_row &&
                         original_dog_buffer.last_word == mutant_dog_buffer.last_word &&
                         original_dog_buffer.assembly == mutant_dog_buffer.assembly &&
                         original_dog_buffer.read_request_row0 == mutant_dog_buffer.read_request_row0 &&
                         original_dog_buffer.read_request_row1 == mutant_dog_buffer.read_request_row1 &&
                         original_dog_buffer.write_request_row0 == mutant_dog_buffer.write_request_row0 &&
                         original_dog_buffer.write_request_row1 == mutant_dog_buffer.write_request_row1 &&
                         original_dog_buffer.u_row0.read_pending == mutant_dog_buffer.u_row0.read_pending &&
                         original_dog_buffer.u_row1.read_pending == mutant_dog_buffer.u_row1.read_pending &&
                         original_dog_buffer.u_row0.captured_low == mutant_dog_buffer.u_row0.captured_low &&
                         original_dog_buffer.u_row0.captured_high == mutant_dog_buffer.u_row0.captured_high &&
                         original_dog_buffer.u_row1.captured_low == mutant_dog_buffer.u_row1.captured_low &&
                         original_dog_buffer.u_row1.captured_high == mutant_dog_buffer.u_row1.captured_high &&
                         original_dog_buffer.u_row1.current_word == mutant_dog_buffer.u_row1.current_word);
    step_row: assert (row_apart || original_dog_buffer.u_row0.current_word == mutant_dog_buffer.u_row0.current_word);
    step_column_next: assert (!dog_valid || column_x <= 12'd1 || column_x == last_column + 12'd1);
    step_column_held: assert (dog_valid || column_x == last_column || column_x == 12'd0);
    step_column_before: assert (last_column < 12'd2 || column_before == last_column - 12'd1);
    step_column_oldest: assert (column_before < 12'd2 || column_oldest == column_before - 12'd1);
    step_row_column: assert (last_column < 12'd6 || !row_apart);
    step_entries: assert ((last_column < 12'd6 || !entry_apart[0]) && (column_before < 12'd6 || !entry_apart[1]) &&
                          (column_oldest < 12'd6 || !entry_apart[2]));
    step_value: assert (!dog_valid || column_x < 12'd6 || !value_apart);
    step_window: assert ((entry_apart[0] || (original_local_maximum.top_0 == mutant_local_maximum.top_0 &&
                                             original_local_maximum.middle_0 == mutant_local_maximum.middle_0)) &&
                         (entry_apart[1] || (original_local_maximum.top_1 == mutant_local_maximum.top_1 &&
                                             original_local_maximum.middle_1 == mutant_local_maximum.middle_1)) &&
                         (entry_apart[2] || (original_local_maximum.top_2 == mutant_local_maximum.top_2 &&
                                             original_local_maximum.middle_2 == mutant_local_maximum.middle_2)));
    step_inside: assert (!original_local_maximum.window_inside || entry_apart == 3'd0);
    step_flags: assert (original_local_maximum.bottom_0 == mutant_local_maximum.bottom_0 &&
                        original_local_maximum.bottom_1 == mutant_local_maximum.bottom_1 &&
                        original_local_maximum.bottom_2 == mutant_local_maximum.bottom_2 &&
                        original_local_maximum.center_x == mutant_local_maximum.center_x &&
                        original_local_maximum.center_y == mutant_local_maximum.center_y &&
                        original_local_maximum.window_inside == mutant_local_maximum.window_inside &&
                        original_local_maximum.window_valid == mutant_local_maximum.window_valid &&
                        original_local_maximum.window_eof == mutant_local_maximum.window_eof &&
                        original_local_maximum.compare_valid == mutant_local_maximum.compare_valid &&
                        original_local_maximum.compare_eof == mutant_local_maximum.compare_eof &&
                        original_local_maximum.peak_valid == mutant_local_maximum.peak_valid &&
                        original_local_maximum.peak_eof == mutant_local_maximum.peak_eof);
    step_greater: assert (!valid_compare || original_local_maximum.greater == mutant_local_maximum.greater);
    step_refine_1: assert (!valid_compare ||
                           (original_refine.curvature_x == mutant_refine.curvature_x &&
                            original_refine.curvature_y == mutant_refine.curvature_y &&
                            original_refine.slope_x == mutant_refine.slope_x &&
                            original_refine.slope_y == mutant_refine.slope_y));
    step_refine_2: assert (!valid_peak ||
                           (original_refine.numerator_x == mutant_refine.numerator_x &&
                            original_refine.numerator_y == mutant_refine.numerator_y &&
                            original_refine.divisor_x == mutant_refine.divisor_x &&
                            original_refine.divisor_y == mutant_refine.divisor_y &&
                            original_refine.negative_x == mutant_refine.negative_x &&
                            original_refine.negative_y == mutant_refine.negative_y &&
                            original_refine.positive_x == mutant_refine.positive_x &&
                            original_refine.positive_y == mutant_refine.positive_y));
    step_divider_2: assert (!valid_class[0] ||
                            (original_refine.u_divider_x.remainder_2 == mutant_refine.u_divider_x.remainder_2 &&
                             original_refine.u_divider_x.curvature_2 == mutant_refine.u_divider_x.curvature_2 &&
                             original_refine.u_divider_x.negative_2 == mutant_refine.u_divider_x.negative_2 &&
                             original_refine.u_divider_x.quotient_2 == mutant_refine.u_divider_x.quotient_2 &&
                             original_refine.u_divider_y.remainder_2 == mutant_refine.u_divider_y.remainder_2 &&
                             original_refine.u_divider_y.curvature_2 == mutant_refine.u_divider_y.curvature_2 &&
                             original_refine.u_divider_y.negative_2 == mutant_refine.u_divider_y.negative_2 &&
                             original_refine.u_divider_y.quotient_2 == mutant_refine.u_divider_y.quotient_2));
    step_divider_1: assert (!valid_class[1] ||
                            (original_refine.u_divider_x.remainder_1 == mutant_refine.u_divider_x.remainder_1 &&
                             original_refine.u_divider_x.curvature_1 == mutant_refine.u_divider_x.curvature_1 &&
                             original_refine.u_divider_x.negative_1 == mutant_refine.u_divider_x.negative_1 &&
                             original_refine.u_divider_x.quotient_1 == mutant_refine.u_divider_x.quotient_1 &&
                             original_refine.u_divider_y.remainder_1 == mutant_refine.u_divider_y.remainder_1 &&
                             original_refine.u_divider_y.curvature_1 == mutant_refine.u_divider_y.curvature_1 &&
                             original_refine.u_divider_y.negative_1 == mutant_refine.u_divider_y.negative_1 &&
                             original_refine.u_divider_y.quotient_1 == mutant_refine.u_divider_y.quotient_1));
    step_divider_0: assert (!valid_class[2] ||
                            (original_refine.u_divider_x.quotient_0 == mutant_refine.u_divider_x.quotient_0 &&
                             original_refine.u_divider_x.negative_0 == mutant_refine.u_divider_x.negative_0 &&
                             original_refine.u_divider_y.quotient_0 == mutant_refine.u_divider_y.quotient_0 &&
                             original_refine.u_divider_y.negative_0 == mutant_refine.u_divider_y.negative_0));
    step_class_window: assert (original_classifier.corner_sum == mutant_classifier.corner_sum &&
                               original_classifier.side_sum == mutant_classifier.side_sum &&
                               original_classifier.vertical_sum == mutant_classifier.vertical_sum &&
                               original_classifier.center_pixel == mutant_classifier.center_pixel);
    step_class_flags: assert (original_classifier.valid_pipe == mutant_classifier.valid_pipe &&
                              original_classifier.eof_pipe == mutant_classifier.eof_pipe);
    step_stage_1: assert (original_classifier.phase_1 == mutant_classifier.phase_1);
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

  // peak and offset delays
  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : delay
      wire valid_slot = (slot == 0) ? valid_compare : (slot == 1) ? valid_peak : valid_class[slot-2];

      always @(*) begin
        step_peak_delay: assert (original_peak_delay.stages[40*slot+16 +: 24] == mutant_peak_delay.stages[40*slot+16 +: 24] &&
                                 (!valid_slot || original_peak_delay.stages[40*slot +: 16] == mutant_peak_delay.stages[40*slot +: 16]));
      end
    end

    for (slot = 0; slot < 3; slot = slot + 1) begin : offsets
      always @(*) begin
        step_offset_delay: assert (!valid_class[slot+3] ||
                                   original_offset_delay.stages[8*slot +: 8] == mutant_offset_delay.stages[8*slot +: 8]);
      end
    end
  endgenerate

endmodule
