module pcf_window_queue
  import pcf_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   allocate,
  output logic [2:0]             allocate_entry,
  output logic [2:0]             free_entries,
  output logic                   empty,
  input  logic                   head_write,
  input  logic [2:0]             head_entry,
  input  logic [431:0]           head_data,
  input  logic                   tail_write,
  input  logic [2:0]             tail_entry,
  input  logic [79:0]            tail_data,
  input  logic                   close_write,
  input  logic [2:0]             close_entry,
  input  logic [LENGTH_BITS-1:0] close_length,
  input  logic                   close_port,
  output logic                   window_valid,
  input  logic                   window_ready,
  input  logic                   window_half,
  output logic [HALF_BITS-1:0]   window_data,
  output logic [LENGTH_BITS-1:0] window_length,
  output logic                   window_port
);

  // Six entries carry a start every 2 cycles. An entry is held from the
  // first beat of its packet until the second window half is sent, which
  // takes up to 11 cycles when half 0 waits for an even pass cycle after the
  // first pass start.
  localparam int ENTRIES = 6;

  logic [431:0]           head [ENTRIES];
  logic [79:0]            tail [ENTRIES];
  logic [LENGTH_BITS-1:0] length [ENTRIES];
  logic                   port [ENTRIES];
  logic [ENTRIES-1:0]     head_clk;
  logic [ENTRIES-1:0]     tail_clk;
  logic [ENTRIES-1:0]     close_clk;
  logic [ENTRIES-1:0]     complete;
  logic [ENTRIES-1:0]     closed;
  logic [2:0]             write_pointer;
  logic [ENTRIES-1:0]     read_select;
  logic [2:0]             count;
  logic                   take;

  // entry storage, written in three parts
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    pcf_clock_gate u_head_gate (
      .clk      (clk_core),
      .enable   (head_write & (head_entry == 3'(i))),
      .scan_en  (scan_en),
      .gated_clk(head_clk[i])
    );

    pcf_clock_gate u_tail_gate (
      .clk      (clk_core),
      .enable   (tail_write & (tail_entry == 3'(i))),
      .scan_en  (scan_en),
      .gated_clk(tail_clk[i])
    );

    pcf_clock_gate u_close_gate (
      .clk      (clk_core),
      .enable   (close_write & (close_entry == 3'(i))),
      .scan_en  (scan_en),
      .gated_clk(close_clk[i])
    );

    logic [431:0]           stored_head;
    logic [79:0]            stored_tail;
    logic [LENGTH_BITS-1:0] stored_length;
    logic                   stored_port;

    always_ff @(posedge head_clk[i]) begin
      stored_head <= head_data;
    end

    always_ff @(posedge tail_clk[i]) begin
      stored_tail <= tail_data;
    end

    always_ff @(posedge close_clk[i]) begin
      stored_length <= close_length;
      stored_port <= close_port;
    end

    assign head[i] = stored_head;
    assign tail[i] = stored_tail;
    assign length[i] = stored_length;
    assign port[i] = stored_port;
  end

  // entry state
  assign take = window_valid & window_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      complete <= '0;
      closed <= '0;
      write_pointer <= '0;
      read_select <= ENTRIES'(1);
      count <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (take && read_select[i]) begin
          complete[i] <= 1'b0;
          closed[i] <= 1'b0;
        end
        if (tail_write && (tail_entry == 3'(i))) begin
          complete[i] <= 1'b1;
        end
        if (close_write && (close_entry == 3'(i))) begin
          closed[i] <= 1'b1;
        end
      end
      if (allocate) begin
        write_pointer <= (write_pointer == 3'(ENTRIES - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (take) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      count <= count + 3'(allocate) - 3'(take);
    end
  end

  assign allocate_entry = write_pointer;
  assign free_entries = 3'(ENTRIES) - count;
  assign empty = count == 3'd0;

  // head of the queue, one half a cycle
  logic [8*WINDOW_BYTES-1:0] window [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_window
    assign window[i] = {tail[i][79:16], head[i][431:176], tail[i][15:0], head[i][175:0]};
  end

  always_comb begin
    window_data = '0;
    window_length = '0;
    window_port = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      window_data = window_data | ({HALF_BITS{read_select[i]}} & window[i][HALF_BITS*window_half +: HALF_BITS]);
      window_length = window_length | ({LENGTH_BITS{read_select[i]}} & length[i]);
      window_port = window_port | (read_select[i] & port[i]);
    end
  end

  assign window_valid = |(read_select & complete & closed);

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

  allocate_with_room: assert property (
    @(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    allocate |-> count < 3'(ENTRIES)
  );

  take_allocated: assert property (
    @(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    take |-> count != 3'd0
  );

endmodule
