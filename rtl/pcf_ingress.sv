module pcf_ingress
  import pcf_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic                   scan_en,

  input  logic [255:0]           s_axis_tdata,
  input  logic [31:0]            s_axis_tkeep,
  input  logic                   s_axis_tuser,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  input  logic [63:0]            time_core,
  input  logic                   time_core_valid,
  input  logic                   time_core_load,
  input  logic                   admit_enable,

  output logic                   ring_write_valid,
  output logic [255:0]           ring_write_data,
  input  logic [9:0]             ring_count,
  output logic                   meta_open_valid,
  output logic [63:0]            meta_stamp,
  output logic                   meta_port,
  output logic                   meta_close_valid,
  output logic [LENGTH_BITS-1:0] meta_length,
  output logic                   meta_cut,
  input  logic [7:0]             meta_count,

  output logic                   window_valid,
  input  logic                   window_ready,
  input  logic                   window_half,
  output logic [HALF_BITS-1:0]   window_data,
  output logic [LENGTH_BITS-1:0] window_length,
  output logic                   window_port,

  output logic                   count_admitted,
  output logic                   count_discarded,
  output logic                   count_cut,
  output logic                   count_held,
  output logic                   front_busy
);

  localparam int STORED_BEATS = MAX_STORED_LENGTH / 32;

  logic [255:0]           beat_data;
  logic [31:0]            beat_keep;
  logic                   beat_last;
  logic                   beat_port;
  logic                   beat_valid;
  logic [63:0]            beat_stamp;
  logic                   stamp_clk;

  logic                   admit_sampled;
  logic                   at_start;
  logic                   recovering;
  logic                   packet_admitted;
  logic                   packet_port;
  logic [8:0]             packet_beats;
  logic [2:0]             packet_entry;

  logic                   start;
  logic                   admit;
  logic                   admitted;
  logic [8:0]             index;
  logic                   store;
  logic                   close;
  logic                   cut;
  logic [5:0]             keep_count;
  logic [LENGTH_BITS-1:0] length;
  logic [2:0]             entry;

  logic                   ready;
  logic                   accept;
  logic                   start_now;
  logic                   start_next;
  logic                   one_beat_start;
  logic                   start_pending;
  logic                   ring_room;
  logic                   meta_room;
  logic                   window_room;
  logic                   room;

  logic                   meta_clk;
  logic [2:0]             close_entry;
  logic                   close_port;

  logic [2:0]             allocate_entry;
  logic [2:0]             free_entries;
  logic                   windows_empty;
  logic                   head_write;
  logic [2:0]             head_entry;
  logic [431:0]           head_data;
  logic                   tail_write;
  logic [2:0]             tail_entry;
  logic [79:0]            tail_data;

  // boundary registers
  always_ff @(posedge clk_core) begin
    beat_data <= s_axis_tdata;
    beat_keep <= s_axis_tkeep;
    beat_last <= s_axis_tlast;
    beat_port <= s_axis_tuser;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  // the stamp is the core's time in the cycle the beat was accepted
  pcf_clock_gate u_stamp_gate (
    .clk      (clk_core),
    .enable   (time_core_load),
    .scan_en  (scan_en),
    .gated_clk(stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    beat_stamp <= time_core;
  end

  // ready, one cycle ahead; a start is possible in the next cycle when the beat accepted now is a
  // last beat, or when none is accepted and the last one taken was a last
  // beat; room for it is reserved against every count not yet updated
  assign accept = s_axis_tvalid & s_axis_tready;
  assign start_now = beat_valid ? beat_last : at_start;
  assign start_next = accept ? s_axis_tlast : start_now;
  assign one_beat_start = accept & start_now & s_axis_tlast;
  assign start_pending = beat_valid & at_start;

  assign ring_room = ({1'b0, ring_count} + 11'd3) <= 11'(RING_BEATS);
  assign meta_room = ({1'b0, meta_count} + 9'(meta_open_valid) + 9'(start_pending) + 9'd1) <= 9'(META_ENTRIES);
  assign window_room = free_entries > {2'd0, start_pending};
  assign room = meta_room & window_room;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= time_core_valid & ring_room & !one_beat_start & !(start_next & !room);
    end
  end

  // The ready register clears only at the first edge in reset, so the port
  // is also gated by the settled reset to take nothing at that edge.
  assign s_axis_tready = ready & port_rst_n;

  // admission and framing; the enable comes from control and is taken a cycle early, so that a
  // start sees it from a register
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      admit_sampled <= 1'b0;
    end else begin
      admit_sampled <= admit_enable;
    end
  end

  assign start = at_start;
  assign admit = start & !recovering & admit_sampled;
  assign admitted = start ? admit : packet_admitted;
  assign index = start ? 9'd0 : packet_beats;
  assign store = beat_valid & admitted & (index < 9'(STORED_BEATS));
  assign close = store & (beat_last | (index == 9'(STORED_BEATS - 1)));
  assign cut = store & !beat_last & (index == 9'(STORED_BEATS - 1));

  always_comb begin
    keep_count = '0;
    for (int i = 0; i < 32; i++) begin
      keep_count = keep_count + 6'(beat_keep[i]);
    end
  end

  assign length = {index, 5'd0} + {8'd0, keep_count};
  assign entry = start ? allocate_entry : packet_entry;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      at_start <= 1'b1;
      recovering <= 1'b1;
      packet_admitted <= 1'b0;
      packet_beats <= '0;
    end else if (beat_valid) begin
      at_start <= beat_last;
      recovering <= recovering & !beat_last;
      packet_admitted <= admitted & !beat_last;
      packet_beats <= (index == 9'(STORED_BEATS)) ? index : index + 9'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat_valid & start) begin
      packet_port <= beat_port;
      packet_entry <= allocate_entry;
    end
  end

  // payload ring
  assign ring_write_valid = store;
  assign ring_write_data = beat_data;

  // metadata queue and counters
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      meta_open_valid <= 1'b0;
      meta_close_valid <= 1'b0;
      count_discarded <= 1'b0;
      count_cut <= 1'b0;
      count_held <= 1'b0;
    end else begin
      meta_open_valid <= beat_valid & admit;
      meta_close_valid <= close;
      count_discarded <= beat_valid & start & !admit;
      count_cut <= cut;
      count_held <= s_axis_tvalid & !s_axis_tready;
    end
  end

  assign count_admitted = meta_open_valid;

  pcf_clock_gate u_meta_gate (
    .clk      (clk_core),
    .enable   (close | (beat_valid & start)),
    .scan_en  (scan_en),
    .gated_clk(meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    if (beat_valid & start) begin
      meta_stamp <= beat_stamp;
      meta_port <= beat_port;
    end
    if (close) begin
      meta_length <= length;
      meta_cut <= cut;
      close_entry <= entry;
      close_port <= start ? beat_port : packet_port;
    end
  end

  // header walk and windows
  pcf_parser u_parser (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .header_write (store & (index < 9'd4)),
    .header_slot  (index[1:0]),
    .header_data  (beat_data),
    .header_keep  (beat_keep),
    .header_launch(store & (index < 9'd4) & (beat_last | (index == 9'd3))),
    .header_length(length[7:0]),
    .header_entry (entry),
    .head_write   (head_write),
    .head_entry   (head_entry),
    .head_data    (head_data),
    .tail_write   (tail_write),
    .tail_entry   (tail_entry),
    .tail_data    (tail_data)
  );

  pcf_window_queue u_window_queue (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .allocate      (beat_valid & admit),
    .allocate_entry(allocate_entry),
    .free_entries  (free_entries),
    .empty         (windows_empty),
    .head_write    (head_write),
    .head_entry    (head_entry),
    .head_data     (head_data),
    .tail_write    (tail_write),
    .tail_entry    (tail_entry),
    .tail_data     (tail_data),
    .close_write   (meta_close_valid),
    .close_entry   (close_entry),
    .close_length  (meta_length),
    .close_port    (close_port),
    .window_valid  (window_valid),
    .window_ready  (window_ready),
    .window_half   (window_half),
    .window_data   (window_data),
    .window_length (window_length),
    .window_port   (window_port)
  );

  // busy while an admitted packet is open, a start is being admitted, or a
  // window waits
  assign front_busy = packet_admitted | (start_pending & !recovering & admit_sampled) | !windows_empty;

  // Checks start once the reset has been low for several cycles in a row,
  // longer than a random start state can hold its register chain low.
  int unsigned reset_low_cycles = 0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    reset_low_cycles <= (rst_n === 1'b0) ? reset_low_cycles + 1 : 0;
    if (reset_low_cycles >= 8) begin
      reset_seen <= 1'b1;
    end
  end

  // flow control
  ring_not_full: assert property (
    @(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    ring_write_valid |-> ring_count < 10'(RING_BEATS)
  );

  meta_not_full: assert property (
    @(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    meta_open_valid |-> meta_count < 8'(META_ENTRIES)
  );

  // at most one packet start in any two consecutive cycles, checked a cycle
  // after the port, where every accepted beat is seen
  start_spacing: assert property (
    @(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    start_pending |=> !start_pending
  );

endmodule
