// Six-row store and column assembly
//
// Each of the six macros holds one previous row, three pixels a word. All six are read at
// the first pixel of every group of three, and the macro of the oldest row takes the newest
// row's word in a later cycle in which no read is issued, through a two-entry write queue.
// Roles rotate at each line start: row y-6+r of line y sits in macro (base + r) mod 6, and the
// macro of row y-6 is the one written with row y.

module row_store (
  input  wire        clk_core,
  input  wire        rst_n,

  input  wire        issue_valid,
  input  wire        issue_sof,
  input  wire        issue_sol,
  input  wire        issue_eof,
  input  wire [1:0]  issue_lane,
  input  wire [10:0] issue_word,
  input  wire        issue_group_last,
  input  wire [2:0]  issue_rows,
  input  wire [12:0] balanced,

  output reg         col_valid,
  output reg         col_sof,
  output reg         col_sol,
  output reg         col_eof,
  output reg  [90:0] col_data,
  output wire        busy
);

  // rotation
  reg  [2:0]  base;
  wire [2:0]  base_next;
  wire [2:0]  issue_base;
  wire        read_now;

  // write queue
  reg  [1:0]  queue_count;
  reg  [2:0]  queue_macro [0:1];
  reg  [10:0] queue_address [0:1];
  reg  [38:0] queue_data [0:1];
  wire        pop;
  wire        push;
  wire [2:0]  push_macro;
  wire [10:0] push_address;
  wire [38:0] push_data;
  wire [5:0]  write_select;

  // macro inputs
  reg         read_enable;
  reg  [10:0] read_address;
  reg  [5:0]  write_enable;
  reg  [10:0] write_address;
  reg  [38:0] write_data;
  wire [38:0] read_data [0:5];
  reg         read_returned;
  reg  [38:0] word [0:5];

  // pipeline after issue
  reg         m_valid;
  reg         m_sof;
  reg         m_sol;
  reg         m_eof;
  reg  [1:0]  m_lane;
  reg  [10:0] m_word;
  reg         m_group_last;
  reg  [2:0]  m_rows;
  reg  [2:0]  m_base;
  reg         w_valid;
  reg         w_sof;
  reg         w_sol;
  reg         w_eof;
  reg  [1:0]  w_lane;
  reg  [10:0] w_word;
  reg         w_group_last;
  reg  [2:0]  w_rows;
  reg  [2:0]  w_base;
  reg         d_valid;
  reg         d_sof;
  reg         d_sol;
  reg         d_eof;
  reg  [1:0]  d_lane;
  reg  [2:0]  d_rows;
  reg  [2:0]  d_base;
  reg  [12:0] d_pixel;
  reg  [25:0] collect;

  // column assembly
  reg  [12:0] lane_value [0:5];
  wire [90:0] column;

  genvar      g;

  // rotation at each line start
  assign base_next = (base == 3'd5) ? 3'd0 : base + 3'd1;
  assign issue_base = issue_sol ? base_next : base;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      base <= 3'd0;
    end else if (issue_valid) begin
      base <= issue_base;
    end
  end

  // read at the first pixel of a group, write in any other cycle
  assign read_now = issue_valid & (issue_lane == 2'd0);
  assign pop = (queue_count != 2'd0) & ~read_now;

  generate
    for (g = 0; g < 6; g = g + 1) begin : select
      assign write_select[g] = (queue_macro[0] == g);
    end
  endgenerate

  always @(posedge clk_core) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      write_enable <= 6'd0;
    end else begin
      read_enable <= read_now;
      write_enable <= {6{pop}} & write_select;
    end
  end

  always @(posedge clk_core) begin
    if (read_now) begin
      read_address <= issue_word;
    end
    if (pop) begin
      write_address <= queue_address[0];
      write_data <= queue_data[0];
    end
  end

  // macros
  generate
    for (g = 0; g < 6; g = g + 1) begin : row
      sram_2048x39 u_sram (
        .clk           (clk_core),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[g]),
        .write_enable  (write_enable[g]),
        .write_address (write_address),
        .write_data    (write_data)
      );
    end
  endgenerate

  // read words registered at the macros
  always @(posedge clk_core) begin
    if (!rst_n) begin
      read_returned <= 1'b0;
    end else begin
      read_returned <= read_enable;
    end
  end

  generate
    for (g = 0; g < 6; g = g + 1) begin : returned
      always @(posedge clk_core) begin
        if (read_returned) begin
          word[g] <= read_data[g];
        end
      end
    end
  endgenerate

  // pipeline control
  always @(posedge clk_core) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      w_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      m_valid <= issue_valid;
      w_valid <= m_valid;
      d_valid <= w_valid;
    end
  end

  always @(posedge clk_core) begin
    m_sof <= issue_sof;
    m_sol <= issue_sol;
    m_eof <= issue_eof;
    m_lane <= issue_lane;
    m_word <= issue_word;
    m_group_last <= issue_group_last;
    m_rows <= issue_rows;
    m_base <= issue_base;
    w_sof <= m_sof;
    w_sol <= m_sol;
    w_eof <= m_eof;
    w_lane <= m_lane;
    w_word <= m_word;
    w_group_last <= m_group_last;
    w_rows <= m_rows;
    w_base <= m_base;
    d_sof <= w_sof;
    d_sol <= w_sol;
    d_eof <= w_eof;
    d_lane <= w_lane;
    d_rows <= w_rows;
    d_base <= w_base;
    d_pixel <= balanced;
  end

  // newest row collected into words
  always @(posedge clk_core) begin
    if (w_valid && w_lane == 2'd0) begin
      collect[12:0] <= balanced;
    end
    if (w_valid && w_lane == 2'd1) begin
      collect[25:13] <= balanced;
    end
  end

  assign push = w_valid & w_group_last;
  assign push_macro = w_base;
  assign push_address = w_word;
  assign push_data[12:0] = (w_lane == 2'd0) ? balanced : collect[12:0];
  assign push_data[25:13] = (w_lane == 2'd1) ? balanced : collect[25:13];
  assign push_data[38:26] = balanced;

  // write queue
  always @(posedge clk_core) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end
  end

  always @(posedge clk_core) begin
    if (pop) begin
      queue_macro[0] <= queue_macro[1];
      queue_address[0] <= queue_address[1];
      queue_data[0] <= queue_data[1];
    end
    if (push && (queue_count == 2'd0 || (queue_count == 2'd1 && pop))) begin
      queue_macro[0] <= push_macro;
      queue_address[0] <= push_address;
      queue_data[0] <= push_data;
    end
    if (push && (queue_count == 2'd2 || (queue_count == 2'd1 && !pop))) begin
      queue_macro[1] <= push_macro;
      queue_address[1] <= push_address;
      queue_data[1] <= push_data;
    end
  end

  // Rows above the frame come from macros that hold another frame's rows or nothing at all,
  // so they are forced to zero here rather than cleared in the macros.
  generate
    for (g = 0; g < 6; g = g + 1) begin : lane
      always @(*) begin
        case (d_lane)
          2'd0: lane_value[g] = word[g][12:0];
          2'd1: lane_value[g] = word[g][25:13];
          default: lane_value[g] = word[g][38:26];
        endcase
      end
    end

    for (g = 0; g < 6; g = g + 1) begin : rotate
      wire [3:0] sum;
      wire [2:0] slot;

      assign sum = {1'b0, d_base} + g;
      assign slot = (sum >= 4'd6) ? sum - 4'd6 : sum;
      assign column[13 * g +: 13] = (d_rows >= 6 - g) ? lane_value[slot] : 13'd0;
    end
  endgenerate

  assign column[90:78] = d_pixel;

  // column register
  always @(posedge clk_core) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      col_sof <= 1'b0;
      col_sol <= 1'b0;
      col_eof <= 1'b0;
    end else begin
      col_valid <= d_valid;
      col_sof <= d_valid & d_sof;
      col_sol <= d_valid & d_sol;
      col_eof <= d_valid & d_eof;
    end
  end

  always @(posedge clk_core) begin
    col_data <= column;
  end

  assign busy = m_valid | w_valid | d_valid | col_valid;

endmodule
