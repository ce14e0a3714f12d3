module pcf_sequencer
  import pcf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          capture_enable,
  input  logic [6:0]                    program_length,
  input  logic                          front_busy,
  input  logic                          back_busy,
  input  logic                          verdict_busy,
  input  logic                          host_access,
  output logic                          admit_enable,
  output logic                          length_stale,
  output logic                          pipeline_idle,
  output logic                          sequencer_busy,

  input  logic                          window_valid,
  output logic                          window_ready,

  output logic                          fetch_enable,
  output logic [5:0]                    fetch_index,
  input  logic [INSN_BITS-1:0]          fetch_word,

  output logic                          insn_valid,
  output logic                          insn_first,
  output logic                          insn_last,
  output logic [5:0]                    insn_index,
  output logic [INSN_BITS-1:0]          insn_word,

  output logic [TILES-1:0]              win_valid,
  output logic [2:0]                    win_lane,
  output logic                          win_half,

  output logic                          pass_end,
  output logic [5:0]                    pass_lanes
);

  // Program length copy. It follows the register while the pipeline is
  // idle and admission is off, since a packet that starts in the cycle of a
  // load is not yet seen as busy. A capture stop marks the copy stale, and
  // admission then waits for the next load.
  logic       stale;
  logic       capture_seen;
  logic [6:0] length_copy;
  logic [5:0] pass_last;
  logic [4:0] last_pair;
  logic       length_load;

  assign last_pair = 5'((program_length - 7'd1) >> 1);
  assign length_load = pipeline_idle && !sequencer_busy && !admit_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= 1'b1;
      capture_seen <= 1'b0;
      length_copy <= 7'd1;
      pass_last <= 6'd1;
    end else begin
      capture_seen <= capture_enable;
      if (capture_seen && !capture_enable) begin
        stale <= 1'b1;
      end else if (length_load) begin
        stale <= 1'b0;
        length_copy <= program_length;
        pass_last <= {last_pair, 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_enable <= 1'b0;
    end else begin
      admit_enable <= capture_enable && !stale;
    end
  end

  assign length_stale = stale;

  // The two halves of a window are sent straight from the head of the front's
  // window queue, which is registered, and the entry is taken with the
  // second half.
  logic send_first;
  logic send_second;

  assign window_ready = send_second;

  // fetch stage, three cycles ahead of the tile ports
  logic       running;
  logic [5:0] fetch_cycle;
  logic       pass_start;
  logic       pass_active;
  logic       fetch_at_last;
  logic       pass_continues;
  logic [5:0] pass_windows;

  assign pass_start = !running && window_valid && !host_access;
  assign pass_active = running || pass_start;
  assign fetch_at_last = fetch_cycle == pass_last;
  assign pass_continues = pass_windows != 6'd0 || window_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      fetch_cycle <= 6'd0;
    end else if (pass_active) begin
      running <= !fetch_at_last || pass_continues;
      fetch_cycle <= fetch_at_last ? 6'd0 : fetch_cycle + 6'd1;
    end
  end

  assign fetch_enable = pass_active && {1'b0, fetch_cycle} < length_copy;
  assign fetch_index = fetch_cycle;

  // dispatch stage, aligned with the program store's read data and two
  // cycles ahead of the tile ports
  logic in_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_pass <= 1'b0;
      insn_valid <= 1'b0;
      insn_first <= 1'b0;
      insn_last <= 1'b0;
    end else begin
      in_pass <= pass_active;
      insn_valid <= fetch_enable;
      insn_first <= pass_active && fetch_cycle == 6'd0;
      insn_last <= pass_active && fetch_at_last;
    end
  end

  always_ff @(posedge clk) begin
    insn_index <= fetch_cycle;
  end

  // the store's read data is undefined outside a read, so it is masked
  assign insn_word = fetch_word & {INSN_BITS{insn_valid}};

  // window dispatch: half 0 on an even pass cycle, half 1 on the next
  logic [2:0] tile_count;
  logic [2:0] lane_count;
  logic [5:0] executing;

  assign send_first = in_pass && !insn_index[0] && window_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_second <= 1'b0;
    end else begin
      send_second <= send_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_count <= 3'd0;
      lane_count <= 3'd0;
      pass_windows <= 6'd0;
      executing <= 6'd0;
    end else if (insn_last) begin
      tile_count <= 3'd0;
      lane_count <= 3'd0;
      pass_windows <= 6'd0;
      executing <= pass_windows + {5'd0, send_second};
    end else if (send_second) begin
      pass_windows <= pass_windows + 6'd1;
      if (lane_count == 3'(TILE_LANES - 1)) begin
        lane_count <= 3'd0;
        tile_count <= tile_count + 3'd1;
      end else begin
        lane_count <= lane_count + 3'd1;
      end
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile_valid
    assign win_valid[t] = (send_first || send_second) && tile_count == 3'(t);
  end

  assign win_lane = lane_count;
  assign win_half = send_second;

  assign pass_end = insn_last;
  assign pass_lanes = executing;

  // pipeline idle
  assign sequencer_busy = running || in_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipeline_idle <= 1'b1;
    end else begin
      pipeline_idle <= !(front_busy || back_busy || verdict_busy || sequencer_busy);
    end
  end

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

  // A window at the queue head is sent in the next even pass cycle, within
  // two cycles unless a host access holds the pass back, so it is written
  // well before the end of the next pass.
  window_sent_in_time: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $past(window_valid && !send_second && !send_first && !host_access) |-> send_first)
    else $error("waiting window not sent in the next even pass cycle");

  second_half_of_head: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    send_second |-> window_valid)
    else $error("second window half sent without a window at the queue head");

  half_zero_even: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    send_first |-> in_pass && !insn_index[0] && !insn_last)
    else $error("window half 0 outside an even pass cycle");

  length_copy_steady: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    running || in_pass |-> !$changed(length_copy))
    else $error("program length copy changed during a pass");

endmodule
