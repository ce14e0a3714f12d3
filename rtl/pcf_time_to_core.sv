module pcf_time_to_core (
  input  logic        clk_time,
  input  logic        rst_time_n,
  input  logic [63:0] time_next,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        time_status_n,
  input  logic        scan_en,
  output logic [63:0] time_core,
  output logic        time_core_valid,
  output logic        time_core_load
);

  logic        send_phase;
  logic        send_toggle;
  logic [63:0] held;
  logic        held_clk;

  logic        toggle_sync;
  logic        toggle_seen;
  logic        sender_status_n;
  logic [2:0]  settle_count;
  logic        sender_ready;
  logic        load;
  logic        copy_clk;

  // sender, time domain
  // the held value changes every second time cycle, together with the toggle,
  // so it is stable for 8 ns after each toggle; the receiver samples it at
  // most four core cycles (4.4 ns) after the toggle moves
  always_ff @(posedge clk_time) begin
    if (!rst_time_n) begin
      send_phase <= 1'b0;
      send_toggle <= 1'b0;
    end else begin
      send_phase <= !send_phase;
      send_toggle <= send_toggle ^ send_phase;
    end
  end

  pcf_clock_gate u_held_gate (
    .clk      (clk_time),
    .enable   (send_phase & rst_time_n),
    .scan_en  (scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= time_next;
  end

  // receiver, core domain
  pcf_sync u_toggle_sync (
    .clk     (clk_core),
    .async_in(send_toggle),
    .sync_out(toggle_sync)
  );

  pcf_sync u_status_sync (
    .clk     (clk_core),
    .async_in(time_status_n),
    .sync_out(sender_status_n)
  );

  // after a short time reset the toggle can clear up to one time cycle after
  // the reset status has released, so the receiver keeps following the toggle
  // for seven more core cycles
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !sender_status_n) begin
      settle_count <= 3'd7;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  assign sender_ready = sender_status_n & (settle_count == 3'd0);

  // the last-seen flip-flop follows the toggle in every cycle, so a toggle
  // seen while either side is in reset is dropped rather than loaded
  always_ff @(posedge clk_core) begin
    toggle_seen <= toggle_sync;
  end

  assign load = rst_core_n & sender_ready & (toggle_sync != toggle_seen);

  pcf_clock_gate u_copy_gate (
    .clk      (clk_core),
    .enable   (load | !rst_core_n),
    .scan_en  (scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_core_n) begin
      time_core <= '0;
    end else begin
      time_core <= held;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      time_core_valid <= 1'b0;
      time_core_load <= 1'b0;
    end else begin
      time_core_valid <= time_core_valid | load;
      time_core_load <= load;
    end
  end

  // Checks start once the reset has been low for several cycles in a row,
  // longer than a random start state can hold its register chain low.
  int unsigned core_reset_low_cycles = 0;
  bit core_reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    core_reset_low_cycles <= (rst_core_n === 1'b0) ? core_reset_low_cycles + 1 : 0;
    if (core_reset_low_cycles >= 8) begin
      core_reset_seen <= 1'b1;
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

  // held value changes only with the toggle, and toggles are two cycles apart
  held_with_toggle: assert property (
    @(posedge clk_time) disable iff (!time_reset_seen || rst_time_n !== 1'b1)
    $changed(held) |-> $changed(send_toggle)
  );

  toggle_spacing: assert property (
    @(posedge clk_time) disable iff (!time_reset_seen || rst_time_n !== 1'b1)
    $changed(send_toggle) |=> $stable(send_toggle)
  );

  // the core loads only a held value that has been stable for two core cycles
  load_stable: assert property (
    @(posedge clk_core) disable iff (!core_reset_seen || rst_core_n !== 1'b1)
    load |-> $stable(held) && $past($stable(held))
  );

endmodule
