module pcf_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n,
  output logic port_rst_n,
  output logic status_n
);

  logic meta_n;
  logic sync_n;
  logic delay_n;
  logic settled_n;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // the asynchronous edge must not reach ordinary logic, so the domain reset
  // is taken two plain flip-flops later, in step with the clock
  always_ff @(posedge clk) begin
    delay_n <= sync_n;
    settled_n <= delay_n;
  end

  // port handshake gate, from the settled flip-flop itself so that the
  // boundary paths stay short and carry no asynchronous input
  assign port_rst_n = settled_n;

  // The test bypass is built from kit gates. Synthesis otherwise folds the
  // select into a consensus form, in which rst_async_n still reaches the
  // domain with test_mode low.
  logic func_mode;

  assign func_mode = ~test_mode;

  AO22x1_ASAP7_75t_L u_reset_select (
    .A1(test_mode),
    .A2(rst_async_n),
    .B1(func_mode),
    .B2(settled_n),
    .Y (rst_n)
  );

  // reset status for other domains, which take it through synchronizers of
  // their own; it leads rst_n by two cycles so that a receiver blocks its
  // loads before the sender's toggle clears
  AO22x1_ASAP7_75t_L u_status_select (
    .A1(test_mode),
    .A2(rst_async_n),
    .B1(func_mode),
    .B2(sync_n),
    .Y (status_n)
  );

endmodule
