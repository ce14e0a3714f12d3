module pcf_program_store
  import pcf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  lite_rst_n,

  input  logic                  host_request,
  input  logic                  host_write,
  input  logic [5:0]            host_index,
  input  logic [INSN_BITS-1:0]  host_word,
  output logic                  host_acknowledge,
  output logic                  host_error,
  output logic [INSN_BITS-1:0]  host_read_word,

  input  logic                  capture_enable,
  input  logic                  pipeline_idle,
  input  logic                  sequencer_busy,
  output logic                  host_access,

  input  logic                  fetch_enable,
  input  logic [5:0]            fetch_index,
  output logic [INSN_BITS-1:0]  fetch_word
);

  localparam int LOW_BITS = 28;

  logic host_capture;
  logic host_reject;
  logic host_take;
  logic host_allowed;

  // the request toggle is a lite register that the core sees for two
  // cycles, so a request is taken only while no earlier one is in flight
  assign host_take = host_request != host_acknowledge && !host_access && !host_capture && !host_reject;
  assign host_allowed = !capture_enable && pipeline_idle && !sequencer_busy;

  always_ff @(posedge clk) begin
    if (!rst_n || !lite_rst_n) begin
      host_access <= 1'b0;
      host_capture <= 1'b0;
      host_reject <= 1'b0;
      host_acknowledge <= 1'b0;
      host_error <= 1'b0;
    end else begin
      host_access <= host_take && host_allowed;
      host_reject <= host_take && !host_allowed;
      host_capture <= host_access;
      if (host_capture || host_reject) begin
        host_acknowledge <= host_request;
        host_error <= host_reject;
      end
    end
  end

  // sram ports
  logic                          sram_enable;
  logic                          sram_write;
  logic [5:0]                    sram_address;
  logic [LOW_BITS-1:0]           read_low;
  logic [INSN_BITS-LOW_BITS-1:0] read_high;

  assign sram_enable = fetch_enable || host_access;
  assign sram_write = host_access && host_write;
  assign sram_address = host_access ? host_index : fetch_index;

  pcf_sram_64x28 u_sram_low (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(host_word[LOW_BITS-1:0]),
    .read_data (read_low)
  );

  pcf_sram_64x28 u_sram_high (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(host_word[INSN_BITS-1:LOW_BITS]),
    .read_data (read_high)
  );

  assign fetch_word = {read_high, read_low};

  always_ff @(posedge clk) begin
    if (host_capture) begin
      host_read_word <= {read_high, read_low};
    end
  end

  // Checks start once the reset has been low for several cycles in a row,
  // longer than a random start state can hold its register chain low.
  int unsigned reset_low_cycles = 0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low_cycles <= (rst_n === 1'b0) ? reset_low_cycles + 1 : 0;
    if (reset_low_cycles >= 8) begin
      reset_seen <= 1'b1;
    end
  end

  // host accesses and pass fetches share the single port
  host_access_alone: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(host_access && fetch_enable))
    else $error("program store host access coincides with a sequencer read");

  host_access_stopped: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) host_access |-> !capture_enable)
    else $error("program store host access while capture is enabled");

endmodule
