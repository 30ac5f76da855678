// Candidate FIFO reading its data only with a candidate, two copies at the engine's link

module candidate_link_formal (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          candidate_valid,
  input  [49:0]  original_data,
  input  [49:0]  mutant_data,
  input          frame_end,
  input          link_ready
);

  reg started = 1'b0;

  // engine reset in the first cycle, free afterwards
  always @(posedge clk) begin
    started <= 1'b1;
  end

  // The data of the two copies agree only with a candidate, as the back-end proof shows.
  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!scan_en);
    assume (!candidate_valid || original_data == mutant_data);
  end

  wire        original_valid;
  wire [50:0] original_out;
  wire        mutant_valid;
  wire [50:0] mutant_out;

  candidate_fifo original (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .candidate_valid (candidate_valid),
    .candidate_data  (original_data),
    .frame_end       (frame_end),
    .link_ready      (link_ready),
    .out_valid       (original_valid),
    .out_data        (original_out)
  );

  candidate_fifo mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .candidate_valid (candidate_valid),
    .candidate_data  (mutant_data),
    .frame_end       (frame_end),
    .link_ready      (link_ready),
    .out_valid       (mutant_valid),
    .out_data        (mutant_out)
  );

  // the engine's candidate link
  always @(*) begin
    seen_valid: assert (original_valid == mutant_valid);
    seen_data: assert (original_out == mutant_out);
  end

  // steps of the induction
  always @(*) begin
    step_state: assert (original.write_pointer == mutant.write_pointer &&
                        original.read_pointer == mutant.read_pointer &&
                        original.count == mutant.count &&
                        original.drop_count == mutant.drop_count &&
                        original.marker_pending == mutant.marker_pending &&
                        original.offered_before == mutant.offered_before);
    step_entries: assert (original.entries == mutant.entries);
  end

endmodule
