// Score thresholds with a zero target giving 1, against the RTL, at the map's record update

module prune_threshold_formal (
  input          clk_core,
  input          rst_n,

  input          start,
  input  [2:0]   decay,
  input  [15:0]  prune_score,
  input  [15:0]  confirm_score,

  input          sweep,
  input  [63:0]  record,
  input  [15:0]  add_score,
  input  [6:0]   add_x,
  input  [6:0]   add_y,
  input  [1:0]   add_class,
  input  [3:0]   max_age,
  input  [2:0]   confirm_frames
);

  reg  started = 1'b0;

  wire [16:0] prune_original;
  wire [16:0] prune_mutant;
  wire [16:0] confirm_original;
  wire [16:0] confirm_mutant;
  wire        prune_ready_original;
  wire        prune_ready_mutant;
  wire        confirm_ready_original;
  wire        confirm_ready_mutant;

  wire [63:0] result_original;
  wire [63:0] result_mutant;
  wire [63:0] result_prune_mutant;
  wire        confirm_original_update;
  wire        confirm_mutant_update;
  wire        confirm_prune_mutant_update;

  // core reset in the first cycle, free afterwards
  always @(posedge clk_core) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The map's rule, proved in the rule task: no record with hits has a score of 0.
  always @(*) begin
    assume (record[20:16] == 5'd0 || record[15:0] != 16'd0);
  end

  // original and mutant threshold units of the prune and confirm scores
  map_threshold prune_threshold_original (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .start     (start),
    .decay     (decay),
    .target    (prune_score),
    .threshold (prune_original),
    .ready     (prune_ready_original)
  );

  map_threshold_mutant prune_threshold_mutant (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .start     (start),
    .decay     (decay),
    .target    (prune_score),
    .threshold (prune_mutant),
    .ready     (prune_ready_mutant)
  );

  map_threshold confirm_threshold_original (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .start     (start),
    .decay     (decay),
    .target    (confirm_score),
    .threshold (confirm_original),
    .ready     (confirm_ready_original)
  );

  map_threshold_mutant confirm_threshold_mutant (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .start     (start),
    .decay     (decay),
    .target    (confirm_score),
    .threshold (confirm_mutant),
    .ready     (confirm_ready_mutant)
  );

  // The thresholds reach the rest of the map only through the banks' record update. The
  // mutation may hit the prune unit alone or both units, so both cases are compared.
  map_record_update update_original (
    .sweep             (sweep),
    .record            (record),
    .add_score         (add_score),
    .add_x             (add_x),
    .add_y             (add_y),
    .add_class         (add_class),
    .decay             (decay),
    .prune_threshold   (prune_original),
    .max_age           (max_age),
    .confirm_threshold (confirm_original),
    .confirm_frames    (confirm_frames),
    .result            (result_original),
    .confirm           (confirm_original_update)
  );

  map_record_update update_mutant (
    .sweep             (sweep),
    .record            (record),
    .add_score         (add_score),
    .add_x             (add_x),
    .add_y             (add_y),
    .add_class         (add_class),
    .decay             (decay),
    .prune_threshold   (prune_mutant),
    .max_age           (max_age),
    .confirm_threshold (confirm_mutant),
    .confirm_frames    (confirm_frames),
    .result            (result_mutant),
    .confirm           (confirm_mutant_update)
  );

  map_record_update update_prune_mutant (
    .sweep             (sweep),
    .record            (record),
    .add_score         (add_score),
    .add_x             (add_x),
    .add_y             (add_y),
    .add_class         (add_class),
    .decay             (decay),
    .prune_threshold   (prune_mutant),
    .max_age           (max_age),
    .confirm_threshold (confirm_original),
    .confirm_frames    (confirm_frames),
    .result            (result_prune_mutant),
    .confirm           (confirm_prune_mutant_update)
  );

  always @(*) begin
    if (started) begin
      seen_prune_ready: assert (prune_ready_mutant == prune_ready_original);
      seen_confirm_ready: assert (confirm_ready_mutant == confirm_ready_original);
      seen_result: assert (result_mutant == result_original);
      seen_confirm: assert (confirm_mutant_update == confirm_original_update);
      seen_prune_result: assert (result_prune_mutant == result_original);
      seen_prune_confirm: assert (confirm_prune_mutant_update == confirm_original_update);
    end
  end

  // steps: the search runs alike, and the thresholds differ only as 0 against 1
  always @(*) begin
    if (started) begin
      step_prune_search: assert (prune_threshold_mutant.below == prune_threshold_original.below
                                 && prune_threshold_mutant.position == prune_threshold_original.position
                                 && prune_threshold_mutant.evaluate == prune_threshold_original.evaluate
                                 && prune_threshold_mutant.busy == prune_threshold_original.busy
                                 && prune_threshold_mutant.settled == prune_threshold_original.settled
                                 && prune_threshold_mutant.value == prune_threshold_original.value);
      step_confirm_search: assert (confirm_threshold_mutant.below == confirm_threshold_original.below
                                   && confirm_threshold_mutant.position == confirm_threshold_original.position
                                   && confirm_threshold_mutant.evaluate == confirm_threshold_original.evaluate
                                   && confirm_threshold_mutant.busy == confirm_threshold_original.busy
                                   && confirm_threshold_mutant.settled == confirm_threshold_original.settled
                                   && confirm_threshold_mutant.value == confirm_threshold_original.value);
      step_prune_threshold: assert (prune_mutant == prune_original || (prune_original == 17'd0 && prune_mutant == 17'd1));
      step_confirm_threshold: assert (confirm_mutant == confirm_original || (confirm_original == 17'd0 && confirm_mutant == 17'd1));
    end
  end

endmodule
