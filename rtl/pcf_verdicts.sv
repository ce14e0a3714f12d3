module pcf_verdicts
  import pcf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    pass_end,
  input  logic [5:0]              pass_lanes,

  input  logic                    chain_valid,
  input  logic [VERDICT_BITS-1:0] chain_value,

  output logic                    verdict_valid,
  output logic [VERDICT_BITS-1:0] verdict_value,
  output logic                    verdict_busy
);

  // The last instruction of a pass reaches the tile ports two cycles after
  // pass_end, the tiles report three cycles later, and lane 0 is at the
  // head of the chain in the next cycle.
  localparam int HEAD_DELAY = 6;

  // Verdicts due at the head of the chain. The chain is cleared by the
  // spine's reset, two cycles after the core reset, so a verdict of a pass
  // cut by the reset can still reach the head just after it. None is due
  // then, and it is dropped.
  logic [5:0] ended_lanes;
  logic [5:0] due;
  logic       take;

  assign ended_lanes = pass_end ? pass_lanes : 6'd0;
  assign take = chain_valid && due != 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due <= 6'd0;
      verdict_valid <= 1'b0;
    end else begin
      due <= due + ended_lanes - 6'(take);
      verdict_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      verdict_value <= chain_value;
    end
  end

  assign verdict_busy = due != 6'd0 || verdict_valid;

  // Checks start once the reset has been low for several cycles in a row,
  // longer than a random start state can hold its register chain low.
  int unsigned reset_low_cycles = 0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low_cycles <= (rst_n === 1'b0) ? reset_low_cycles + 1 : 0;
    if (reset_low_cycles >= 8) begin
      reset_seen <= 1'b1;
    end
  end

  // When lane 0 of a pass is due at the head, it is there if the pass had
  // any lanes, and only the verdicts of this pass and of those that ended
  // since are still due, so every earlier pass delivered exactly its lanes.
  first_verdict_on_time: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $past(pass_end, HEAD_DELAY) && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) &&
      $past(rst_n, 4) && $past(rst_n, 5) && $past(rst_n, HEAD_DELAY) |->
      chain_valid == ($past(pass_lanes, HEAD_DELAY) != 6'd0) &&
      due == $past(pass_lanes, HEAD_DELAY) + $past(ended_lanes, 5) + $past(ended_lanes, 4) +
        $past(ended_lanes, 3) + $past(ended_lanes, 2) + $past(ended_lanes, 1))
    else $error("verdicts of a pass not at the chain's head in their cycles");

  verdict_due: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    chain_valid && $past(rst_n, 1) && $past(rst_n, 2) |-> due != 6'd0)
    else $error("verdict at the chain's head with none due");

  due_in_range: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    7'(due) + 7'(ended_lanes) < 7'd64);

endmodule
