module pcf_lane_window
  import pcf_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   write,
  input  logic                   half,
  input  logic [HALF_BITS-1:0]   data,
  input  logic [LENGTH_BITS-1:0] length,
  input  logic                   port,
  input  logic                   swap,
  output logic [2*HALF_BITS-1:0] buffer_0,
  output logic [2*HALF_BITS-1:0] buffer_1,
  output logic [LENGTH_BITS-1:0] length_0,
  output logic [LENGTH_BITS-1:0] length_1,
  output logic                   port_0,
  output logic                   port_1,
  output logic                   active_buffer,
  output logic                   running
);

  logic                   target_buffer;
  logic [1:0]             written;
  logic [1:0]             write_half;
  logic [3:0]             half_enable;
  logic [3:0]             half_clock;

  // a half written in the swap cycle belongs to the new shadow buffer
  assign target_buffer = swap ? active_buffer : ~active_buffer;

  assign write_half[0] = write & ~half;
  assign write_half[1] = write & half;

  // gated halves, slot 2b+h holds half h of buffer b
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [LENGTH_BITS-1:0] buffer_length;
    logic                   buffer_port;

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [HALF_BITS-1:0] half_data;

      assign half_enable[2*b+h] = write_half[h] & (target_buffer == 1'(b));

      pcf_clock_gate u_gate (
        .clk      (clk),
        .enable   (half_enable[2*b+h]),
        .scan_en  (scan_en),
        .gated_clk(half_clock[2*b+h])
      );

      always_ff @(posedge half_clock[2*b+h]) begin
        half_data <= data;
      end
    end

    // length and port arrive with half 0
    always_ff @(posedge half_clock[2*b]) begin
      buffer_length <= length;
      buffer_port <= port;
    end
  end

  assign buffer_0 = {g_buffer[0].g_half[1].half_data, g_buffer[0].g_half[0].half_data};
  assign buffer_1 = {g_buffer[1].g_half[1].half_data, g_buffer[1].g_half[0].half_data};
  assign length_0 = g_buffer[0].buffer_length;
  assign length_1 = g_buffer[1].buffer_length;
  assign port_0 = g_buffer[0].buffer_port;
  assign port_1 = g_buffer[1].buffer_port;

  // shadow fill and swap
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written <= 2'b00;
      active_buffer <= 1'b0;
      running <= 1'b0;
    end else if (swap) begin
      written <= write_half;
      active_buffer <= ~active_buffer;
      running <= &written;
    end else begin
      written <= written | write_half;
    end
  end

  // Checks start once the reset has been low for several cycles in a row,
  // longer than a random start state can hold its register chain low.
  int unsigned reset_low_cycles = 0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low_cycles <= (reset_n === 1'b0) ? reset_low_cycles + 1 : 0;
    if (reset_low_cycles >= 8) begin
      reset_seen <= 1'b1;
    end
  end

  // the window bus writes each shadow half once between swaps and never straddles a swap
  shadow_half_written_once : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    write && !swap |-> !written[half]
  );

  window_whole_at_swap : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    swap |-> written[0] == written[1]
  );

endmodule
