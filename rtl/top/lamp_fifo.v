// Lamp FIFO of 16 beats with up to four writes a cycle, and the lamp stream register
//
// The four banks of one sweep slot can confirm four lamps in the same cycle. They are packed
// in bank order onto consecutive places after the write pointer. Place p lives in column
// p mod 4, so each column takes at most one write a cycle. The frame number of a beat is not
// stored: beats leave in order, so a count of the summary beats that have left gives it.

module lamp_fifo (
  input          clk_core,
  input          rst_n,

  input  [3:0]   write_valid,
  input  [307:0] write_data,
  input          summary_write,
  input  [15:0]  summary_count,
  output [4:0]   count,

  output [127:0] lamp_tdata,
  output         lamp_tvalid,
  input          lamp_tready,
  output         lamp_tlast,
  output         empty
);

  reg  [3:0]  write_pointer;
  reg  [3:0]  read_pointer;
  reg  [4:0]  used;

  wire [77:0] port_data [0:3];
  wire [3:0]  port_valid;
  wire [3:0]  position [0:3];
  wire [2:0]  write_count;
  wire        read;
  wire [77:0] column_head [0:3];

  reg         out_valid;
  reg  [63:0] out_record;
  reg  [7:0]  out_tx;
  reg  [4:0]  out_ty;
  reg  [1:0]  out_color;
  reg         out_last;
  reg  [15:0] out_frame;
  wire [77:0] head;
  wire [3:0]  head_red;
  wire [3:0]  head_amber;
  wire [3:0]  head_white;
  wire [1:0]  head_color;

  // write ports, the summary beat on port 0
  assign port_valid = {write_valid[3:1], write_valid[0] | summary_write};
  assign port_data[0] = summary_write ? {1'b1, 13'd0, 48'd0, summary_count} : {1'b0, write_data[76:0]};
  assign port_data[1] = {1'b0, write_data[153:77]};
  assign port_data[2] = {1'b0, write_data[230:154]};
  assign port_data[3] = {1'b0, write_data[307:231]};

  assign position[0] = write_pointer;
  assign position[1] = write_pointer + {3'd0, port_valid[0]};
  assign position[2] = position[1] + {3'd0, port_valid[1]};
  assign position[3] = position[2] + {3'd0, port_valid[2]};
  assign write_count = {2'd0, port_valid[0]} + {2'd0, port_valid[1]} + {2'd0, port_valid[2]} + {2'd0, port_valid[3]};

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : column
      localparam [1:0] COLUMN = c;

      wire [3:0]  source;
      wire [77:0] data;
      wire [1:0]  row;
      wire        load;

      // entry: summary flag, ty, tx, record or lamp count
      reg  [77:0] stored [0:3];

      assign source[0] = port_valid[0] & (position[0][1:0] == COLUMN);
      assign source[1] = port_valid[1] & (position[1][1:0] == COLUMN);
      assign source[2] = port_valid[2] & (position[2][1:0] == COLUMN);
      assign source[3] = port_valid[3] & (position[3][1:0] == COLUMN);
      assign load = |source;

      assign data = ({78{source[0]}} & port_data[0])
                  | ({78{source[1]}} & port_data[1])
                  | ({78{source[2]}} & port_data[2])
                  | ({78{source[3]}} & port_data[3]);

      assign row = ({2{source[0]}} & position[0][3:2])
                 | ({2{source[1]}} & position[1][3:2])
                 | ({2{source[2]}} & position[2][3:2])
                 | ({2{source[3]}} & position[3][3:2]);

      always @(posedge clk_core) begin
        if (load) begin
          stored[row] <= data;
        end
      end

      assign column_head[c] = stored[read_pointer[3:2]];
    end
  endgenerate

  // pointers and fill level
  assign read = (used != 5'd0) & (~out_valid | lamp_tready);

  always @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      used <= 5'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, write_count};
      read_pointer <= read_pointer + {3'd0, read};
      used <= used + {2'd0, write_count} - {4'd0, read};
    end
  end

  assign count = used;
  assign empty = (used == 5'd0) & ~out_valid;

  // stream register
  assign head = column_head[read_pointer[1:0]];
  assign head_red = head[48:45];
  assign head_amber = head[52:49];
  assign head_white = head[56:53];
  assign head_color = (head_red == 4'd0 && head_amber == 4'd0 && head_white == 4'd0) ? 2'd0
                    : (head_red >= head_amber && head_red >= head_white) ? 2'd1
                    : (head_amber >= head_white) ? 2'd2
                    : 2'd3;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (~out_valid | lamp_tready) begin
      out_valid <= (used != 5'd0);
    end
  end

  always @(posedge clk_core) begin
    if (read) begin
      out_record <= head[63:0];
      out_tx <= head[71:64];
      out_ty <= head[76:72];
      out_color <= head_color;
    end
  end

  // lamp_tlast is known from reset on
  always @(posedge clk_core) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else if (read) begin
      out_last <= head[77];
    end
  end

  always @(posedge clk_core) begin
    if (!rst_n) begin
      out_frame <= 16'd0;
    end else if (out_valid && lamp_tready && out_last) begin
      out_frame <= out_frame + 16'd1;
    end
  end

  assign lamp_tdata = {out_last, 15'd0, out_frame, 14'd0, out_color, 3'd0, out_ty, out_tx, out_record};
  assign lamp_tvalid = out_valid;
  assign lamp_tlast = out_last;

endmodule
