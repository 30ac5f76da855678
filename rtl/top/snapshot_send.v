// Core side of the snapshot handshake
//
// The frame's counts are copied when the map writes the summary beat, provided the previous
// snapshot has finished its handshake. Otherwise they are not copied and the next snapshot
// carries the missed flag.

module snapshot_send (
  input  wire         clk_core,
  input  wire         rst_n,

  input  wire         summary_written,
  input  wire [15:0]  frame_number,
  input  wire [2:0]   frame_flags,
  input  wire [15:0]  frame_candidates,
  input  wire [15:0]  frame_duplicates,
  input  wire [15:0]  frame_out_of_band,
  input  wire [15:0]  frame_lamps,
  input  wire [63:0]  frame_drops,

  output reg          snapshot_request,
  input  wire         snapshot_acknowledge,
  output reg  [147:0] snapshot_data
);

  reg  missed;
  wire acknowledge_sync;
  wire capture;

  sync_2ff u_acknowledge_sync (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .data_in  (snapshot_acknowledge),
    .data_out (acknowledge_sync)
  );

  assign capture = summary_written & ~snapshot_request & ~acknowledge_sync;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
      missed <= 1'b0;
    end else begin
      if (capture) begin
        snapshot_request <= 1'b1;
        missed <= 1'b0;
      end else begin
        if (acknowledge_sync) begin
          snapshot_request <= 1'b0;
        end
        if (summary_written) begin
          missed <= 1'b1;
        end
      end
    end
  end

  // snapshot layout as in the SNAP registers
  always @(posedge clk_core) begin
    if (capture) begin
      snapshot_data <= {frame_drops, frame_lamps, frame_out_of_band, frame_duplicates, frame_candidates,
                        frame_flags, missed, frame_number};
    end
  end

endmodule
