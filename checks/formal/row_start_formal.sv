// Engine row count reset to 8, against the RTL, behind the spine and the line store's first column

module row_start_formal (
  input          clk_core,
  input          rst_n,
  input          scan_en,

  input          col_valid,
  input          col_sof,
  input          col_sol,
  input          col_eof,
  input  [90:0]  col_data,
  input          cfg_valid,
  input  [5:0]   cfg_addr,
  input  [31:0]  cfg_data,
  input          cand_ready
);

  reg  [1:0] cycles = 2'd0;
  reg        columns_sent = 1'b0;
  wire       started;
  wire       checked;

  // core reset in the first cycle, free afterwards
  always @(posedge clk_core) begin
    if (cycles != 2'd3) begin
      cycles <= cycles + 2'd1;
    end
  end

  assign started = (cycles != 2'd0);
  assign checked = (cycles == 2'd3);

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!scan_en);
  end

  // Columns are free except for the line store's rule, proved in the rule task: the first
  // column after a reset carries the frame start.
  always @(posedge clk_core) begin
    if (!rst_n) begin
      columns_sent <= 1'b0;
    end else if (col_valid) begin
      columns_sent <= 1'b1;
    end
  end

  always @(*) begin
    if (started) begin
      assume (!col_valid || columns_sent || col_sof);
    end
  end

  // spine registers, as in the top
  reg          spine_col_valid;
  reg          spine_col_sof;
  reg          spine_col_sol;
  reg          spine_col_eof;
  reg  [90:0]  spine_col_data;
  reg          spine_cfg_valid;
  reg  [5:0]   spine_cfg_addr;
  reg  [31:0]  spine_cfg_data;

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

  // original and mutant engine
  scale_engine original (
    .clk_core   (clk_core),
    .rst_core_n (rst_n),
    .col_valid  (spine_col_valid),
    .col_sof    (spine_col_sof),
    .col_sol    (spine_col_sol),
    .col_eof    (spine_col_eof),
    .col_data   (spine_col_data),
    .cfg_valid  (spine_cfg_valid),
    .cfg_addr   (spine_cfg_addr),
    .cfg_data   (spine_cfg_data),
    .cand_valid (),
    .cand_ready (cand_ready),
    .cand_data  (),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  scale_engine_mutant mutant (
    .clk_core   (clk_core),
    .rst_core_n (rst_n),
    .col_valid  (spine_col_valid),
    .col_sof    (spine_col_sof),
    .col_sol    (spine_col_sol),
    .col_eof    (spine_col_eof),
    .col_data   (spine_col_data),
    .cfg_valid  (spine_cfg_valid),
    .cfg_addr   (spine_cfg_addr),
    .cfg_data   (spine_cfg_data),
    .cand_valid (),
    .cand_ready (cand_ready),
    .cand_data  (),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  // The row count reaches the rest of the engine only through the local maximum's center
  // row and window bound, both loaded on a valid DoG value.
  always @(*) begin
    if (checked) begin
      seen_center_row: assert (original.u_local_maximum.center_y == mutant.u_local_maximum.center_y);
      seen_window_inside: assert (original.u_local_maximum.window_inside == mutant.u_local_maximum.window_inside);
    end
  end

  // steps of the induction, the copies' own flags in step
  always @(*) begin
    if (checked) begin
      step_reset: assert (original.rst_n == mutant.rst_n);
      step_column_valid: assert (original.column_valid == mutant.column_valid);
      step_column_sof: assert (original.column_sof == mutant.column_sof);
      step_column_sol: assert (original.column_sol == mutant.column_sol);
      step_vertical_valid: assert (original.u_vertical.valid_pipe == mutant.u_vertical.valid_pipe);
      step_vertical_flags: assert (original.u_vertical.u_flag_delay.stages == mutant.u_vertical.u_flag_delay.stages);
      step_horizontal_valid: assert (original.u_horizontal.valid_pipe == mutant.u_horizontal.valid_pipe);
      step_horizontal_flags: assert (original.u_horizontal.u_flag_delay.stages == mutant.u_horizontal.u_flag_delay.stages);
      step_column_x: assert (original.u_horizontal.column_x == mutant.u_horizontal.column_x);
    end
  end

  // Steps of the induction, the frame start. Until the row count first moves after an engine
  // reset, the oldest column in flight from the spine to the count carries the frame start,
  // and once a column has left the line store one is in flight.
  reg         row_counted = 1'b0;
  wire [11:0] valid_chain;
  wire [11:0] sof_chain;
  wire [11:0] older_valid;

  always @(posedge clk_core) begin
    if (!original.rst_n) begin
      row_counted <= 1'b0;
    end else if (original.u_horizontal.valid_pipe[4]) begin
      row_counted <= 1'b1;
    end
  end

  // oldest first: the horizontal pipe, the vertical pipe, the port register, the spine
  assign valid_chain = {original.u_horizontal.valid_pipe[4:0], original.u_vertical.valid_pipe[3:0],
                        original.column_valid, spine_col_valid, 1'b0};
  assign sof_chain = {original.u_horizontal.u_flag_delay.stages[14], original.u_horizontal.u_flag_delay.stages[11],
                      original.u_horizontal.u_flag_delay.stages[8], original.u_horizontal.u_flag_delay.stages[5],
                      original.u_horizontal.u_flag_delay.stages[2],
                      original.u_vertical.u_flag_delay.stages[11], original.u_vertical.u_flag_delay.stages[8],
                      original.u_vertical.u_flag_delay.stages[5], original.u_vertical.u_flag_delay.stages[2],
                      original.column_sof, spine_col_sof, 1'b0};

  genvar stage;
  generate
    for (stage = 0; stage < 12; stage = stage + 1) begin : chain
      if (stage == 11) begin : oldest
        assign older_valid[stage] = 1'b0;
      end else begin : younger
        assign older_valid[stage] = |valid_chain[11:stage+1];
      end

      always @(*) begin
        if (checked && !row_counted) begin
          step_oldest_start: assert (!valid_chain[stage] || older_valid[stage] || sof_chain[stage]);
        end
      end
    end
  endgenerate

  always @(*) begin
    if (checked) begin
      step_in_flight: assert (row_counted || !columns_sent || (|valid_chain));
      step_original_reset: assert (row_counted || original.u_horizontal.row_y == 12'd0);
      step_mutant_reset: assert (row_counted || mutant.u_horizontal.row_y == 12'd8);
      step_row: assert (!row_counted || original.u_horizontal.row_y == mutant.u_horizontal.row_y);
    end
  end

endmodule
