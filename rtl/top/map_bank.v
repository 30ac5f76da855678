// One bank of the accumulation map: queue, read-modify-write pipeline and two SRAMs
//
// Every operation takes fixed slots: it starts on an even cycle, reads its word on the next
// odd cycle, gets the read word registered at the macro, forms the new word in cycle 3 and
// writes it on the following even cycle. The write word stays in its register until the next
// operation's cycle 3, so an operation whose word was written by the one two cycles ahead of
// it takes the whole word from that register instead of the stale read. Sweep steps and the
// clear pass use the same slots; a clear step reads nothing and writes a zero word.

module map_bank (
  input          clk_core,
  input          rst_n,
  input          odd_cycle,

  input          push,
  input  [42:0]  push_data,
  output         full,
  input          take_updates,

  input          sweep_issue,
  input          clear_issue,
  input  [8:0]   step_word,
  input  [1:0]   step_lane,

  input  [2:0]   decay,
  input  [16:0]  prune_threshold,
  input  [3:0]   max_age,
  input  [16:0]  confirm_threshold,
  input  [2:0]   confirm_frames,

  output         lamp_valid,
  output [63:0]  lamp_record,
  output         idle
);

  wire        queue_valid;
  wire [42:0] queue_data;
  wire        queue_pop;
  wire        start;

  // cycle 0 results, used in cycle 1
  reg         read_valid;
  reg         read_sweep;
  reg         read_clear;
  reg  [8:0]  read_word;
  reg  [1:0]  read_lane;
  reg  [31:0] read_addend;

  // cycle 1 results, used in cycle 2
  reg         fetch_valid;
  reg         fetch_sweep;
  reg         fetch_clear;
  reg  [8:0]  fetch_word;
  reg  [1:0]  fetch_lane;
  reg  [31:0] fetch_addend;
  wire        fetch_forward;

  // cycle 2 results, used in cycle 3
  reg         modify_valid;
  reg         modify_sweep;
  reg  [8:0]  modify_word;
  reg  [3:0]  modify_lane;
  reg  [31:0] modify_addend;
  reg         select_write;
  reg         select_low;
  reg         select_high;
  reg  [3:0]  pick_write;
  reg  [3:0]  pick_low;
  reg  [3:0]  pick_high;
  wire        hold_write;
  wire [3:0]  fetch_lane_bit;
  reg  [255:0] data_low;
  reg  [255:0] data_high;
  wire [255:0] base_word;
  wire [63:0]  base_record;
  wire [63:0]  new_record;
  wire         confirm;
  wire [255:0] new_word;

  // cycle 3 results, used in cycle 4
  reg         write_valid;
  reg  [8:0]  write_word;
  reg  [1:0]  write_lane;
  reg  [255:0] write_data;
  reg         write_lamp;

  wire         read_enable_low;
  wire         read_enable_high;
  wire         write_enable_low;
  wire         write_enable_high;
  wire [255:0] read_data_low;
  wire [255:0] read_data_high;

  map_queue #(.WIDTH(43)) u_queue (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  (push_data),
    .full       (full),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_data)
  );

  // cycle 0: take one operation on an even cycle
  assign queue_pop = take_updates & ~odd_cycle & queue_valid;
  assign start = queue_pop | sweep_issue | clear_issue;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= start;
    end
  end

  always @(posedge clk_core) begin
    if (start) begin
      read_sweep <= ~queue_pop;
      read_clear <= clear_issue;
      read_word <= queue_pop ? queue_data[42:34] : step_word;
      read_lane <= queue_pop ? queue_data[33:32] : step_lane;
      read_addend <= queue_data[31:0];
    end
  end

  // cycle 1: SRAM read
  assign read_enable_low = read_valid & ~read_clear & ~read_word[8];
  assign read_enable_high = read_valid & ~read_clear & read_word[8];

  always @(posedge clk_core) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
    end
  end

  always @(posedge clk_core) begin
    fetch_sweep <= read_sweep;
    fetch_clear <= read_clear;
    fetch_word <= read_word;
    fetch_lane <= read_lane;
    fetch_addend <= read_addend;
  end

  // cycle 2: read word registered at the macros, forwarding decided
  assign fetch_forward = write_valid & (write_word == fetch_word);

  always @(posedge clk_core) begin
    data_low <= read_data_low;
    data_high <= read_data_high;
  end

  always @(posedge clk_core) begin
    if (!rst_n) begin
      modify_valid <= 1'b0;
    end else begin
      modify_valid <= fetch_valid;
    end
  end

  // With no operation in cycle 3 the write register selects itself, so it holds its word.
  assign hold_write = ~fetch_valid | (~fetch_clear & fetch_forward);
  assign fetch_lane_bit = fetch_valid ? (4'd1 << fetch_lane) : 4'd0;

  always @(posedge clk_core) begin
    modify_sweep <= fetch_sweep;
    modify_word <= fetch_word;
    modify_lane <= fetch_lane_bit;
    modify_addend <= fetch_addend;
    select_write <= hold_write;
    select_low <= fetch_valid & ~fetch_clear & ~fetch_forward & ~fetch_word[8];
    select_high <= fetch_valid & ~fetch_clear & ~fetch_forward & fetch_word[8];
  end

  // record selects, one per source and lane, to keep the record path short
  always @(posedge clk_core) begin
    pick_write <= (fetch_valid & ~fetch_clear & fetch_forward) ? fetch_lane_bit : 4'd0;
    pick_low <= (fetch_valid & ~fetch_clear & ~fetch_forward & ~fetch_word[8]) ? fetch_lane_bit : 4'd0;
    pick_high <= (fetch_valid & ~fetch_clear & ~fetch_forward & fetch_word[8]) ? fetch_lane_bit : 4'd0;
  end

  // cycle 3: forwarding mux, lane select, record update
  assign base_word = ({256{select_write}} & write_data) | ({256{select_low}} & data_low) | ({256{select_high}} & data_high);

  assign base_record = ({64{pick_write[0]}} & write_data[63:0])
                     | ({64{pick_write[1]}} & write_data[127:64])
                     | ({64{pick_write[2]}} & write_data[191:128])
                     | ({64{pick_write[3]}} & write_data[255:192])
                     | ({64{pick_low[0]}} & data_low[63:0])
                     | ({64{pick_low[1]}} & data_low[127:64])
                     | ({64{pick_low[2]}} & data_low[191:128])
                     | ({64{pick_low[3]}} & data_low[255:192])
                     | ({64{pick_high[0]}} & data_high[63:0])
                     | ({64{pick_high[1]}} & data_high[127:64])
                     | ({64{pick_high[2]}} & data_high[191:128])
                     | ({64{pick_high[3]}} & data_high[255:192]);

  map_record_update u_update (
    .sweep             (modify_sweep),
    .record            (base_record),
    .add_score         (modify_addend[31:16]),
    .add_x             (modify_addend[15:9]),
    .add_y             (modify_addend[8:2]),
    .add_class         (modify_addend[1:0]),
    .decay             (decay),
    .prune_threshold   (prune_threshold),
    .max_age           (max_age),
    .confirm_threshold (confirm_threshold),
    .confirm_frames    (confirm_frames),
    .result            (new_record),
    .confirm           (confirm)
  );

  assign new_word[63:0] = modify_lane[0] ? new_record : base_word[63:0];
  assign new_word[127:64] = modify_lane[1] ? new_record : base_word[127:64];
  assign new_word[191:128] = modify_lane[2] ? new_record : base_word[191:128];
  assign new_word[255:192] = modify_lane[3] ? new_record : base_word[255:192];

  always @(posedge clk_core) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_lamp <= 1'b0;
    end else begin
      write_valid <= modify_valid;
      write_lamp <= modify_valid & confirm;
    end
  end

  always @(posedge clk_core) begin
    write_data <= new_word;
  end

  always @(posedge clk_core) begin
    if (modify_valid) begin
      write_word <= modify_word;
    end
  end

  always @(posedge clk_core) begin
    if (modify_valid) begin
      write_lane[1] <= modify_lane[2] | modify_lane[3];
      write_lane[0] <= modify_lane[1] | modify_lane[3];
    end
  end

  // cycle 4: SRAM write
  assign write_enable_low = write_valid & ~write_word[8];
  assign write_enable_high = write_valid & write_word[8];

  sram_256x256 u_sram_low (
    .clk           (clk_core),
    .read_enable   (read_enable_low),
    .read_address  (read_word[7:0]),
    .read_data     (read_data_low),
    .write_enable  (write_enable_low),
    .write_address (write_word[7:0]),
    .write_data    (write_data)
  );

  sram_256x256 u_sram_high (
    .clk           (clk_core),
    .read_enable   (read_enable_high),
    .read_address  (read_word[7:0]),
    .read_data     (read_data_high),
    .write_enable  (write_enable_high),
    .write_address (write_word[7:0]),
    .write_data    (write_data)
  );

  // lamp of a confirming sweep step
  assign lamp_valid = write_lamp;
  assign lamp_record = (write_lane == 2'd0) ? write_data[63:0]
                     : (write_lane == 2'd1) ? write_data[127:64]
                     : (write_lane == 2'd2) ? write_data[191:128]
                     : write_data[255:192];

  assign idle = ~queue_valid & ~read_valid & ~fetch_valid & ~modify_valid & ~write_valid;

endmodule
