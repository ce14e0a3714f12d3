module pcf_spine
  import pcf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                insn_valid,
  input  logic                                insn_first,
  input  logic                                insn_last,
  input  logic [5:0]                          insn_index,
  input  logic [INSN_BITS-1:0]                insn_word,

  input  logic [TILES-1:0]                    win_valid,
  input  logic [2:0]                          win_lane,
  input  logic                                win_half,
  input  logic [HALF_BITS-1:0]                win_data,
  input  logic [LENGTH_BITS-1:0]              win_length,
  input  logic                                win_port,

  output logic                                tile_rst_n [TILES],
  output logic                                tile_insn_valid [TILES],
  output logic                                tile_insn_first [TILES],
  output logic                                tile_insn_last [TILES],
  output logic [5:0]                          tile_insn_index [TILES],
  output logic [INSN_BITS-1:0]                tile_insn_word [TILES],
  output logic                                tile_win_valid [TILES],
  output logic [2:0]                          tile_win_lane [TILES],
  output logic                                tile_win_half [TILES],
  output logic [HALF_BITS-1:0]                tile_win_data [TILES],
  output logic [LENGTH_BITS-1:0]              tile_win_length [TILES],
  output logic                                tile_win_port [TILES],

  input  logic [TILE_LANES-1:0]               tile_vrd_valid [TILES],
  input  logic [VERDICT_BITS*TILE_LANES-1:0]  tile_vrd_value [TILES],

  output logic                                chain_valid,
  output logic [VERDICT_BITS-1:0]             chain_value
);

  // One trunk leaves the root register at the hub's top edge. Rows 0 and 1
  // take a stage beside their own row, and rows 2 and 3 share the upper
  // stage between rows 1 and 2, so every tile port is two registers from
  // the root and no stage drives more than 300 um of wire. The west and
  // east tile of a row share its stage. The row copies are equal by design
  // and must stay separate registers for the layout.
  localparam int ROW_TILES = 2;
  localparam int ROWS = TILES / ROW_TILES;

  // root of the trunk
  logic                       root_rst_n;
  logic                       root_insn_valid;
  logic                       root_insn_first;
  logic                       root_insn_last;
  logic [5:0]                 root_insn_index;
  logic [INSN_BITS-1:0]       root_insn_word;
  logic [TILES-1:0]           root_win_valid;
  logic [2:0]                 root_win_lane;
  logic                       root_win_half;
  logic [HALF_BITS-1:0]       root_win_data;
  logic [LENGTH_BITS-1:0]     root_win_length;
  logic                       root_win_port;
  logic                       root_window_clk;

  always_ff @(posedge clk) begin
    root_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_insn_valid <= 1'b0;
      root_insn_first <= 1'b0;
      root_insn_last <= 1'b0;
      root_win_valid <= '0;
    end else begin
      root_insn_valid <= insn_valid;
      root_insn_first <= insn_first;
      root_insn_last <= insn_last;
      root_win_valid <= win_valid;
    end
  end

  always_ff @(posedge clk) begin
    root_insn_index <= insn_index;
    root_insn_word <= insn_word;
  end

  pcf_clock_gate u_root_window_gate (
    .clk      (clk),
    .enable   (|win_valid),
    .scan_en  (scan_en),
    .gated_clk(root_window_clk)
  );

  always_ff @(posedge root_window_clk) begin
    root_win_lane <= win_lane;
    root_win_half <= win_half;
    root_win_data <= win_data;
    root_win_length <= win_length;
    root_win_port <= win_port;
  end

  // row 0 stage, beside row 0
  logic                       row0_rst_n;
  logic                       row0_insn_valid;
  logic                       row0_insn_first;
  logic                       row0_insn_last;
  logic [5:0]                 row0_insn_index;
  logic [INSN_BITS-1:0]       row0_insn_word;
  logic [ROW_TILES-1:0]       row0_win_valid;
  logic [2:0]                 row0_win_lane;
  logic                       row0_win_half;
  logic [HALF_BITS-1:0]       row0_win_data;
  logic [LENGTH_BITS-1:0]     row0_win_length;
  logic                       row0_win_port;
  logic                       row0_window_clk;

  always_ff @(posedge clk) begin
    row0_rst_n <= root_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!root_rst_n) begin
      row0_insn_valid <= 1'b0;
      row0_insn_first <= 1'b0;
      row0_insn_last <= 1'b0;
      row0_win_valid <= '0;
    end else begin
      row0_insn_valid <= root_insn_valid;
      row0_insn_first <= root_insn_first;
      row0_insn_last <= root_insn_last;
      row0_win_valid <= root_win_valid[0 +: ROW_TILES];
    end
  end

  always_ff @(posedge clk) begin
    row0_insn_index <= root_insn_index;
    row0_insn_word <= root_insn_word;
  end

  pcf_clock_gate u_row0_window_gate (
    .clk      (clk),
    .enable   (|root_win_valid[0 +: ROW_TILES]),
    .scan_en  (scan_en),
    .gated_clk(row0_window_clk)
  );

  always_ff @(posedge row0_window_clk) begin
    row0_win_lane <= root_win_lane;
    row0_win_half <= root_win_half;
    row0_win_data <= root_win_data;
    row0_win_length <= root_win_length;
    row0_win_port <= root_win_port;
  end

  // row 1 stage, beside row 1
  logic                       row1_rst_n;
  logic                       row1_insn_valid;
  logic                       row1_insn_first;
  logic                       row1_insn_last;
  logic [5:0]                 row1_insn_index;
  logic [INSN_BITS-1:0]       row1_insn_word;
  logic [ROW_TILES-1:0]       row1_win_valid;
  logic [2:0]                 row1_win_lane;
  logic                       row1_win_half;
  logic [HALF_BITS-1:0]       row1_win_data;
  logic [LENGTH_BITS-1:0]     row1_win_length;
  logic                       row1_win_port;
  logic                       row1_window_clk;

  always_ff @(posedge clk) begin
    row1_rst_n <= root_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!root_rst_n) begin
      row1_insn_valid <= 1'b0;
      row1_insn_first <= 1'b0;
      row1_insn_last <= 1'b0;
      row1_win_valid <= '0;
    end else begin
      row1_insn_valid <= root_insn_valid;
      row1_insn_first <= root_insn_first;
      row1_insn_last <= root_insn_last;
      row1_win_valid <= root_win_valid[ROW_TILES +: ROW_TILES];
    end
  end

  always_ff @(posedge clk) begin
    row1_insn_index <= root_insn_index;
    row1_insn_word <= root_insn_word;
  end

  pcf_clock_gate u_row1_window_gate (
    .clk      (clk),
    .enable   (|root_win_valid[ROW_TILES +: ROW_TILES]),
    .scan_en  (scan_en),
    .gated_clk(row1_window_clk)
  );

  always_ff @(posedge row1_window_clk) begin
    row1_win_lane <= root_win_lane;
    row1_win_half <= root_win_half;
    row1_win_data <= root_win_data;
    row1_win_length <= root_win_length;
    row1_win_port <= root_win_port;
  end

  // upper stage, between rows 1 and 2, shared by rows 2 and 3
  localparam int UPPER_TILES = TILES - 2 * ROW_TILES;

  logic                       upper_rst_n;
  logic                       upper_insn_valid;
  logic                       upper_insn_first;
  logic                       upper_insn_last;
  logic [5:0]                 upper_insn_index;
  logic [INSN_BITS-1:0]       upper_insn_word;
  logic [UPPER_TILES-1:0]     upper_win_valid;
  logic [2:0]                 upper_win_lane;
  logic                       upper_win_half;
  logic [HALF_BITS-1:0]       upper_win_data;
  logic [LENGTH_BITS-1:0]     upper_win_length;
  logic                       upper_win_port;
  logic                       upper_window_clk;

  always_ff @(posedge clk) begin
    upper_rst_n <= root_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!root_rst_n) begin
      upper_insn_valid <= 1'b0;
      upper_insn_first <= 1'b0;
      upper_insn_last <= 1'b0;
      upper_win_valid <= '0;
    end else begin
      upper_insn_valid <= root_insn_valid;
      upper_insn_first <= root_insn_first;
      upper_insn_last <= root_insn_last;
      upper_win_valid <= root_win_valid[2*ROW_TILES +: UPPER_TILES];
    end
  end

  always_ff @(posedge clk) begin
    upper_insn_index <= root_insn_index;
    upper_insn_word <= root_insn_word;
  end

  pcf_clock_gate u_upper_window_gate (
    .clk      (clk),
    .enable   (|root_win_valid[2*ROW_TILES +: UPPER_TILES]),
    .scan_en  (scan_en),
    .gated_clk(upper_window_clk)
  );

  always_ff @(posedge upper_window_clk) begin
    upper_win_lane <= root_win_lane;
    upper_win_half <= root_win_half;
    upper_win_data <= root_win_data;
    upper_win_length <= root_win_length;
    upper_win_port <= root_win_port;
  end

  // tile ports, tiles numbered by row with west before east
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    if (t < ROW_TILES) begin : g_row0
      assign tile_rst_n[t] = row0_rst_n;
      assign tile_insn_valid[t] = row0_insn_valid;
      assign tile_insn_first[t] = row0_insn_first;
      assign tile_insn_last[t] = row0_insn_last;
      assign tile_insn_index[t] = row0_insn_index;
      assign tile_insn_word[t] = row0_insn_word;
      assign tile_win_valid[t] = row0_win_valid[t];
      assign tile_win_lane[t] = row0_win_lane;
      assign tile_win_half[t] = row0_win_half;
      assign tile_win_data[t] = row0_win_data;
      assign tile_win_length[t] = row0_win_length;
      assign tile_win_port[t] = row0_win_port;
    end else if (t < 2 * ROW_TILES) begin : g_row1
      assign tile_rst_n[t] = row1_rst_n;
      assign tile_insn_valid[t] = row1_insn_valid;
      assign tile_insn_first[t] = row1_insn_first;
      assign tile_insn_last[t] = row1_insn_last;
      assign tile_insn_index[t] = row1_insn_index;
      assign tile_insn_word[t] = row1_insn_word;
      assign tile_win_valid[t] = row1_win_valid[t - ROW_TILES];
      assign tile_win_lane[t] = row1_win_lane;
      assign tile_win_half[t] = row1_win_half;
      assign tile_win_data[t] = row1_win_data;
      assign tile_win_length[t] = row1_win_length;
      assign tile_win_port[t] = row1_win_port;
    end else begin : g_upper
      assign tile_rst_n[t] = upper_rst_n;
      assign tile_insn_valid[t] = upper_insn_valid;
      assign tile_insn_first[t] = upper_insn_first;
      assign tile_insn_last[t] = upper_insn_last;
      assign tile_insn_index[t] = upper_insn_index;
      assign tile_insn_word[t] = upper_insn_word;
      assign tile_win_valid[t] = upper_win_valid[t - 2*ROW_TILES];
      assign tile_win_lane[t] = upper_win_lane;
      assign tile_win_half[t] = upper_win_half;
      assign tile_win_data[t] = upper_win_data;
      assign tile_win_length[t] = upper_win_length;
      assign tile_win_port[t] = upper_win_port;
    end
  end

  // Verdict return. Each row loads its lanes' verdicts into a chain segment
  // beside it, and the chain shifts one lane a cycle toward the hub, so lane
  // 0 leaves first and lanes leave in order. Each segment is cleared by its
  // row's reset, which also resets the row's tiles.
  logic                    link_valid [ROWS+1];
  logic [VERDICT_BITS-1:0] link_value [ROWS+1];

  assign link_valid[ROWS] = 1'b0;
  assign link_value[ROWS] = '0;

  pcf_verdict_chain row0_chain (
    .clk            (clk),
    .rst_n          (row0_rst_n),
    .scan_en        (scan_en),
    .lane_valid     ({tile_vrd_valid[1], tile_vrd_valid[0]}),
    .lane_value     ({tile_vrd_value[1], tile_vrd_value[0]}),
    .shift_in_valid (link_valid[1]),
    .shift_in_value (link_value[1]),
    .shift_out_valid(link_valid[0]),
    .shift_out_value(link_value[0])
  );

  pcf_verdict_chain row1_chain (
    .clk            (clk),
    .rst_n          (row1_rst_n),
    .scan_en        (scan_en),
    .lane_valid     ({tile_vrd_valid[3], tile_vrd_valid[2]}),
    .lane_value     ({tile_vrd_value[3], tile_vrd_value[2]}),
    .shift_in_valid (link_valid[2]),
    .shift_in_value (link_value[2]),
    .shift_out_valid(link_valid[1]),
    .shift_out_value(link_value[1])
  );

  pcf_verdict_chain row2_chain (
    .clk            (clk),
    .rst_n          (upper_rst_n),
    .scan_en        (scan_en),
    .lane_valid     ({tile_vrd_valid[5], tile_vrd_valid[4]}),
    .lane_value     ({tile_vrd_value[5], tile_vrd_value[4]}),
    .shift_in_valid (link_valid[3]),
    .shift_in_value (link_value[3]),
    .shift_out_valid(link_valid[2]),
    .shift_out_value(link_value[2])
  );

  pcf_verdict_chain row3_chain (
    .clk            (clk),
    .rst_n          (upper_rst_n),
    .scan_en        (scan_en),
    .lane_valid     ({tile_vrd_valid[7], tile_vrd_valid[6]}),
    .lane_value     ({tile_vrd_value[7], tile_vrd_value[6]}),
    .shift_in_valid (link_valid[4]),
    .shift_in_value (link_value[4]),
    .shift_out_valid(link_valid[3]),
    .shift_out_value(link_value[3])
  );

  assign chain_valid = link_valid[0];
  assign chain_value = link_value[0];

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

  // every tile port sees the instruction of a pass cycle in the same cycle,
  // two cycles after it leaves the sequencer
  for (genvar t = 0; t < TILES; t++) begin : g_check
    insn_same_at_tiles: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      tile_insn_valid[t] == tile_insn_valid[0] && tile_insn_first[t] == tile_insn_first[0] &&
      tile_insn_last[t] == tile_insn_last[0] && tile_insn_index[t] == tile_insn_index[0] &&
      tile_insn_word[t] === tile_insn_word[0])
      else $error("instruction differs between tile ports");

    insn_two_stages: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      $past(rst_n, 1) && $past(rst_n, 2) |->
        tile_insn_valid[t] == $past(insn_valid, 2) && tile_insn_first[t] == $past(insn_first, 2) &&
        tile_insn_last[t] == $past(insn_last, 2) && tile_insn_index[t] == $past(insn_index, 2))
      else $error("instruction stage count differs at a tile port");

    window_half_aligned: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      tile_win_valid[t] |-> tile_win_half[t] == tile_insn_index[t][0])
      else $error("window half not aligned with the pass cycle at a tile port");

    verdict_three_after_last: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      tile_vrd_valid[t] != '0 |-> $past(tile_insn_last[t], 3))
      else $error("tile verdicts not 3 cycles after the last instruction at its port");
  end

endmodule
