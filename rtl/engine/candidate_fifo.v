// Candidate FIFO, drop counter and end-of-frame marker

// A candidate is written only while the FIFO holds at most six entries, so an
// entry stays free for the frame's marker; otherwise it is dropped and
// counted. The marker follows the end-of-frame column in the first cycle
// without a candidate and carries the frame's drop count. The engine sees
// cand_ready one cycle late through its port register, so it offers an item
// only when the receiver's ready is known to be high: ready was high two
// cycles before and nothing was offered since. A skid buffer's ready falls
// only after it takes an item, so every offer is taken.
module candidate_fifo (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        candidate_valid,
  input  wire [49:0] candidate_data,
  input  wire        frame_end,
  input  wire        link_ready,
  output reg         out_valid,
  output reg  [50:0] out_data
);

  reg  [2:0]  write_pointer;
  reg  [2:0]  read_pointer;
  reg  [3:0]  count;
  reg  [15:0] drop_count;
  reg         marker_pending;
  reg         offered_before;
  wire        candidate_write;
  wire        candidate_drop;
  wire        marker_write;
  wire        push;
  wire        pop;
  wire [50:0] push_data;
  wire [50:0] head;
  wire [407:0] entries;

  assign candidate_write = candidate_valid && count <= 4'd6;
  assign candidate_drop = candidate_valid && count > 4'd6;
  assign marker_write = marker_pending && !candidate_valid && count != 4'd8;
  assign push = candidate_write || marker_write;
  assign pop = link_ready && !out_valid && !offered_before && count != 4'd0;
  assign push_data = marker_write ? {1'b1, 34'd0, drop_count} : {1'b0, candidate_data};

  // storage
  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : entry
      wire       entry_clock;
      reg [50:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_pointer == index),
        .test_enable (scan_en),
        .gated_clock (entry_clock)
      );

      always @(posedge entry_clock) begin
        value <= push_data;
      end

      assign entries[51*index +: 51] = value;
    end
  endgenerate

  assign head = entries[51*read_pointer +: 51];

  // pointers and count
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (push && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !push) begin
        count <= count - 4'd1;
      end
    end
  end

  // drops and marker
  always @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
      marker_pending <= 1'b0;
    end else begin
      if (marker_write) begin
        drop_count <= 16'd0;
      end else if (candidate_drop && drop_count != 16'hffff) begin
        drop_count <= drop_count + 16'd1;
      end
      if (frame_end) begin
        marker_pending <= 1'b1;
      end else if (marker_write) begin
        marker_pending <= 1'b0;
      end
    end
  end

  // output register
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      offered_before <= 1'b0;
      out_data <= 51'd0;
    end else begin
      out_valid <= pop;
      offered_before <= out_valid;
      out_data <= pop ? head : 51'd0;
    end
  end

endmodule
