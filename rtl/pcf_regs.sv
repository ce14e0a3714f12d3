module pcf_regs
  import pcf_pkg::*;
(
  input  logic                  clk_lite,
  input  logic                  rst_lite_n,
  input  logic                  lite_port_rst_n,
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  scan_en,

  input  logic [11:0]           s_axil_awaddr,
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  output logic [1:0]            s_axil_bresp,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  input  logic [11:0]           s_axil_araddr,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,

  output logic                  capture_enable,
  output logic [6:0]            program_length,
  input  logic                  pipeline_idle,
  input  logic                  admit_enable,
  input  logic                  length_stale,
  input  logic [63:0]           time_core,

  input  logic                  count_admitted,
  input  logic                  count_discarded,
  input  logic                  count_captured,
  input  logic                  count_dropped,
  input  logic                  count_cut,
  input  logic                  count_held,

  output logic                  program_request,
  output logic                  program_write,
  output logic [5:0]            program_index,
  output logic [INSN_BITS-1:0]  program_word,
  input  logic                  program_acknowledge,
  input  logic                  program_error,
  input  logic [INSN_BITS-1:0]  program_read_word,

  output logic                  time_write_inc,
  output logic [31:0]           time_inc_value,
  output logic                  time_write_set,
  output logic [63:0]           time_set_value,
  input  logic                  time_write_done,
  input  logic                  time_write_error,
  input  logic                  time_in_reset_lite
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int COUNTERS = 6;

  // kept out of pcf_pkg, which is also a source of the hardened tile
  localparam logic [11:0] REG_COUNT_HELD = 12'h044;

  // transaction state, one flag a phase
  logic write_take;
  logic read_take;
  logic program_wait;
  logic time_wait;
  logic write_response;
  logic read_response;
  logic write_owed;
  logic read_owed;

  logic [11:2] access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  logic        access_write;

  logic [31:0] time_inc;
  logic [31:0] time_set_low;
  logic [31:0] time_set_high;
  logic [31:0] time_high_latched;
  logic [31:0] program_low_held;
  logic        time_is_set;

  logic [31:0] counter [COUNTERS];

  logic core_in_reset;

  assign core_in_reset = !rst_core_n;

  logic busy;
  logic idle;
  logic accept_write;
  logic accept_read;

  assign busy = write_take || read_take || program_wait || time_wait || write_response || read_response;
  assign idle = !(busy || write_owed || read_owed) && lite_port_rst_n;
  assign accept_write = idle && s_axil_awvalid && s_axil_wvalid;
  assign accept_read = idle && s_axil_arvalid && !(s_axil_awvalid && s_axil_wvalid);

  // The take and response registers clear only at the first edge in reset,
  // so the ports are also gated by the settled reset to move nothing there.
  assign s_axil_awready = write_take && lite_port_rst_n;
  assign s_axil_wready = write_take && lite_port_rst_n;
  assign s_axil_arready = read_take && lite_port_rst_n;
  assign s_axil_bvalid = write_response && lite_port_rst_n;
  assign s_axil_rvalid = read_response && lite_port_rst_n;

  // Accesses taken and not yet answered. The lite reset keeps them, so that
  // each is answered once the domain leaves reset. A core reset clears them,
  // which is what clears their power-up state.
  always_ff @(posedge clk_lite) begin
    if (core_in_reset) begin
      write_owed <= 1'b0;
      read_owed <= 1'b0;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        write_owed <= 1'b1;
      end else if (s_axil_bvalid && s_axil_bready) begin
        write_owed <= 1'b0;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        read_owed <= 1'b1;
      end else if (s_axil_rvalid && s_axil_rready) begin
        read_owed <= 1'b0;
      end
    end
  end

  // the handshake completes at the end of the take cycle, because the
  // master holds valid until ready
  always_ff @(posedge clk_lite) begin
    if (!rst_lite_n) begin
      write_take <= 1'b0;
      read_take <= 1'b0;
    end else begin
      write_take <= accept_write;
      read_take <= accept_read;
    end
  end

  always_ff @(posedge clk_lite) begin
    if (accept_write) begin
      access_address <= s_axil_awaddr[11:2];
      access_data <= s_axil_wdata;
      access_strobe <= s_axil_wstrb;
      access_write <= 1'b1;
    end else if (accept_read) begin
      access_address <= s_axil_araddr[11:2];
      access_write <= 1'b0;
    end
  end

  // address decode
  logic [11:0] address;
  logic        hit_id;
  logic        hit_control;
  logic        hit_status;
  logic        hit_length;
  logic        hit_time_inc;
  logic        hit_time_set_low;
  logic        hit_time_set_high;
  logic        hit_time_low;
  logic        hit_time_high;
  logic        hit_count;
  logic [31:0] count_value;
  logic        hit_program;
  logic        program_high;

  assign address = {access_address, 2'b00};
  assign hit_id = address == REG_ID;
  assign hit_control = address == REG_CONTROL;
  assign hit_status = address == REG_STATUS;
  assign hit_length = address == REG_PROG_LEN;
  assign hit_time_inc = address == REG_TIME_INC;
  assign hit_time_set_low = address == REG_TIME_SET_LO;
  assign hit_time_set_high = address == REG_TIME_SET_HI;
  assign hit_time_low = address == REG_TIME_LO;
  assign hit_time_high = address == REG_TIME_HI;
  assign hit_count = address >= REG_COUNT_ADMITTED && address <= REG_COUNT_HELD;
  assign hit_program = address[11:9] == REG_PROGRAM[11:9];
  assign program_high = address[2];

  always_comb begin
    case (address)
      REG_COUNT_DISCARDED: count_value = counter[1];
      REG_COUNT_CAPTURED: count_value = counter[2];
      REG_COUNT_DROPPED: count_value = counter[3];
      REG_COUNT_CUT: count_value = counter[4];
      REG_COUNT_HELD: count_value = counter[5];
      default: count_value = counter[0];
    endcase
  end

  // strobe merges
  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      merge[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
  endfunction

  logic [31:0] length_merged;
  logic [31:0] set_high_merged;
  logic        length_out_of_range;

  assign length_merged = merge({25'b0, program_length}, access_data, access_strobe);
  assign set_high_merged = merge(time_set_high, access_data, access_strobe);
  assign length_out_of_range = length_merged == 32'd0 || length_merged > 32'(PROG_DEPTH);

  // conditions
  logic program_blocked;
  logic all_strobes;

  assign program_blocked = capture_enable || !pipeline_idle || core_in_reset;
  assign all_strobes = &access_strobe;

  // write outcome
  logic write_error;
  logic start_program_write;
  logic start_time_inc;
  logic start_time_set;

  always_comb begin
    write_error = 1'b1;
    start_program_write = 1'b0;
    start_time_inc = 1'b0;
    start_time_set = 1'b0;
    if (hit_control) begin
      write_error = 1'b0;
    end else if (hit_length) begin
      write_error = program_blocked || length_out_of_range;
    end else if (hit_time_inc) begin
      write_error = time_in_reset_lite || !all_strobes;
      start_time_inc = !write_error;
    end else if (hit_time_set_low) begin
      write_error = time_in_reset_lite;
    end else if (hit_time_set_high) begin
      write_error = time_in_reset_lite;
      start_time_set = !write_error;
    end else if (hit_program) begin
      write_error = program_blocked || !all_strobes;
      start_program_write = !write_error && program_high;
    end
  end

  // read outcome
  logic        read_error;
  logic [31:0] read_value;
  logic        start_program_read;

  always_comb begin
    read_error = 1'b0;
    read_value = 32'b0;
    start_program_read = 1'b0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end else if (hit_control) begin
      read_value = {31'b0, capture_enable};
    end else if (hit_status) begin
      read_value = {27'b0, length_stale, time_in_reset_lite, core_in_reset, admit_enable, pipeline_idle};
    end else if (hit_length) begin
      read_value = {25'b0, program_length};
    end else if (hit_time_inc) begin
      read_error = time_in_reset_lite;
      read_value = time_inc;
    end else if (hit_time_set_low) begin
      read_error = time_in_reset_lite;
      read_value = time_set_low;
    end else if (hit_time_set_high) begin
      read_error = time_in_reset_lite;
      read_value = time_set_high;
    end else if (hit_time_low) begin
      read_error = time_in_reset_lite || core_in_reset;
      read_value = time_core[31:0];
    end else if (hit_time_high) begin
      read_error = time_in_reset_lite || core_in_reset;
      read_value = time_high_latched;
    end else if (hit_count) begin
      read_error = core_in_reset;
      read_value = count_value;
    end else if (hit_program) begin
      read_error = program_blocked;
      start_program_read = !read_error;
    end else begin
      read_error = 1'b1;
    end
  end

  // completion of a waiting access
  logic program_done;
  logic program_failed;
  logic [31:0] program_read_value;

  assign program_done = program_wait && (core_in_reset || program_acknowledge == program_request);
  assign program_failed = core_in_reset || program_error;
  assign program_read_value = program_high ? {8'b0, program_read_word[55:32]} : program_read_word[31:0];

  // transaction sequence
  always_ff @(posedge clk_lite) begin
    if (!rst_lite_n) begin
      program_wait <= 1'b0;
      time_wait <= 1'b0;
      time_write_inc <= 1'b0;
      time_write_set <= 1'b0;
      write_response <= 1'b0;
      s_axil_bresp <= OKAY;
      read_response <= 1'b0;
      s_axil_rresp <= OKAY;
      s_axil_rdata <= 32'b0;
    end else begin
      time_write_inc <= write_take && start_time_inc;
      time_write_set <= write_take && start_time_set;

      if (write_take) begin
        if (start_program_write) begin
          program_wait <= 1'b1;
        end else if (start_time_inc || start_time_set) begin
          time_wait <= 1'b1;
        end else begin
          write_response <= 1'b1;
          s_axil_bresp <= write_error ? SLVERR : OKAY;
        end
      end

      if (read_take) begin
        if (start_program_read) begin
          program_wait <= 1'b1;
        end else begin
          read_response <= 1'b1;
          s_axil_rresp <= read_error ? SLVERR : OKAY;
          s_axil_rdata <= read_error ? 32'b0 : read_value;
        end
      end

      if (program_done) begin
        program_wait <= 1'b0;
        if (access_write) begin
          write_response <= 1'b1;
          s_axil_bresp <= program_failed ? SLVERR : OKAY;
        end else begin
          read_response <= 1'b1;
          s_axil_rresp <= program_failed ? SLVERR : OKAY;
          s_axil_rdata <= program_failed ? 32'b0 : program_read_value;
        end
      end

      if (time_wait && (time_write_done || time_write_error)) begin
        time_wait <= 1'b0;
        write_response <= 1'b1;
        s_axil_bresp <= time_write_error ? SLVERR : OKAY;
      end

      // an access taken before the lite reset and not yet answered
      if (write_owed && !busy) begin
        write_response <= 1'b1;
        s_axil_bresp <= SLVERR;
      end
      if (read_owed && !busy) begin
        read_response <= 1'b1;
        s_axil_rresp <= SLVERR;
        s_axil_rdata <= 32'b0;
      end

      if (s_axil_bvalid && s_axil_bready) begin
        write_response <= 1'b0;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  // registers
  always_ff @(posedge clk_lite) begin
    if (!rst_lite_n) begin
      capture_enable <= 1'b0;
      program_length <= 7'd1;
      time_inc <= TIME_INC_DEFAULT;
      time_set_low <= 32'b0;
      time_set_high <= 32'b0;
    end else begin
      if (write_take && !write_error) begin
        if (hit_control && access_strobe[0]) begin
          capture_enable <= access_data[0];
        end
        if (hit_length) begin
          program_length <= length_merged[6:0];
        end
        if (hit_time_set_low) begin
          time_set_low <= merge(time_set_low, access_data, access_strobe);
        end
      end
      if (time_wait && time_write_done) begin
        if (time_is_set) begin
          time_set_high <= set_high_merged;
        end else begin
          time_inc <= access_data;
        end
      end
    end
  end

  always_ff @(posedge clk_lite) begin
    if (write_take && hit_program && !program_high && !write_error) begin
      program_low_held <= access_data;
    end
    if (read_take && hit_time_low && !read_error) begin
      time_high_latched <= time_core[63:32];
    end
    if (write_take) begin
      time_is_set <= hit_time_set_high;
    end
  end

  // program store request toggle; the core holds the acknowledge toggle,
  // and both are cleared by either reset so that neither reset alone makes
  // a request appear or vanish
  always_ff @(posedge clk_lite) begin
    if (!rst_lite_n || core_in_reset) begin
      program_request <= 1'b0;
    end else if ((write_take && start_program_write) || (read_take && start_program_read)) begin
      program_request <= !program_request;
    end
  end

  assign program_write = access_write;
  assign program_index = access_address[8:3];
  assign program_word = {access_data[23:0], program_low_held};

  // the time crossing reads the value while the write waits
  assign time_inc_value = access_data;
  assign time_set_value = {set_high_merged, time_set_low};

  // event counters, cleared by the core reset alone
  logic [COUNTERS-1:0] count_event;

  assign count_event = {count_held, count_cut, count_dropped, count_captured, count_discarded, count_admitted};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    pcf_clock_gate u_counter_gate (
      .clk      (clk_core),
      .enable   (count_event[i] || !rst_core_n),
      .scan_en  (scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_core_n) begin
        count <= 32'b0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[i] = count;
  end

endmodule
