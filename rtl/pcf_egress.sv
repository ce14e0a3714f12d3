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

  // m_axis_tready only opens clock gates and steers the valid flags, so the
  // compactor sees a registered ready and the port keeps its budget
  logic         spare_valid;
  logic [255:0] spare_data;
  logic [34:0]  spare_side;
  logic         out_open;
  logic         record_move;
  logic         out_load;
  logic         spare_load;
  logic         out_clk;
  logic         spare_clk;

  assign record_ready = ~spare_valid;
  assign out_open = ~m_axis_tvalid | m_axis_tready;
  assign record_move = record_valid & ~spare_valid;
  assign out_load = out_open & (spare_valid | record_move);
  assign spare_load = record_move & ~out_open;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      m_axis_tvalid <= ~out_open | spare_valid | record_move;
      spare_valid <= spare_load | (spare_valid & ~out_open);
    end
  end

  pcf_clock_gate u_out_gate (
    .clk      (clk_core),
    .enable   (out_load | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  pcf_clock_gate u_spare_gate (
    .clk      (clk_core),
    .enable   (spare_load),
    .scan_en  (scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= record_data;
    spare_side <= {record_keep, record_dest, record_last};
  end

  always_ff @(posedge out_clk) begin
    m_axis_tdata <= spare_valid ? spare_data : record_data;
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      {m_axis_tkeep, m_axis_tdest, m_axis_tlast} <= '0;
    end else begin
      {m_axis_tkeep, m_axis_tdest, m_axis_tlast} <= spare_valid ? spare_side : {record_keep, record_dest, record_last};
    end
  end

  assign egress_busy = m_axis_tvalid | spare_valid;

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
