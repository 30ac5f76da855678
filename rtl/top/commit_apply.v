// Core side of the commit handshake
//
// A synchronized commit request is applied only at a frame boundary where the whole pipeline
// is idle. The top's fields are copied from the register file, engine words 0 to 31 go to all
// four engines in parallel, the map is cleared on request, and the acknowledge is raised.
// The register file holds every field stable while the request is high, so the copies are
// taken as qualified data. The load reads the engine words through a one-hot select, which
// keeps the wide word mux short in the core cycle. If the request falls from the start of the load until three
// cycles after the last word reaches the engines, the configuration is marked invalid. If it
// falls later, in the clear pass, the loaded configuration stays valid and the clear pass ends
// without an acknowledge, so that a request that rises again meanwhile starts a load of its own.
// For the two cycles after the core reset the synchronizer does not yet show a pending
// request, so frame starts are held then too.

module commit_apply (
  input  wire         clk_core,
  input  wire         rst_n,

  input  wire         commit_request,
  output reg          commit_acknowledge,
  input  wire         boundary_idle,
  output wire         hold_frame_start,
  output reg          config_valid,

  input  wire [11:0]  request_frame_width,
  input  wire [11:0]  request_frame_height,
  input  wire [11:0]  request_band_top,
  input  wire [39:0]  request_wb_gains,
  input  wire [15:0]  request_confirm_score,
  input  wire [2:0]   request_confirm_frames,
  input  wire [15:0]  request_prune_score,
  input  wire [3:0]   request_max_age,
  input  wire [2:0]   request_decay,
  input  wire         request_clear,
  output reg  [31:0]  load_select,
  input  wire [127:0] load_data,

  output reg  [11:0]  frame_width,
  output reg  [11:0]  frame_height,
  output reg  [11:0]  band_top,
  output reg  [39:0]  wb_gains,
  output reg  [15:0]  confirm_score,
  output reg  [2:0]   confirm_frames,
  output reg  [15:0]  prune_score,
  output reg  [3:0]   max_age,
  output reg  [2:0]   decay,

  output reg          cfg_valid,
  output reg  [5:0]   cfg_addr,
  output reg  [127:0] cfg_data,

  output reg          clear_start,
  input  wire         clear_busy
);

  localparam [2:0] STATE_IDLE        = 3'd0;
  localparam [2:0] STATE_LOAD        = 3'd1;
  localparam [2:0] STATE_SETTLE      = 3'd2;
  localparam [2:0] STATE_CLEAR_START = 3'd3;
  localparam [2:0] STATE_CLEAR_WAIT  = 3'd4;
  localparam [2:0] STATE_ACKNOWLEDGE = 3'd5;
  localparam [2:0] STATE_CLEAR_CUT   = 3'd6;

  // The last word reaches the engine ports two cycles after its load cycle, through the
  // capture register here and the spine register, and the request must hold three more.
  localparam [2:0] SETTLE_LAST = 3'd4;

  reg  [2:0]  state;
  reg  [2:0]  settle_count;
  reg  [4:0]  load_word;
  reg         clear_requested;
  reg  [1:0]  reset_settle;
  wire        request_sync;
  wire        start;
  wire        cut;

  sync_2ff u_request_sync (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .data_in  (commit_request),
    .data_out (request_sync)
  );

  assign start = (state == STATE_IDLE) & request_sync & boundary_idle;
  assign cut = ((state == STATE_LOAD) | (state == STATE_SETTLE)) & ~request_sync;
  assign hold_frame_start = request_sync | (state != STATE_IDLE) | ~reset_settle[1];

  // sequence
  always @(posedge clk_core) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      reset_settle <= 2'b00;
      settle_count <= 3'd0;
      load_word <= 5'd0;
      load_select <= 32'd1;
      config_valid <= 1'b0;
      commit_acknowledge <= 1'b0;
      clear_start <= 1'b0;
    end else begin
      reset_settle <= {reset_settle[0], 1'b1};
      clear_start <= 1'b0;
      case (state)
        STATE_IDLE: begin
          load_word <= 5'd0;
          load_select <= 32'd1;
          if (start) begin
            state <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          if (cut) begin
            config_valid <= 1'b0;
            state <= STATE_IDLE;
          end else if (load_word == 5'd31) begin
            settle_count <= 3'd0;
            state <= STATE_SETTLE;
          end else begin
            load_word <= load_word + 5'd1;
            load_select <= {load_select[30:0], 1'b0};
          end
        end
        STATE_SETTLE: begin
          if (cut) begin
            config_valid <= 1'b0;
            state <= STATE_IDLE;
          end else if (settle_count == SETTLE_LAST) begin
            config_valid <= 1'b1;
            if (clear_requested) begin
              state <= STATE_CLEAR_START;
            end else begin
              state <= STATE_ACKNOWLEDGE;
            end
          end else begin
            settle_count <= settle_count + 3'd1;
          end
        end
        STATE_CLEAR_START: begin
          clear_start <= 1'b1;
          state <= request_sync ? STATE_CLEAR_WAIT : STATE_CLEAR_CUT;
        end
        STATE_CLEAR_WAIT, STATE_CLEAR_CUT: begin
          if (!clear_start && !clear_busy) begin
            state <= (state == STATE_CLEAR_WAIT) ? STATE_ACKNOWLEDGE : STATE_IDLE;
          end else if (!request_sync) begin
            state <= STATE_CLEAR_CUT;
          end
        end
        default: begin
          if (request_sync) begin
            commit_acknowledge <= 1'b1;
          end else begin
            commit_acknowledge <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // top fields, taken as the load starts
  always @(posedge clk_core) begin
    if (!rst_n) begin
      frame_width <= 12'd0;
      frame_height <= 12'd0;
      band_top <= 12'd0;
      wb_gains <= 40'd0;
      confirm_score <= 16'd0;
      confirm_frames <= 3'd0;
      prune_score <= 16'd0;
      max_age <= 4'd0;
      decay <= 3'd0;
      clear_requested <= 1'b0;
    end else if (start) begin
      frame_width <= request_frame_width;
      frame_height <= request_frame_height;
      band_top <= request_band_top;
      wb_gains <= request_wb_gains;
      confirm_score <= request_confirm_score;
      confirm_frames <= request_confirm_frames;
      prune_score <= request_prune_score;
      max_age <= request_max_age;
      decay <= request_decay;
      clear_requested <= request_clear;
    end
  end

  // engine words
  always @(posedge clk_core) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_addr <= 6'd0;
    end else begin
      cfg_valid <= (state == STATE_LOAD) & request_sync;
      cfg_addr <= {1'b0, load_word};
    end
  end

  always @(posedge clk_core) begin
    if (state == STATE_LOAD) begin
      cfg_data <= load_data;
    end
  end

endmodule
