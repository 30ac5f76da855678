// Store of the two previous DoG rows

// Each row is held in a pair of 256x128 macros, eight values a word. The value
// of column x (slot x-6, since columns below 6 never reach a candidate window)
// is collected into a word register and written when its word is full. The
// last partial word of a row is written at the start of the next row, when
// the two stores also swap roles. Reads run one word ahead of the row: word 0
// at column 1, word w+1 at the first slot of word w. A macro is therefore
// never read and written in one cycle, and a word is read before it is
// overwritten.
module dog_buffer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        dog_valid,
  input  wire [15:0] dog_value,
  input  wire [11:0] column_x,
  output wire [15:0] row_above,
  output wire [15:0] row_above_two
);

  wire [11:0]  slot;
  wire         slot_used;
  wire [2:0]   lane;
  wire [8:0]   word;
  wire [8:0]   next_word;
  wire         line_start;
  wire         first_read;
  wire         word_start;
  wire         word_end;
  wire         advance;

  reg          write_row;
  reg  [8:0]   last_word;
  reg  [127:0] assembly;
  reg  [7:0]   address;
  reg  [1:0]   read_request_row0;
  reg  [1:0]   read_request_row1;
  reg  [1:0]   write_request_row0;
  reg  [1:0]   write_request_row1;
  reg  [7:0]   next_address;
  reg  [1:0]   next_read;
  reg          next_write_row0;
  reg          next_write_row1;
  reg  [1:0]   next_write_half;
  wire [15:0]  value_row0;
  wire [15:0]  value_row1;
  integer      position;

  // slot of the current column
  assign slot = column_x - 12'd6;
  assign slot_used = column_x >= 12'd6;
  assign lane = slot[2:0];
  assign word = slot[11:3];
  assign next_word = word + 9'd1;
  assign line_start = dog_valid && column_x == 12'd0;
  assign first_read = dog_valid && column_x == 12'd1;
  assign advance = dog_valid && slot_used;
  assign word_start = lane == 3'd0;
  assign word_end = advance && lane == 3'd7;

  // request of this column
  always @(*) begin
    next_address = address;
    next_read = 2'b00;
    next_write_row0 = 1'b0;
    next_write_row1 = 1'b0;
    next_write_half = 2'b00;

    if (line_start) begin
      next_address = last_word[7:0];
      next_write_row0 = !write_row;
      next_write_row1 = write_row;
      next_write_half = last_word[8] ? 2'b10 : 2'b01;
    end else if (first_read) begin
      next_address = 8'd0;
      next_read = 2'b01;
    end else if (advance && word_start) begin
      next_address = next_word[7:0];
      next_read = next_word[8] ? 2'b10 : 2'b01;
    end else if (word_end) begin
      next_address = word[7:0];
      next_write_row0 = !write_row;
      next_write_row1 = write_row;
      next_write_half = word[8] ? 2'b10 : 2'b01;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      address <= 8'd0;
      read_request_row0 <= 2'b00;
      read_request_row1 <= 2'b00;
      write_request_row0 <= 2'b00;
      write_request_row1 <= 2'b00;
    end else begin
      address <= next_address;
      read_request_row0 <= next_read;
      read_request_row1 <= next_read;
      write_request_row0 <= next_write_row0 ? next_write_half : 2'b00;
      write_request_row1 <= next_write_row1 ? next_write_half : 2'b00;
    end
  end

  // row roles and the last word written
  always @(posedge clk) begin
    if (!rst_n) begin
      write_row <= 1'b0;
      last_word <= 9'd0;
    end else begin
      if (line_start) begin
        write_row <= !write_row;
      end
      if (advance) begin
        last_word <= word;
      end
    end
  end

  // Word assembly, one enable per lane. A part-select write at a variable lane
  // becomes a shift by a negative amount in the synthesized form, and the
  // simulator gets that form wrong.
  always @(posedge clk) begin
    for (position = 0; position < 8; position = position + 1) begin
      if (advance && lane == position) begin
        assembly[16*position +: 16] <= dog_value;
      end
    end
  end

  dog_row_store u_row0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_request  (read_request_row0),
    .write_request (write_request_row0),
    .address       (address),
    .write_data    (assembly),
    .advance       (advance),
    .word_start    (word_start),
    .word_high     (word[8]),
    .value         (value_row0)
  );

  dog_row_store u_row1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_request  (read_request_row1),
    .write_request (write_request_row1),
    .address       (address),
    .write_data    (assembly),
    .advance       (advance),
    .word_start    (word_start),
    .word_high     (word[8]),
    .value         (value_row1)
  );

  // the row being overwritten is two rows up
  assign row_above = write_row ? value_row0 : value_row1;
  assign row_above_two = write_row ? value_row1 : value_row0;

endmodule
