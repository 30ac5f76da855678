// Line store rule: the first column after a core reset carries the frame start

module line_store_start_formal (
  input          clk_core,
  input          rst_n,

  input  [63:0]  raw_tdata,
  input          raw_tvalid,
  input          raw_tlast,
  input          raw_tuser,

  input  [11:0]  frame_width,
  input  [11:0]  frame_height,
  input  [39:0]  wb_gains,
  input          config_valid,
  input          hold_frame_start,
  input          markers_in
);

  reg  started = 1'b0;
  reg  columns_sent = 1'b0;

  wire col_valid;
  wire col_sof;

  // core reset in the first cycle, free afterwards
  always @(posedge clk_core) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  line_store u_line_store (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .raw_tdata        (raw_tdata),
    .raw_tvalid       (raw_tvalid),
    .raw_tlast        (raw_tlast),
    .raw_tuser        (raw_tuser),
    .raw_tready       (),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .wb_gains         (wb_gains),
    .config_valid     (config_valid),
    .hold_frame_start (hold_frame_start),
    .markers_in       (markers_in),
    .col_valid        (col_valid),
    .col_sof          (col_sof),
    .col_sol          (),
    .col_eof          (),
    .col_data         (),
    .between_frames   (),
    .markers_done     (),
    .frame_flags      ()
  );

  // a column has left since the last reset
  always @(posedge clk_core) begin
    if (!rst_n) begin
      columns_sent <= 1'b0;
    end else if (col_valid) begin
      columns_sent <= 1'b1;
    end
  end

  always @(*) begin
    if (started) begin
      assert (!col_valid || columns_sent || col_sof);
    end
  end

  // steps of the induction: the oldest pixel in flight is the frame start, and with
  // none in flight the position is still (0, 0)
  wire pending = started && !columns_sent && !col_valid;
  wire d_valid = u_line_store.u_row_store.d_valid;
  wire w_valid = u_line_store.u_row_store.w_valid;
  wire m_valid = u_line_store.u_row_store.m_valid;
  wire pixel_valid = u_line_store.u_unpacker.pixel_valid;

  always @(*) begin
    if (pending) begin
      assert (!d_valid || u_line_store.u_row_store.d_sof);
      assert (d_valid || !w_valid || u_line_store.u_row_store.w_sof);
      assert (d_valid || w_valid || !m_valid || u_line_store.u_row_store.m_sof);
      assert (d_valid || w_valid || m_valid || !pixel_valid || u_line_store.u_unpacker.pixel_sof);
      assert (d_valid || w_valid || m_valid || pixel_valid ||
              (u_line_store.u_unpacker.x == 12'd0 && u_line_store.u_unpacker.y == 12'd0));
    end
  end

endmodule
