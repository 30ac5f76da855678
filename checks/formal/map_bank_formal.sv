// Proof harness of one map bank, with every input free after a reset in the first cycle

module map_bank_formal (
  input          clk_core,
  input          rst_n,

  input          push_request,
  input  [42:0]  push_data,
  input          take_updates,

  input          sweep_request,
  input          clear_request,
  input  [8:0]   step_word,
  input  [1:0]   step_lane,

  input  [2:0]   decay,
  input  [16:0]  prune_threshold,
  input  [3:0]   max_age,
  input  [16:0]  confirm_threshold,
  input  [2:0]   confirm_frames
);

  reg  started = 1'b0;
  reg  odd_cycle;
  wire push;
  wire full;
  wire sweep_issue;
  wire clear_issue;

  // reset in the first cycle only
  always @(posedge clk_core) begin
    started <= 1'b1;
  end

  always @(*) begin
    assume (rst_n == started);
  end

  // slot phase, as the map keeps it
  always @(posedge clk_core) begin
    if (!rst_n) begin
      odd_cycle <= 1'b0;
    end else begin
      odd_cycle <= ~odd_cycle;
    end
  end

  // The map pushes only into a queue with room and issues sweep and clear steps on even
  // cycles only, so the free requests are gated the same way.
  assign push = push_request & ~full;
  assign sweep_issue = sweep_request & ~odd_cycle;
  assign clear_issue = clear_request & ~odd_cycle;

  map_bank u_bank (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .odd_cycle         (odd_cycle),
    .push              (push),
    .push_data         (push_data),
    .full              (full),
    .take_updates      (take_updates),
    .sweep_issue       (sweep_issue),
    .clear_issue       (clear_issue),
    .step_word         (step_word),
    .step_lane         (step_lane),
    .decay             (decay),
    .prune_threshold   (prune_threshold),
    .max_age           (max_age),
    .confirm_threshold (confirm_threshold),
    .confirm_frames    (confirm_frames),
    .lamp_valid        (),
    .lamp_record       (),
    .idle              ()
  );

endmodule
