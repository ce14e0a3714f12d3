module pcf_meta_queue
  import pcf_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    meta_open_valid,
  input  logic [63:0]             meta_stamp,
  input  logic                    meta_port,
  input  logic                    meta_close_valid,
  input  logic [LENGTH_BITS-1:0]  meta_length,
  input  logic                    meta_cut,
  output logic [7:0]              meta_count,

  input  logic                    verdict_valid,
  input  logic [VERDICT_BITS-1:0] verdict_value,

  output logic                    entry_valid,
  input  logic                    entry_take,
  output logic [63:0]             entry_stamp,
  output logic [LENGTH_BITS-1:0]  entry_length,
  output logic                    entry_port,
  output logic                    entry_cut,
  output logic [31:0]             entry_sequence,
  output logic [LENGTH_BITS-1:0]  entry_capture,
  output logic [1:0]              entry_ring,

  output logic                    queue_busy
);

  localparam int PACKET_BITS = 64 + LENGTH_BITS + 2;
  localparam int CHOICE_BITS = LENGTH_BITS + 2;

  // open packet, written as one entry in the cycle after its close
  logic                   open_clk;
  logic                   close_clk;
  logic [63:0]            open_stamp;
  logic                   open_port;
  logic [LENGTH_BITS-1:0] close_length;
  logic                   close_cut;
  logic                   entry_write;

  pcf_clock_gate u_open_gate (
    .clk      (clk_core),
    .enable   (meta_open_valid),
    .scan_en  (scan_en),
    .gated_clk(open_clk)
  );

  pcf_clock_gate u_close_gate (
    .clk      (clk_core),
    .enable   (meta_close_valid),
    .scan_en  (scan_en),
    .gated_clk(close_clk)
  );

  always_ff @(posedge open_clk) begin
    open_stamp <= meta_stamp;
    open_port <= meta_port;
  end

  always_ff @(posedge close_clk) begin
    close_length <= meta_length;
    close_cut <= meta_cut;
  end

  // Pointers are an entry index and a lap bit, so that equal indexes on
  // different laps tell a full bank from an empty one.
  localparam int INDEX_BITS = $clog2(META_ENTRIES);

  function automatic logic [INDEX_BITS:0] advance(input logic [INDEX_BITS:0] pointer);
    if (pointer[INDEX_BITS-1:0] == INDEX_BITS'(META_ENTRIES - 1)) begin
      advance = {~pointer[INDEX_BITS], {INDEX_BITS{1'b0}}};
    end else begin
      advance = pointer + 1'b1;
    end
  endfunction

  logic [INDEX_BITS:0] write_pointer;
  logic [INDEX_BITS:0] verdict_pointer;
  logic [INDEX_BITS:0] read_pointer;
  logic                head_load;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      entry_write <= 1'b0;
      write_pointer <= '0;
      verdict_pointer <= '0;
      read_pointer <= '0;
      meta_count <= '0;
    end else begin
      entry_write <= meta_close_valid;
      if (entry_write) begin
        write_pointer <= advance(write_pointer);
      end
      if (verdict_valid) begin
        verdict_pointer <= advance(verdict_pointer);
      end
      if (head_load) begin
        read_pointer <= advance(read_pointer);
      end
      meta_count <= meta_count + 8'(meta_open_valid) - 8'(entry_take);
    end
  end

  // verdict, with the capture length saturated to the stored length's width
  logic [CHOICE_BITS-1:0] verdict_choice;
  logic [LENGTH_BITS-1:0] verdict_capture;

  assign verdict_capture = (verdict_value[15:LENGTH_BITS] != '0) ? '1 : verdict_value[LENGTH_BITS-1:0];
  assign verdict_choice = {verdict_value[17:16], verdict_capture};

  // entry banks, each entry behind its own clock gate
  logic [PACKET_BITS-1:0] packet_word;
  logic [PACKET_BITS-1:0] packet_bank [META_ENTRIES];
  logic [CHOICE_BITS-1:0] choice_bank [META_ENTRIES];

  assign packet_word = {open_stamp, close_length, open_port, close_cut};

  for (genvar index = 0; index < META_ENTRIES; index++) begin : g_entry
    logic                   packet_clk;
    logic                   choice_clk;
    logic [PACKET_BITS-1:0] packet_entry;
    logic [CHOICE_BITS-1:0] choice_entry;

    pcf_clock_gate u_packet_gate (
      .clk      (clk_core),
      .enable   (entry_write & (write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(index))),
      .scan_en  (scan_en),
      .gated_clk(packet_clk)
    );

    pcf_clock_gate u_choice_gate (
      .clk      (clk_core),
      .enable   (verdict_valid & (verdict_pointer[INDEX_BITS-1:0] == INDEX_BITS'(index))),
      .scan_en  (scan_en),
      .gated_clk(choice_clk)
    );

    always_ff @(posedge packet_clk) begin
      packet_entry <= packet_word;
    end

    always_ff @(posedge choice_clk) begin
      choice_entry <= verdict_choice;
    end

    assign packet_bank[index] = packet_entry;
    assign choice_bank[index] = choice_entry;
  end

  // Head register, refilled in the cycle it is taken. The entry it reads is
  // kept as a one-hot select beside the read pointer, so that the bank read
  // is one AND-OR level with no index decode on the path. The select shares
  // the head's clock gate, which also opens in reset to clear it, so that
  // the compactor's late take drives a gate and not every select bit.
  logic                    head_clk;
  logic [META_ENTRIES-1:0] read_select;
  logic [PACKET_BITS-1:0]  read_packet;
  logic [CHOICE_BITS-1:0]  read_choice;
  logic [PACKET_BITS-1:0]  head_packet;
  logic [CHOICE_BITS-1:0]  head_choice;

  assign head_load = (~entry_valid | entry_take) & (read_pointer != verdict_pointer);

  always_comb begin
    read_packet = '0;
    read_choice = '0;
    for (int i = 0; i < META_ENTRIES; i++) begin
      read_packet = read_packet | ({PACKET_BITS{read_select[i]}} & packet_bank[i]);
      read_choice = read_choice | ({CHOICE_BITS{read_select[i]}} & choice_bank[i]);
    end
  end

  pcf_clock_gate u_head_gate (
    .clk      (clk_core),
    .enable   (head_load | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      read_select <= META_ENTRIES'(1);
    end else begin
      read_select <= {read_select[META_ENTRIES-2:0], read_select[META_ENTRIES-1]};
    end
  end

  always_ff @(posedge head_clk) begin
    head_packet <= read_packet;
    head_choice <= read_choice;
  end

  // the compactor's take arrives late, so it only enables the increment
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_sequence <= '0;
    end else begin
      entry_valid <= head_load | (entry_valid & ~entry_take);
      if (entry_take) begin
        entry_sequence <= entry_sequence + 32'd1;
      end
    end
  end

  assign {entry_stamp, entry_length, entry_port, entry_cut} = head_packet;
  assign {entry_ring, entry_capture} = head_choice;
  assign queue_busy = meta_count != 8'd0;

  // checks
  function automatic int distance(input logic [INDEX_BITS:0] later, input logic [INDEX_BITS:0] earlier);
    distance = int'(later[INDEX_BITS-1:0]) - int'(earlier[INDEX_BITS-1:0]);
    if (later[INDEX_BITS] != earlier[INDEX_BITS]) begin
      distance = distance + META_ENTRIES;
    end
  endfunction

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

  queue_not_overflowed: assert property (@(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    9'(meta_count) + 9'(meta_open_valid) <= 9'(META_ENTRIES) + 9'(entry_take));

  queue_not_underflowed: assert property (@(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    entry_take |-> entry_valid && (meta_count != 8'd0));

  bank_not_overwritten: assert property (@(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    entry_write |-> distance(write_pointer, read_pointer) < META_ENTRIES);

  // a verdict must find a closed entry that has none yet
  verdict_has_entry: assert property (@(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    verdict_valid |-> verdict_pointer != (entry_write ? advance(write_pointer) : write_pointer));

  read_select_at_pointer: assert property (@(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    read_select == META_ENTRIES'(1) << read_pointer[INDEX_BITS-1:0]);

endmodule
