// Raw tap unpacker and frame sequencer
//
// A beat is taken into the beat register and its four pixels are issued one a cycle, so
// raw_tready is high for one cycle in four while a line streams and the next beat lands as
// the last lane leaves. The sequencer keeps the pixel position, fills short lines and frames
// that end early with zero pixels, discards the tail of long lines and every beat outside a
// frame, and holds a first beat until the previous frame's markers are in.
//
// raw_tready rises only for a beat that was already valid in the cycle before, so the
// sequencer knows from a register whether the beat that it is about to take is a first
// beat: a valid beat holds until taken. A first beat is taken only where it starts a frame
// at once (or is discarded while the configuration is invalid). One that arrives in mid-frame
// stays at the port through the zero fill, and one that arrives before the start conditions
// hold stays there until they do, so that a frame once started is never stalled inside.

module raw_unpacker (
  input  wire        clk_core,
  input  wire        rst_n,

  input  wire [63:0] raw_tdata,
  input  wire        raw_tvalid,
  input  wire        raw_tlast,
  input  wire        raw_tuser,
  output reg         raw_tready,

  input  wire [11:0] frame_width,
  input  wire [11:0] frame_height,
  input  wire [39:0] wb_gains,
  input  wire        config_valid,
  input  wire        hold_frame_start,
  input  wire        markers_in,

  output reg         pixel_valid,
  output reg  [11:0] pixel_value,
  output reg  [9:0]  pixel_gain,
  output reg         pixel_sof,
  output reg         pixel_sol,
  output reg         pixel_eof,
  output reg  [1:0]  pixel_lane,
  output reg  [10:0] pixel_word,
  output reg         pixel_group_last,
  output reg  [2:0]  pixel_rows,

  output wire        frame_idle,
  output reg         markers_done,
  output reg  [2:0]  frame_flags
);

  // beat register
  reg  [47:0] beat_pixels;
  reg         beat_last;
  reg         beat_user;
  reg         beat_valid;
  reg         beat_busy;
  reg         beat_discard;
  reg  [1:0]  beat_lane;

  // frame position
  reg         in_frame;
  reg         fill;
  reg         fill_ends_frame;
  reg         long_discard;
  reg  [11:0] x;
  reg  [1:0]  x_lane;
  reg  [10:0] x_word;
  reg  [11:0] y;
  reg  [2:0]  rows;
  reg  [11:0] third_last_x;
  reg  [11:0] third_last_y;
  reg         x_last;
  reg         x_second_last;
  reg         y_last;
  reg         y_second_last;
  reg  [2:0]  flags_frame;
  reg  [1:0]  ready_quiet;
  reg         port_valid;
  reg         port_user;

  wire        take;
  wire        classify;
  wire        class_early;
  wire        class_start;
  wire        class_drop_user;
  wire        class_long;
  wire        class_pixels;
  wire        class_drop;
  wire        class_any;
  wire        issue_beat;
  wire        drop_lane;
  wire        pixel_now;
  wire [1:0]  lane;
  wire [11:0] lane_pixel;
  wire        line_end;
  wire        frame_end;
  wire        lane_final;
  wire        beat_done;
  wire        short_line;
  wire        long_line;
  reg  [9:0]  gain;

  // next state
  reg         beat_valid_next;
  reg         beat_busy_next;
  reg         beat_discard_next;
  reg  [1:0]  beat_lane_next;
  reg         in_frame_next;
  reg         fill_next;
  reg         fill_ends_frame_next;
  reg         long_discard_next;
  reg  [11:0] x_next;
  reg  [1:0]  x_lane_next;
  reg  [10:0] x_word_next;
  reg  [11:0] y_next;
  reg  [2:0]  rows_next;
  reg         x_last_next;
  reg         x_second_last_next;
  reg         y_last_next;
  reg         y_second_last_next;
  reg         markers_done_next;

  wire        release_next;
  wire        fill_clear_next;
  wire        pixel_lane3_next;
  wire        frame_end_next;
  wire        long_after_next;
  wire        start_ok_next;
  wire        want_next;

  assign take = raw_tready & raw_tvalid;

  // Beat classification. A first beat is taken only under the start conditions, outside a
  // frame, so it starts a frame or is discarded as it lands, whatever a commit request does
  // after the decision to take it. A first beat that waits at the port in mid-frame ends the
  // frame once the beat register is empty (early frame start).
  assign classify = beat_valid & ~beat_busy & ~fill;
  assign class_early = in_frame & ~fill & ~beat_valid & port_valid & port_user;
  assign class_start = classify & beat_user & config_valid;
  assign class_drop_user = classify & beat_user & ~config_valid;
  assign class_long = classify & ~beat_user & long_discard;
  assign class_pixels = classify & ~beat_user & ~long_discard & in_frame;
  assign class_drop = classify & ~beat_user & ~long_discard & ~in_frame;
  assign class_any = class_start | class_drop_user | class_long | class_pixels | class_drop;

  // this cycle's action
  assign issue_beat = class_start | class_pixels | (beat_busy & ~beat_discard);
  assign drop_lane = class_drop_user | class_long | class_drop | (beat_busy & beat_discard);
  assign pixel_now = issue_beat | fill;
  assign lane = beat_busy ? beat_lane : 2'd0;
  assign lane_pixel = beat_pixels[12*lane +: 12];
  assign line_end = x_last;
  assign frame_end = line_end & (y_last | (fill & fill_ends_frame));
  assign lane_final = (lane == 2'd3);
  assign beat_done = (issue_beat | drop_lane) & lane_final;
  assign short_line = issue_beat & lane_final & beat_last & ~line_end;
  assign long_line = issue_beat & lane_final & ~beat_last & line_end;

  // sequencer next state
  always @(*) begin
    beat_valid_next = beat_valid;
    beat_busy_next = beat_busy;
    beat_discard_next = beat_discard;
    beat_lane_next = beat_lane;
    in_frame_next = in_frame;
    fill_next = fill;
    fill_ends_frame_next = fill_ends_frame;
    long_discard_next = long_discard;
    x_next = x;
    x_lane_next = x_lane;
    x_word_next = x_word;
    y_next = y;
    rows_next = rows;
    x_last_next = x_last;
    x_second_last_next = x_second_last;
    y_last_next = y_last;
    y_second_last_next = y_second_last;
    markers_done_next = markers_done;

    if (class_any) begin
      beat_busy_next = 1'b1;
      beat_discard_next = ~(class_start | class_pixels);
      beat_lane_next = 2'd1;
    end else if (beat_busy) begin
      beat_lane_next = beat_lane + 2'd1;
    end

    if (beat_done) begin
      beat_valid_next = 1'b0;
      beat_busy_next = 1'b0;
    end

    if (class_start) begin
      in_frame_next = 1'b1;
    end

    if (class_start) begin
      markers_done_next = 1'b0;
    end else if (markers_in) begin
      markers_done_next = 1'b1;
    end

    if (class_early) begin
      fill_next = 1'b1;
      fill_ends_frame_next = 1'b1;
    end

    if (short_line) begin
      fill_next = 1'b1;
    end

    if ((classify & beat_user) | class_early) begin
      long_discard_next = 1'b0;
    end else if (class_long & beat_last) begin
      long_discard_next = 1'b0;
    end else if (long_line) begin
      long_discard_next = 1'b1;
    end

    // Position. The last and second-last flags stand for compares of x and y with the frame
    // size, which would otherwise sit in the path to raw_tready.
    if (pixel_now) begin
      if (line_end) begin
        x_next = 12'd0;
        x_lane_next = 2'd0;
        x_word_next = 11'd0;
        x_last_next = 1'b0;
        x_second_last_next = 1'b0;
        fill_next = 1'b0;
        if (frame_end) begin
          y_next = 12'd0;
          rows_next = 3'd0;
          y_last_next = 1'b0;
          y_second_last_next = 1'b0;
          in_frame_next = 1'b0;
          fill_ends_frame_next = 1'b0;
        end else begin
          y_next = y + 12'd1;
          y_last_next = y_second_last;
          y_second_last_next = (y == third_last_y);
          if (rows != 3'd6) begin
            rows_next = rows + 3'd1;
          end
        end
      end else begin
        x_next = x + 12'd1;
        x_last_next = x_second_last;
        x_second_last_next = (x == third_last_x);
        if (x_lane == 2'd2) begin
          x_lane_next = 2'd0;
          x_word_next = x_word + 11'd1;
        end else begin
          x_lane_next = x_lane + 2'd1;
        end
      end
    end
  end

  // Ready is registered, so it is set one cycle ahead from the state that the next cycle will
  // hold and from the beat that waits at the port: the beat register must be free by the end
  // of that cycle and no fill may follow; a beat without raw_tuser must continue the frame or
  // its discarded tail, or be discarded outside a frame, and a first beat must find the
  // previous frame's markers in and no commit pending or being applied. After each cycle with
  // ready high it stays low for three, so the stream switch never sees it high more than one
  // cycle in four.
  assign pixel_lane3_next = beat_busy_next & ~beat_discard_next & (beat_lane_next == 2'd3);
  assign release_next = ~beat_valid_next
                      | (beat_busy_next & (beat_lane_next == 2'd3) & ~(pixel_lane3_next & beat_last & ~x_last_next));
  assign fill_clear_next = ~fill_next | x_last_next;
  assign frame_end_next = x_last_next
                        & ((fill_next & (y_last_next | fill_ends_frame_next)) | (pixel_lane3_next & y_last_next));
  assign long_after_next = long_discard_next | (pixel_lane3_next & x_last_next & ~beat_last);
  assign start_ok_next = markers_done_next & ~hold_frame_start;
  assign want_next = port_valid
                   & (port_user ? start_ok_next
                                : ((in_frame_next & ~frame_end_next) | long_after_next | start_ok_next));

  // sequencer registers
  always @(posedge clk_core) begin
    if (!rst_n) begin
      raw_tready <= 1'b0;
      ready_quiet <= 2'd0;
      beat_valid <= 1'b0;
      beat_busy <= 1'b0;
      beat_discard <= 1'b0;
      beat_lane <= 2'd0;
      in_frame <= 1'b0;
      fill <= 1'b0;
      fill_ends_frame <= 1'b0;
      long_discard <= 1'b0;
      x <= 12'd0;
      x_lane <= 2'd0;
      x_word <= 11'd0;
      y <= 12'd0;
      rows <= 3'd0;
      x_last <= 1'b0;
      x_second_last <= 1'b0;
      y_last <= 1'b0;
      y_second_last <= 1'b0;
      markers_done <= 1'b1;
      port_valid <= 1'b0;
    end else begin
      raw_tready <= ~raw_tready & (ready_quiet == 2'd0) & release_next & fill_clear_next & want_next;
      port_valid <= raw_tvalid & ~raw_tready;
      if (raw_tready) begin
        ready_quiet <= 2'd2;
      end else if (ready_quiet != 2'd0) begin
        ready_quiet <= ready_quiet - 2'd1;
      end
      beat_valid <= take | beat_valid_next;
      beat_busy <= ~take & beat_busy_next;
      beat_discard <= beat_discard_next;
      beat_lane <= take ? 2'd0 : beat_lane_next;
      in_frame <= in_frame_next;
      fill <= fill_next;
      fill_ends_frame <= fill_ends_frame_next;
      long_discard <= long_discard_next;
      x <= x_next;
      x_lane <= x_lane_next;
      x_word <= x_word_next;
      y <= y_next;
      rows <= rows_next;
      x_last <= x_last_next;
      x_second_last <= x_second_last_next;
      y_last <= y_last_next;
      y_second_last <= y_second_last_next;
      markers_done <= markers_done_next;
    end
  end

  // Beat data load whenever ready is high, valid or not, so that raw_tvalid reaches only the
  // few control flops.
  always @(posedge clk_core) begin
    if (raw_tready) begin
      beat_pixels <= {raw_tdata[59:48], raw_tdata[43:32], raw_tdata[27:16], raw_tdata[11:0]};
      beat_last <= raw_tlast;
      beat_user <= raw_tuser;
    end
  end

  // The beat that waits at the port: valid in this cycle and not taken, so it is still there
  // in the next.
  always @(posedge clk_core) begin
    port_user <= raw_tuser;
  end

  // Frame size, stable between commits. Both flags are low at x = 0 and y = 0 for any
  // size of at least 16, so a new size needs no other update.
  always @(posedge clk_core) begin
    third_last_x <= frame_width - 12'd3;
    third_last_y <= frame_height - 12'd3;
  end

  // frame error flags
  always @(posedge clk_core) begin
    if (!rst_n) begin
      flags_frame <= 3'd0;
      frame_flags <= 3'd0;
    end else begin
      if (markers_in) begin
        frame_flags <= flags_frame;
        flags_frame <= 3'd0;
      end else begin
        flags_frame <= flags_frame | {class_early, class_long, short_line};
      end
    end
  end

  // gain of the Bayer phase
  always @(*) begin
    case ({y[0], x[0]})
      2'd0: gain = wb_gains[9:0];
      2'd1: gain = wb_gains[19:10];
      2'd2: gain = wb_gains[29:20];
      default: gain = wb_gains[39:30];
    endcase
  end

  // issued pixel
  always @(posedge clk_core) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= pixel_now;
    end
  end

  always @(posedge clk_core) begin
    pixel_value <= fill ? 12'd0 : lane_pixel;
    pixel_gain <= gain;
    pixel_sof <= (x == 12'd0) & (y == 12'd0);
    pixel_sol <= (x == 12'd0);
    pixel_eof <= frame_end;
    pixel_lane <= x_lane;
    pixel_word <= x_word;
    pixel_group_last <= (x_lane == 2'd2) | line_end;
    pixel_rows <= rows;
  end

  // A first beat counts as part of its frame from the cycle in which it is taken, so a commit
  // cannot start between the decision to take it and the frame start.
  assign frame_idle = ~in_frame & ~fill & ~raw_tready & ~(beat_valid & beat_user);

endmodule
