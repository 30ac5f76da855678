// New value of one map record, for a candidate update or a sweep step
//
// The sweep compares the score before its decay with thresholds that the map has translated
// into that domain, so the compares run beside the decay instead of after it.

module map_record_update (
  input         sweep,
  input  [63:0] record,

  input  [15:0] add_score,
  input  [6:0]  add_x,
  input  [6:0]  add_y,
  input  [1:0]  add_class,

  input  [2:0]  decay,
  input  [16:0] prune_threshold,
  input  [3:0]  max_age,
  input  [16:0] confirm_threshold,
  input  [2:0]  confirm_frames,

  output [63:0] result,
  output        confirm
);

  wire [15:0] score;
  wire [4:0]  hits;
  wire [11:0] xsum;
  wire [11:0] ysum;
  wire [3:0]  red;
  wire [3:0]  amber;
  wire [3:0]  white;
  wire [3:0]  age;
  wire [2:0]  frames;

  wire [16:0] score_sum;
  wire [15:0] update_score;
  wire [4:0]  update_hits;
  wire [12:0] xsum_sum;
  wire [12:0] ysum_sum;
  wire [11:0] update_xsum;
  wire [11:0] update_ysum;
  wire [3:0]  update_red;
  wire [3:0]  update_amber;
  wire [3:0]  update_white;
  wire [63:0] update_record;

  wire        empty;
  wire        hit;
  wire        halve;
  wire [2:0]  sweep_frames;
  wire [3:0]  sweep_age;
  wire [15:0] decay_step;
  wire [15:0] sweep_score;
  wire        prune;
  wire        sweep_confirm;
  wire [63:0] sweep_record;
  wire [63:0] sweep_result;

  assign score = record[15:0];
  assign hits = record[20:16];
  assign xsum = record[32:21];
  assign ysum = record[44:33];
  assign red = record[48:45];
  assign amber = record[52:49];
  assign white = record[56:53];
  assign age = record[60:57];
  assign frames = record[63:61];

  // candidate update
  assign score_sum = {1'b0, score} + {1'b0, add_score};
  assign update_score = score_sum[15:0] | {16{score_sum[16]}};
  assign update_hits = (hits == 5'd31) ? hits : hits + 5'd1;
  assign xsum_sum = {1'b0, xsum} + {6'd0, add_x};
  assign ysum_sum = {1'b0, ysum} + {6'd0, add_y};
  assign update_xsum = xsum_sum[11:0] | {12{xsum_sum[12]}};
  assign update_ysum = ysum_sum[11:0] | {12{ysum_sum[12]}};
  assign update_red = (add_class == 2'd1 && red != 4'd15) ? red + 4'd1 : red;
  assign update_amber = (add_class == 2'd2 && amber != 4'd15) ? amber + 4'd1 : amber;
  assign update_white = (add_class == 2'd3 && white != 4'd15) ? white + 4'd1 : white;
  assign update_record = {frames, 4'd0, update_white, update_amber, update_red, update_ysum, update_xsum, update_hits, update_score};

  // sweep step
  assign empty = (hits == 5'd0);
  assign hit = (age == 4'd0);
  assign halve = (hits >= 5'd8);
  assign sweep_frames = (hit && frames != 3'd7) ? frames + 3'd1 : frames;
  assign sweep_age = (age == 4'd15) ? age : age + 4'd1;
  assign decay_step = (decay == 3'd0) ? 16'd0 : (score >> decay);
  assign sweep_score = score - decay_step;
  assign prune = ({1'b0, score} < prune_threshold) | (sweep_age > max_age);
  assign sweep_confirm = ~prune & hit & ({1'b0, score} >= confirm_threshold) & (sweep_frames >= confirm_frames);

  assign sweep_record[15:0] = sweep_score;
  assign sweep_record[20:16] = halve ? {1'b0, hits[4:1]} : hits;
  assign sweep_record[32:21] = halve ? {1'b0, xsum[11:1]} : xsum;
  assign sweep_record[44:33] = halve ? {1'b0, ysum[11:1]} : ysum;
  assign sweep_record[48:45] = halve ? {1'b0, red[3:1]} : red;
  assign sweep_record[52:49] = halve ? {1'b0, amber[3:1]} : amber;
  assign sweep_record[56:53] = halve ? {1'b0, white[3:1]} : white;
  assign sweep_record[60:57] = sweep_age;
  assign sweep_record[63:61] = sweep_frames;

  assign sweep_result = empty ? record : (prune ? 64'd0 : sweep_record);

  assign result = sweep ? sweep_result : update_record;
  assign confirm = sweep & ~empty & sweep_confirm;

endmodule
