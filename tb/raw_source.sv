// Raw tap source: replays a case's beats with a chosen valid pattern

`timescale 1ns/1ps

module raw_source
  import bench_pkg::*;
(
  input  logic        clk,
  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  output logic        tuser,
  input  logic        tready
);

  // valid patterns
  localparam int PATTERN_ALWAYS = 0;
  localparam int PATTERN_RANDOM = 1;
  localparam int PATTERN_BURSTS = 2;

  logic [65:0] beats [0:RAW_DEPTH-1];
  int beat_count = 0;

  // replay window: beats next .. stop-1
  int  next = 0;
  int  stop = 0;
  int  pattern = PATTERN_ALWAYS;
  int  valid_percent = 100;
  int  burst_length = 64;
  int  gap_length = 16;
  logic [31:0] random_state = 32'h0BAD_CAFE;

  // taken beats
  longint cycle = 0;
  int unsigned taken = 0;
  longint frame_start_cycle = -1;
  int     frame_start_index = -1;

  // frame statistics for the pixel rate
  bit     rate_enable = 1'b0;
  bit     rate_in_frame = 1'b0;
  longint rate_first = 0;
  longint rate_last = 0;
  longint rate_beats = 0;
  longint rate_columns = 0;
  longint rate_cycles = 0;
  int     rate_frames = 0;

  // cycle of the last beat taken in each frame since the last restart
  longint frame_last_cycle [0:FRAME_DEPTH-1];
  int     frame_index = -1;

  int burst_position = 0;

  initial begin
    tvalid = 1'b0;
    tdata  = 64'h0;
    tlast  = 1'b0;
    tuser  = 1'b0;
  end

  task automatic load(input string path, input int count);
    $readmemh(path, beats);
    beat_count = count;
    next = 0;
    stop = 0;
  endtask

  function automatic bit beat_user(input int index);
    return beats[index][65];
  endfunction

  function automatic bit beat_last(input int index);
    return beats[index][64];
  endfunction

  // index of the first beat of frame number frame (counting raw_tuser beats)
  function automatic int frame_start(input int frame);
    int seen;
    seen = -1;
    for (int index = 0; index < beat_count; index++) begin
      if (beats[index][65]) begin
        seen++;
        if (seen == frame) begin
          return index;
        end
      end
    end
    return beat_count;
  endfunction

  // index of the next raw_tuser beat at or after index
  function automatic int next_frame_start(input int index);
    for (int scan = index; scan < beat_count; scan++) begin
      if (beats[scan][65]) begin
        return scan;
      end
    end
    return beat_count;
  endfunction

  function automatic bit idle();
    return (tvalid !== 1'b1) && (next >= stop);
  endfunction

  function automatic bit pattern_allows();
    case (pattern)
      PATTERN_RANDOM: begin
        return random_below(random_state, 100) < valid_percent;
      end
      PATTERN_BURSTS: begin
        burst_position++;
        if (burst_position >= burst_length + gap_length) begin
          burst_position = 0;
        end
        return burst_position < burst_length;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  task automatic rate_close_frame();
    if (rate_in_frame) begin
      rate_columns += 4 * rate_beats;
      rate_cycles  += rate_last + 3 - rate_first + 1;
      rate_frames++;
      rate_in_frame = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    bit hold;
    cycle++;

    // beat taken
    if (tvalid === 1'b1 && tready === 1'b1) begin
      taken++;
      if (tuser) begin
        frame_index++;
        frame_start_cycle = cycle;
        frame_start_index = next;
        if (rate_enable) begin
          rate_close_frame();
          rate_in_frame = 1'b1;
          rate_first = cycle;
          rate_beats = 0;
        end
      end
      if (rate_in_frame) begin
        rate_beats++;
        rate_last = cycle;
      end
      if (frame_index >= 0 && frame_index < FRAME_DEPTH) begin
        frame_last_cycle[frame_index] = cycle;
      end
      next++;
    end

    // next beat, held until taken
    hold = (tvalid === 1'b1) && (tready !== 1'b1);
    if (!hold) begin
      if (next < stop && next < beat_count
          && pattern_allows()) begin
        tvalid <= 1'b1;
        tdata  <= beats[next][63:0];
        tlast  <= beats[next][64];
        tuser  <= beats[next][65];
      end else begin
        tvalid <= 1'b0;
        tdata  <= 64'h0;
        tlast  <= 1'b0;
        tuser  <= 1'b0;
      end
    end
  end

endmodule
