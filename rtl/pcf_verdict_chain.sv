module pcf_verdict_chain
  import pcf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic [2*TILE_LANES-1:0]              lane_valid,
  input  logic [2*VERDICT_BITS*TILE_LANES-1:0] lane_value,

  input  logic                                 shift_in_valid,
  input  logic [VERDICT_BITS-1:0]              shift_in_value,
  output logic                                 shift_out_valid,
  output logic [VERDICT_BITS-1:0]              shift_out_value
);

  // one position for each lane of the row's west and east tile
  localparam int POSITIONS = 2 * TILE_LANES;

  logic                    load;
  logic [POSITIONS-1:0]    hold_valid;
  logic [VERDICT_BITS-1:0] hold_value [POSITIONS];
  logic [POSITIONS-1:0]    next_valid;
  logic [VERDICT_BITS-1:0] next_value [POSITIONS];
  logic                    hold_clk;

  // every lane of a row reports in the same cycle
  assign load = |lane_valid;

  for (genvar p = 0; p < POSITIONS; p++) begin : g_position
    if (p == POSITIONS - 1) begin : g_top
      assign next_valid[p] = shift_in_valid;
      assign next_value[p] = shift_in_value;
    end else begin : g_inner
      assign next_valid[p] = hold_valid[p+1];
      assign next_value[p] = hold_value[p+1];
    end
  end

  // load or shift toward position 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else if (load) begin
      hold_valid <= lane_valid;
    end else begin
      hold_valid <= next_valid;
    end
  end

  pcf_clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (load | shift_in_valid | (|hold_valid[POSITIONS-1:1])),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int p = 0; p < POSITIONS; p++) begin
      hold_value[p] <= load ? lane_value[VERDICT_BITS*p +: VERDICT_BITS] : next_value[p];
    end
  end

  assign shift_out_valid = hold_valid[0];
  assign shift_out_value = hold_value[0];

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

  // A pass of P cycles has at most P / 2 verdicts, which leave the chain in
  // as many cycles, so the chain is empty when the next pass's verdicts load.
  drained_before_load: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    load |-> hold_valid == '0 && !shift_in_valid)
    else $error("verdict chain not drained before the next pass's verdicts load");

endmodule
