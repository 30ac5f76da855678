// Lamp stream sink: drives lamp_tready and checks every beat in order

`timescale 1ns/1ps

module lamp_sink
  import bench_pkg::*;
(
  input  logic         clk,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  output logic         tready,
  input  logic         tlast,
  // high in a cycle whose edge must see no beat (core reset)
  input  logic         in_reset
);

  // ready patterns
  localparam int PATTERN_ALWAYS  = 0;
  localparam int PATTERN_RANDOM  = 1;
  localparam int PATTERN_STALLS  = 2;
  localparam int PATTERN_HELD    = 3;

  logic [128:0] expected [0:LAMP_DEPTH-1];

  // beats index .. limit-1 may arrive
  int index = 0;
  int limit = 0;

  // From frame loose_frame on only the form of the beats is checked: frame
  // numbers in order, and each summary counting the lamps before it.
  int loose_frame = 1 << 30;
  int loose_lamps = 0;
  int loose_frame_seen = 0;
  int lamps_by_frame [0:FRAME_DEPTH-1];

  int pattern = PATTERN_ALWAYS;
  int ready_percent = 100;
  int stall_min = 200;
  int stall_max = 3000;
  int run_min = 20;
  int run_max = 400;
  logic [31:0] random_state = 32'h5EED_1A4B;

  longint cycle = 0;
  longint last_beat_cycle = -1;
  longint last_summary_cycle = -1;
  int     summaries = 0;
  longint summary_cycle [0:FRAME_DEPTH-1];

  longint refused_cycles = 0;
  int     refusal = 0;
  int     longest_refusal = 0;

  int  stall_left = 0;
  int  run_left = 0;

  // previous edge left a beat waiting
  bit          waiting = 1'b0;
  logic [127:0] waiting_data;
  logic        waiting_last;

  initial begin
    tready = 1'b0;
  end

  task automatic load(input string path, input int count);
    $readmemh(path, expected);
    index = 0;
    limit = count;
  endtask

  task automatic load_empty();
    index = 0;
    limit = 0;
  endtask

  function automatic string describe(input logic [128:0] beat);
    if (beat[127]) begin
      return $sformatf("summary frame %0d lamps %0d (last %0b)", beat[111:96], beat[15:0], beat[128]);
    end
    return $sformatf("lamp frame %0d tile (%0d,%0d) color %0d score %0d hits %0d xsum %0d ysum %0d r/a/w %0d/%0d/%0d age %0d frames %0d (last %0b)",
                     beat[111:96], beat[71:64], beat[76:72], beat[81:80], beat[15:0], beat[20:16],
                     beat[32:21], beat[44:33], beat[48:45], beat[52:49], beat[56:53], beat[60:57],
                     beat[63:61], beat[128]);
  endfunction

  function automatic logic next_ready();
    case (pattern)
      PATTERN_RANDOM: begin
        return random_below(random_state, 100) < ready_percent;
      end
      PATTERN_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (run_left > 0) begin
          run_left--;
          return random_below(random_state, 100) < ready_percent;
        end
        stall_left = stall_min + random_below(random_state, stall_max - stall_min + 1);
        run_left   = run_min + random_below(random_state, run_max - run_min + 1);
        return 1'b0;
      end
      PATTERN_HELD: begin
        return 1'b0;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  task automatic check_form(input logic [128:0] beat);
    if (int'(beat[111:96]) != loose_frame_seen) begin
      fail($sformatf("lamp beat of frame %0d while frame %0d's list was expected: %s", beat[111:96],
                     loose_frame_seen, describe(beat)));
    end
    if (beat[128] !== beat[127]) begin
      fail($sformatf("lamp_tlast and bit 127 differ: %s", describe(beat)));
    end
    if (beat[128]) begin
      if (beat[126:112] !== 15'h0 || beat[95:16] !== 80'h0 || int'(beat[15:0]) != loose_lamps) begin
        fail($sformatf("summary beat after %0d lamps: %s (%033h)", loose_lamps, describe(beat), beat));
      end
      lamps_by_frame[loose_frame_seen] = loose_lamps;
      loose_frame_seen++;
      loose_lamps = 0;
    end else begin
      if (beat[126:112] !== 15'h0 || beat[95:82] !== 14'h0 || beat[79:77] !== 3'h0 || beat[20:16] == 5'h0) begin
        fail($sformatf("malformed lamp beat: %s (%033h)", describe(beat), beat));
      end
      loose_lamps++;
    end
  endtask

  always @(posedge clk) begin
    logic [128:0] seen;
    cycle++;

    // The reset synchronizer's own flops keep their start values for the first
    // two edges, so the stream is judged only once the reset has acted.
    if (cycle <= 2) begin
      waiting = 1'b0;
    end else if (in_reset === 1'b1) begin
      if (tvalid !== 1'b0) begin
        fail($sformatf("lamp_tvalid is %b at an edge while the core is in reset", tvalid));
      end
      waiting = 1'b0;
    end else begin

      // a valid beat holds until taken
      if (waiting) begin
        if (tvalid !== 1'b1) begin
          fail($sformatf("lamp_tvalid fell before the beat was taken (%s)",
                         describe({waiting_last, waiting_data})));
        end else if (tdata !== waiting_data || tlast !== waiting_last) begin
          fail($sformatf("lamp beat changed while waiting: was %s, now %s",
                         describe({waiting_last, waiting_data}), describe({tlast, tdata})));
        end
      end

      if (tvalid === 1'b1 && tready === 1'b1 && int'(tdata[111:96]) >= loose_frame) begin
        seen = {tlast, tdata};
        check_form(seen);
        last_beat_cycle = cycle;
        if (tlast === 1'b1) begin
          summaries++;
          last_summary_cycle = cycle;
          summary_cycle[int'(tdata[111:96]) % FRAME_DEPTH] = cycle;
        end
        waiting = 1'b0;
      end else if (tvalid === 1'b1 && tready === 1'b1) begin
        seen = {tlast, tdata};
        if (index >= limit) begin
          fail($sformatf("lamp beat %0d not expected: %s", index, describe(seen)));
        end else if (seen !== expected[index]) begin
          $display("expected beat %0d: %s", index, describe(expected[index]));
          $display("seen     beat %0d: %s", index, describe(seen));
          $display("expected %033h", expected[index]);
          $display("seen     %033h", seen);
          fail($sformatf("lamp beat %0d differs from the case", index));
        end
        index++;
        last_beat_cycle = cycle;
        if (tlast === 1'b1) begin
          summaries++;
          last_summary_cycle = cycle;
          summary_cycle[int'(tdata[111:96]) % FRAME_DEPTH] = cycle;
        end
        waiting = 1'b0;
      end else if (tvalid === 1'b1) begin
        waiting = 1'b1;
        waiting_data = tdata;
        waiting_last = tlast;
      end else begin
        waiting = 1'b0;
      end
    end

    if (tvalid === 1'b1 && tready !== 1'b1) begin
      refused_cycles++;
      refusal++;
      if (refusal > longest_refusal) begin
        longest_refusal = refusal;
      end
    end else begin
      refusal = 0;
    end

    tready <= next_ready();
  end

endmodule
