// Score threshold before the decay, equivalent to a threshold on the decayed score
//
// The decayed score f(s) = s - (s >> decay) never falls as s rises, so f(s) >= target holds
// exactly for s >= threshold. The threshold is found by successive approximation of the
// largest s with f(s) < target, one bit in two cycles, and is ready 34 cycles after start.

module map_threshold (
  input         clk_core,
  input         rst_n,

  input         start,
  input  [2:0]  decay,
  input  [15:0] target,
  output [16:0] threshold,
  output        ready
);

  reg  [15:0] below;
  reg  [3:0]  position;
  reg         evaluate;
  reg         busy;
  reg  [15:0] value;
  reg  [16:0] result;
  reg         settled;

  wire [15:0] trial;
  wire [15:0] decay_step;

  assign trial = below | (16'd1 << position);
  assign decay_step = (decay == 3'd0) ? 16'd0 : (trial >> decay);

  // decayed value of the trial, registered
  always @(posedge clk_core) begin
    value <= trial - decay_step;
  end

  // keep the trial bit while the decayed value stays below the target
  always @(posedge clk_core) begin
    if (!rst_n) begin
      below <= 16'd0;
      position <= 4'd0;
      evaluate <= 1'b0;
      busy <= 1'b0;
    end else if (start) begin
      below <= 16'd0;
      position <= 4'd15;
      evaluate <= 1'b0;
      busy <= 1'b1;
    end else if (busy) begin
      evaluate <= ~evaluate;
      if (evaluate) begin
        if (value < target) begin
          below <= trial;
        end
        if (position == 4'd0) begin
          busy <= 1'b0;
        end else begin
          position <= position - 4'd1;
        end
      end
    end
  end

  // a zero target passes every score
  always @(posedge clk_core) begin
    if (!rst_n) begin
      result <= 17'd0;
    end else if (!busy) begin
      result <= (target == 16'd0) ? 17'd0 : {1'b0, below} + 17'd1;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= ~busy & ~start;
    end
  end

  assign threshold = result;
  assign ready = settled & ~busy & ~start;

endmodule
