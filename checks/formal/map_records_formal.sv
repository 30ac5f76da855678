// Map rule: a record with hits always has a score, in every word that the sweep can read

module map_records_formal (
  input          clk_core,
  input          rst_n,

  input          in_valid,
  input  [50:0]  in_data,
  input  [11:0]  band_top,
  input  [11:0]  frame_width,
  input  [15:0]  confirm_score,
  input  [2:0]   confirm_frames,
  input  [15:0]  prune_score,
  input  [3:0]   max_age,
  input  [2:0]   decay,
  input          clear_start,
  input          lamp_tready
);

  localparam [2:0] STATE_CLEAR = 3'd0;
  localparam [2:0] STATE_SWEEP = 3'd3;
  localparam [2:0] STATE_SETTLE = 3'd5;

  reg        started = 1'b0;
  reg        cleared;
  reg  [9:0] clear_word;

  // no record with hits and a score of 0
  function automatic kept(input [255:0] word);
    integer lane;
    begin
      kept = 1'b1;
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (word[64*lane+16 +: 5] != 5'd0 && word[64*lane +: 16] == 16'd0) begin
          kept = 1'b0;
        end
      end
    end
  endfunction

  // core reset in the first cycle, free afterwards
  always @(posedge clk_core) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // A candidate's response is its peak's DoG value, which the local maximum passes only
  // above a threshold of 0 or more, so it is at least 1.
  always @(*) begin
    if (in_valid && !in_data[50]) begin
      assume (in_data[17:2] != 16'd0);
    end
  end

  accumulation_map u_map (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_ready          (),
    .in_data           (in_data),
    .band_top          (band_top),
    .frame_width       (frame_width),
    .confirm_score     (confirm_score),
    .confirm_frames    (confirm_frames),
    .prune_score       (prune_score),
    .max_age           (max_age),
    .decay             (decay),
    .clear_start       (clear_start),
    .clear_busy        (),
    .lamp_tdata        (),
    .lamp_tvalid       (),
    .lamp_tready       (lamp_tready),
    .lamp_tlast        (),
    .summary_written   (),
    .frame_number      (),
    .frame_lamps       (),
    .frame_out_of_band (),
    .idle              ()
  );

  // The clear pass steps through words 0 to 479 of every bank in order, and the map leaves it
  // only after its last write, so from then on every word that the sweep reads was written
  // after the reset.
  always @(posedge clk_core) begin
    if (!rst_n || u_map.state != STATE_CLEAR) begin
      clear_word <= 10'd0;
    end else if (u_map.clear_issue) begin
      clear_word <= clear_word + 10'd1;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_n) begin
      cleared <= 1'b0;
    end else if (u_map.state == STATE_SETTLE && u_map.banks_idle) begin
      cleared <= 1'b1;
    end
  end

  always @(*) begin
    if (started && rst_n && u_map.state == STATE_CLEAR) begin
      step_clear_word: assert (clear_word < 10'd480 && u_map.step_index == {clear_word[8:0], 2'd0});
    end
    if (started && rst_n && u_map.state == STATE_SWEEP) begin
      step_sweep_index: assert (u_map.step_index < 11'd1920);
    end
  end

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : bank_check

      // Read data comes from the free macros. After the clear pass a word of the sweep's
      // range holds what the bank last wrote there, which the step below keeps.
      always @(*) begin
        if (started && cleared) begin
          if (u_map.bank_slice[b].u_bank.modify_valid && u_map.bank_slice[b].u_bank.select_low) begin
            assume (kept(u_map.bank_slice[b].u_bank.data_low));
          end
          if (u_map.bank_slice[b].u_bank.modify_valid && u_map.bank_slice[b].u_bank.select_high
              && u_map.bank_slice[b].u_bank.modify_word < 9'd480) begin
            assume (kept(u_map.bank_slice[b].u_bank.data_high));
          end
        end
      end

      // a sweep step only reads kept records
      always @(*) begin
        if (started && rst_n && u_map.bank_slice[b].u_bank.modify_valid && u_map.bank_slice[b].u_bank.modify_sweep) begin
          swept_record_kept: assert (kept({192'd0, u_map.bank_slice[b].u_bank.base_record}));
        end
      end

      // steps: every word written in the sweep's range is kept, and updates add a response
      always @(*) begin
        if (started && rst_n) begin
          if (u_map.state != STATE_CLEAR && u_map.state != STATE_SETTLE) begin
            step_cleared: assert (cleared);
          end
          if (cleared && u_map.bank_slice[b].u_bank.write_word < 9'd480) begin
            step_write_kept: assert (kept(u_map.bank_slice[b].u_bank.write_data));
          end
          if (u_map.bank_slice[b].u_bank.read_valid && u_map.bank_slice[b].u_bank.read_sweep) begin
            step_read_word: assert (u_map.bank_slice[b].u_bank.read_word < 9'd480);
          end
          if (u_map.bank_slice[b].u_bank.fetch_valid && u_map.bank_slice[b].u_bank.fetch_sweep) begin
            step_fetch_word: assert (u_map.bank_slice[b].u_bank.fetch_word < 9'd480);
          end
          if (u_map.bank_slice[b].u_bank.modify_valid && u_map.bank_slice[b].u_bank.modify_sweep) begin
            step_modify_word: assert (u_map.bank_slice[b].u_bank.modify_word < 9'd480);
          end
          step_queue_count: assert (u_map.bank_slice[b].u_bank.u_queue.count <= 3'd4);
          step_queue_pointers: assert (u_map.bank_slice[b].u_bank.u_queue.write_pointer
                                       == u_map.bank_slice[b].u_bank.u_queue.read_pointer + u_map.bank_slice[b].u_bank.u_queue.count[1:0]);
          if (u_map.bank_slice[b].u_bank.modify_valid && !u_map.bank_slice[b].u_bank.modify_sweep) begin
            step_modify_addend: assert (u_map.bank_slice[b].u_bank.modify_addend[31:16] != 16'd0);
          end
          if (u_map.bank_slice[b].u_bank.fetch_valid && !u_map.bank_slice[b].u_bank.fetch_sweep) begin
            step_fetch_addend: assert (u_map.bank_slice[b].u_bank.fetch_addend[31:16] != 16'd0);
          end
          if (u_map.bank_slice[b].u_bank.read_valid && !u_map.bank_slice[b].u_bank.read_sweep) begin
            step_read_addend: assert (u_map.bank_slice[b].u_bank.read_addend[31:16] != 16'd0);
          end
        end
      end

      genvar e;
      for (e = 0; e < 4; e = e + 1) begin : entry_check
        localparam [1:0] ENTRY = e;

        always @(*) begin
          if (started && rst_n
              && ((ENTRY - u_map.bank_slice[b].u_bank.u_queue.read_pointer) < u_map.bank_slice[b].u_bank.u_queue.count[1:0]
                  || u_map.bank_slice[b].u_bank.u_queue.count[2])) begin
            step_queue_addend: assert (u_map.bank_slice[b].u_bank.u_queue.entry[e][31:16] != 16'd0);
          end
        end
      end
    end
  endgenerate

  // the input buffer holds candidates with a response
  always @(*) begin
    if (started && rst_n) begin
      if (u_map.u_input.main_valid && !u_map.u_input.main_data[50]) begin
        step_head_response: assert (u_map.u_input.main_data[17:2] != 16'd0);
      end
      if (u_map.u_input.spare_valid && !u_map.u_input.spare_data[50]) begin
        step_spare_response: assert (u_map.u_input.spare_data[17:2] != 16'd0);
      end
    end
  end

endmodule
