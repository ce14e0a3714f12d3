module pcf_egress (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         record_valid,
  output logic         record_ready,
  input  logic [255:0] record_data,
  input  logic [31:0]  record_keep,
  input  logic [1:0]   record_dest,
  input  logic         record_last,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic [1:0]   m_axis_tdest,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic         egress_busy
);

  // The compactor's output queue holds beats while the port is stalled, so
  // egress is a single register stage and m_axis_tready reaches the queue's
  // read side through one gate.
  logic out_open;
  logic out_load;
  logic out_clk;

  assign out_open = ~m_axis_tvalid | m_axis_tready;
  assign record_ready = out_open;
  assign out_load = out_open & record_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= ~out_open | record_valid;
    end
  end

  pcf_clock_gate u_out_gate (
    .clk      (clk_core),
    .enable   (out_load | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    m_axis_tdata <= record_data;
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      {m_axis_tkeep, m_axis_tdest, m_axis_tlast} <= '0;
    end else begin
      {m_axis_tkeep, m_axis_tdest, m_axis_tlast} <= {record_keep, record_dest, record_last};
    end
  end

  assign egress_busy = m_axis_tvalid;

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

  // checks
  beat_held_until_moved: assert property (@(posedge clk_core) disable iff (!reset_seen || rst_n !== 1'b1)
    m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tkeep)
                                        && $stable(m_axis_tdest) && $stable(m_axis_tlast));

endmodule
