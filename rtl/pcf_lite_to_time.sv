module pcf_lite_to_time (
  input  logic        clk_lite,
  input  logic        rst_lite_n,
  input  logic        lite_status_n,
  input  logic        time_write_inc,
  input  logic [31:0] time_inc_value,
  input  logic        time_write_set,
  input  logic [63:0] time_set_value,
  output logic        time_write_done,
  output logic        time_write_error,
  output logic        time_in_reset_lite,
  input  logic        clk_time,
  input  logic        rst_time_n,
  input  logic        time_status_n,
  input  logic        scan_en,
  output logic        increment_load,
  output logic        set_load,
  output logic [63:0] load_value
);

  logic [63:0] held;
  logic        held_set;
  logic        held_clk;
  logic        request_toggle;
  logic        pending;
  logic        sent;
  logic [1:0]  reset_history;
  logic [3:0]  holdoff;
  logic        sender_active;
  logic        acknowledge_sync;
  logic        receiver_status_n;
  logic        idle;
  logic        send;

  logic        request_sync;
  logic        request_seen;
  logic        sender_status_n;
  logic        sender_active_sync;
  logic        load;

  // sender, lite domain
  pcf_clock_gate u_held_gate (
    .clk      (clk_lite),
    .enable   (time_write_inc | time_write_set),
    .scan_en  (scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= time_write_set ? time_set_value : {32'd0, time_inc_value};
    held_set <= time_write_set;
  end

  pcf_sync u_acknowledge_sync (
    .clk     (clk_lite),
    .async_in(request_seen),
    .sync_out(acknowledge_sync)
  );

  pcf_sync u_receiver_status_sync (
    .clk     (clk_lite),
    .async_in(time_status_n),
    .sync_out(receiver_status_n)
  );

  assign time_in_reset_lite = !receiver_status_n;

  // a lite reset too short for the time domain to see its status must not
  // move the toggle, so the toggle clears only in the third cycle of the
  // reset; sender_active drops in the first and rises 15 cycles after the
  // reset, which also lets an acknowledge of the cleared toggle come back
  // before the first new request
  always_ff @(posedge clk_lite) begin
    reset_history <= {reset_history[0], rst_lite_n};
  end

  always_ff @(posedge clk_lite) begin
    if (!rst_lite_n) begin
      holdoff <= 4'd15;
      sender_active <= 1'b0;
    end else begin
      holdoff <= (holdoff == 4'd0) ? holdoff : holdoff - 4'd1;
      sender_active <= sender_active | (holdoff == 4'd1);
    end
  end

  assign idle = request_toggle == acknowledge_sync;
  assign send = pending & idle & sender_active & receiver_status_n;

  always_ff @(posedge clk_lite) begin
    if (!rst_lite_n) begin
      if (reset_history == 2'b00) begin
        request_toggle <= 1'b0;
      end
      pending <= 1'b0;
      sent <= 1'b0;
      time_write_done <= 1'b0;
      time_write_error <= 1'b0;
    end else begin
      time_write_done <= sent & idle & receiver_status_n;
      time_write_error <= (pending | sent | time_write_inc | time_write_set) & !receiver_status_n;
      if (!receiver_status_n) begin
        pending <= 1'b0;
        sent <= 1'b0;
      end else if (send) begin
        request_toggle <= !request_toggle;
        pending <= 1'b0;
        sent <= 1'b1;
      end else if (sent & idle) begin
        sent <= 1'b0;
      end else if (time_write_inc | time_write_set) begin
        pending <= 1'b1;
      end
    end
  end

  // receiver, time domain
  pcf_sync u_request_sync (
    .clk     (clk_time),
    .async_in(request_toggle),
    .sync_out(request_sync)
  );

  pcf_sync u_sender_status_sync (
    .clk     (clk_time),
    .async_in(lite_status_n),
    .sync_out(sender_status_n)
  );

  pcf_sync u_sender_active_sync (
    .clk     (clk_time),
    .async_in(sender_active),
    .sync_out(sender_active_sync)
  );

  // the last-seen flip-flop follows the toggle in every cycle and is also
  // the acknowledge toggle
  always_ff @(posedge clk_time) begin
    request_seen <= request_sync;
  end

  assign load = rst_time_n & sender_status_n & sender_active_sync & (request_sync != request_seen);
  assign increment_load = load & !held_set;
  assign set_load = load & held_set;
  assign load_value = held;

  // Checks start once the reset has been low for several cycles in a row,
  // longer than a random start state can hold its register chain low.
  int unsigned lite_reset_low_cycles = 0;
  bit lite_reset_seen = 1'b0;

  always_ff @(posedge clk_lite) begin
    lite_reset_low_cycles <= (rst_lite_n === 1'b0) ? lite_reset_low_cycles + 1 : 0;
    if (lite_reset_low_cycles >= 4) begin
      lite_reset_seen <= 1'b1;
    end
  end

  int unsigned time_reset_low_cycles = 0;
  bit time_reset_seen = 1'b0;

  always_ff @(posedge clk_time) begin
    time_reset_low_cycles <= (rst_time_n === 1'b0) ? time_reset_low_cycles + 1 : 0;
    if (time_reset_low_cycles >= 4) begin
      time_reset_seen <= 1'b1;
    end
  end

  // one write at a time, and its value holds until it is answered
  single_request: assert property (
    @(posedge clk_lite) disable iff (!lite_reset_seen || rst_lite_n !== 1'b1)
    (pending | sent) |-> !(time_write_inc | time_write_set)
  );

  held_stable: assert property (
    @(posedge clk_lite) disable iff (!lite_reset_seen || rst_lite_n !== 1'b1)
    sent |-> $stable(held) && $stable(held_set)
  );

  single_answer: assert property (
    @(posedge clk_lite) disable iff (!lite_reset_seen || rst_lite_n !== 1'b1)
    !(time_write_done & time_write_error)
  );

  // the time domain loads only a value held since its request left
  load_stable: assert property (
    @(posedge clk_time) disable iff (!time_reset_seen || rst_time_n !== 1'b1)
    load |-> $stable(held) && $stable(held_set)
  );

endmodule
