// Engine rule: every candidate leaves for the FIFO with a response of at least 1

module candidate_response_formal (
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

  wire [15:0] center;
  wire [11:0] center_x;
  wire [11:0] center_y;
  wire        peak_valid;
  wire        peak_eof;
  wire        candidate_valid;
  wire [39:0] candidate_peak;

  // positive as a signed 16-bit value
  function automatic positive(input [15:0] value);
    positive = !value[15] && value != 16'd0;
  endfunction

  // engine reset in the first cycle, free afterwards
  always @(posedge clk_core) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The engine's back end from the local maximum to the FIFO's inputs, as in the engine. The
  // filters, the DoG rows, the color window and the refinement are left free.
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
    .left          (),
    .right         (),
    .up            (),
    .down          (),
    .center_x      (center_x),
    .center_y      (center_y),
    .peak_valid    (peak_valid),
    .peak_eof      (peak_eof)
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
    .candidate_eof        (),
    .candidate_class      ()
  );

  delay_line #(
    .WIDTH (40),
    .DEPTH (8)
  ) u_peak_delay (
    .clk      (clk_core),
    .data_in  ({center_x, center_y, center}),
    .data_out (candidate_peak)
  );

  always @(*) begin
    if (started && rst_n && candidate_valid) begin
      seen_response: assert (positive(candidate_peak[15:0]));
    end
  end

  // steps: the compared center travels with its peak flag through the delay
  always @(*) begin
    if (started) begin
      if (u_local_maximum.greater[0]) begin
        step_compared: assert (positive(u_peak_delay.stages[15:0]));
      end
      if (peak_valid) begin
        step_peak: assert (positive(u_peak_delay.stages[55:40]));
      end
    end
  end

  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : stage_check
      always @(*) begin
        if (started && u_classifier.valid_pipe[k]) begin
          step_stage: assert (positive(u_peak_delay.stages[40*(k+2) +: 16]));
        end
      end
    end
  endgenerate

endmodule
