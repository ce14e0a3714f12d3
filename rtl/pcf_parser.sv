module pcf_parser (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         header_write,
  input  logic [1:0]   header_slot,
  input  logic [255:0] header_data,
  input  logic [31:0]  header_keep,
  input  logic         header_launch,
  input  logic [7:0]   header_length,
  input  logic [2:0]   header_entry,
  output logic         head_write,
  output logic [2:0]   head_entry,
  output logic [431:0] head_data,
  output logic         tail_write,
  output logic [2:0]   tail_entry,
  output logic [79:0]  tail_data
);

  logic [255:0] keep_mask;
  logic [255:0] slot [4];
  logic [3:0]   slot_clk;
  logic         launch;
  logic [7:0]   launch_length;
  logic [2:0]   launch_entry;
  logic [655:0] network_header;
  logic         walk_ipv4;
  logic         walk_ipv6;
  logic [5:0]   position;
  logic [7:0]   next_header;
  logic [4:0]   link_flags;
  logic         later;
  logic         incomplete;
  logic [7:0]   protocol;
  logic         engine_select;
  logic [1:0]   engine_start;
  logic [1:0]   engine_done;
  logic [2:0]   engine_entry [2];
  logic [79:0]  engine_data [2];

  // header buffer, four beats; bytes past the end of the last beat are
  // cleared on the way in, and the first beat of a packet clears beats 1
  // and 2, so that the network walk reads zero past the end of the packet
  for (genvar i = 0; i < 32; i++) begin : g_keep
    assign keep_mask[8*i +: 8] = {8{header_keep[i]}};
  end

  for (genvar j = 0; j < 4; j++) begin : g_slot
    logic         write;
    logic [255:0] data;
    logic [255:0] beat;

    if ((j == 1) || (j == 2)) begin : g_cleared
      assign write = header_write & ((header_slot == 2'(j)) | (header_slot == 2'd0));
      assign data = (header_slot == 2'(j)) ? header_data & keep_mask : 256'd0;
    end else begin : g_written
      assign write = header_write & (header_slot == 2'(j));
      assign data = header_data & keep_mask;
    end

    pcf_clock_gate u_slot_gate (
      .clk      (clk_core),
      .enable   (write),
      .scan_en  (scan_en),
      .gated_clk(slot_clk[j])
    );

    always_ff @(posedge slot_clk[j]) begin
      beat <= data;
    end

    assign slot[j] = beat;
  end

  // a walk starts the cycle after the beat that completes the header
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      launch <= 1'b0;
    end else begin
      launch <= header_launch;
    end
  end

  always_ff @(posedge clk_core) begin
    if (header_launch) begin
      launch_length <= header_length;
      launch_entry <= header_entry;
    end
  end

  // network walk over bytes 0 to 81, in the launch cycle
  assign network_header = {slot[2][143:0], slot[1], slot[0]};

  pcf_parser_network u_network (
    .header     (network_header),
    .length     (launch_length),
    .head_data  (head_data),
    .walk_ipv4  (walk_ipv4),
    .walk_ipv6  (walk_ipv6),
    .position   (position),
    .next_header(next_header),
    .link_flags (link_flags),
    .later      (later),
    .incomplete (incomplete),
    .protocol   (protocol)
  );

  assign head_write = launch;
  assign head_entry = launch_entry;

  // extension headers and transport, two engines taking packets in turn;
  // launches of packets n and n + 2 are at least three cycles apart, the
  // time an engine needs
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      engine_select <= 1'b0;
    end else begin
      engine_select <= engine_select ^ launch;
    end
  end

  assign engine_start[0] = launch & !engine_select;
  assign engine_start[1] = launch & engine_select;

  for (genvar e = 0; e < 2; e++) begin : g_engine
    pcf_parser_engine u_engine (
      .clk_core         (clk_core),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .start            (engine_start[e]),
      .start_entry      (launch_entry),
      .start_length     (launch_length),
      .start_ipv4       (walk_ipv4),
      .start_ipv6       (walk_ipv6),
      .start_position   (position),
      .start_next_header(next_header),
      .start_link_flags (link_flags),
      .start_later      (later),
      .start_incomplete (incomplete),
      .start_protocol   (protocol),
      .start_bytes      ({slot[2], slot[1][255:16]}),
      .tail_bytes       (slot[3]),
      .done             (engine_done[e]),
      .done_entry       (engine_entry[e]),
      .done_data        (engine_data[e])
    );
  end

  assign tail_write = engine_done[0] | engine_done[1];
  assign tail_entry = engine_done[0] ? engine_entry[0] : engine_entry[1];
  assign tail_data = engine_done[0] ? engine_data[0] : engine_data[1];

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

  // beat 3 of the next packet is written only after an engine's last read
  tail_bytes_held: assert property (
    @(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    (header_write && (header_slot == 2'd3)) |->
      !(g_engine[0].u_engine.stage inside {2'd1, 2'd2}) && !(g_engine[1].u_engine.stage inside {2'd1, 2'd2})
  );

  one_engine_done: assert property (
    @(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    !(engine_done[0] & engine_done[1])
  );

endmodule
