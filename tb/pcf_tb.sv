module pcf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pcf_pkg::*;
  import pcf_tb_pkg::*;

  // run settings
  string test_name = "workload";
  string case_root = "tests/cases";
  int unsigned seed = 1;
  real period_ns = 1.111;
  longint core_period_ps;
  longint core_high_ps;
  longint time_phase_ps;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_lite = 1'b0;
  logic clk_time = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_lite_n = 1'b0;
  logic rst_time_n = 1'b0;

  // register port
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  // ingress
  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic [0:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;

  // egress
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic [1:0] m_axis_tdest;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;

  // scan, held off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  pcf_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_lite(clk_lite),
    .rst_lite_n(rst_lite_n),
    .clk_time(clk_time),
    .rst_time_n(rst_time_n),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // values for the design's inputs, set by the run sequences
  logic [11:0] drive_awaddr = '0;
  logic drive_awvalid = 1'b0;
  logic [31:0] drive_wdata = '0;
  logic [3:0] drive_wstrb = '0;
  logic drive_wvalid = 1'b0;
  logic drive_bready = 1'b0;
  logic [11:0] drive_araddr = '0;
  logic drive_arvalid = 1'b0;
  logic drive_rready = 1'b0;
  logic drive_rst_core_n = 1'b0;
  logic drive_rst_lite_n = 1'b0;
  logic drive_rst_time_n = 1'b0;
  logic drive_test_mode = 1'b0;
  event drive_inputs;

  // failures and verdict
  int errors = 0;
  string first_error = "";
  bit test_done = 1'b0;
  int records_checked = 0;
  longint watchdog_ps = 80_000_000;

  // clocks
  bit clocks_running = 1'b0;
  longint core_edge_ps = 0;
  longint core_cycle = 0;
  longint lite_cycle = 0;

  // case storage
  int case_count = 0;
  string case_names [CASE_SLOTS];
  logic [7:0] case_bytes [PACKET_SLOTS*CASE_BYTES];
  logic [63:0] case_index [PACKET_SLOTS*CASE_PACKETS];
  logic [511:0] case_window [PACKET_SLOTS*CASE_PACKETS];
  logic [55:0] case_program [CASE_SLOTS*CASE_SEGMENTS*64];
  logic [63:0] case_segment_words [CASE_SLOTS*(CASE_SEGMENTS+1)];

  // time counter model
  int time_epoch_count = 0;
  bit te_fuzzy [TIME_EPOCH_MAX];
  logic [95:0] te_v0 [TIME_EPOCH_MAX];
  logic [31:0] te_inc_low [TIME_EPOCH_MAX];
  logic [31:0] te_inc_high [TIME_EPOCH_MAX];
  longint te_s_min [TIME_EPOCH_MAX];
  longint te_s_max [TIME_EPOCH_MAX];
  longint te_from [TIME_EPOCH_MAX];
  longint te_to [TIME_EPOCH_MAX];
  logic [31:0] time_inc_unit = TIME_INC_RESET;
  longint freeze_from_ps [$];
  longint freeze_to_ps [$];
  longint break_from_ps [$];
  longint break_to_ps [$];

  // time reset as the time unit sees it
  longint time_reset_assert_ps;
  int time_reset_epoch;

  // register mirror
  logic reg_control = 1'b0;
  logic [6:0] reg_prog_len = 7'd1;
  logic [31:0] reg_time_inc = TIME_INC_RESET;
  logic [31:0] reg_time_set_lo = '0;
  logic [31:0] reg_time_set_hi = '0;
  logic [31:0] held_low = '0;
  bit held_low_known = 1'b0;
  logic [55:0] store_mirror [64];
  bit store_known [64];

  // register port master
  localparam int LITE_TIMEOUT = 1000;
  bit lite_slow_ready = 1'b0;
  int lite_reset_cycles = 0;

  // packets sent, in the order the MAC model started them
  int sent_count = 0;
  int sent_packet [SENT_MAX];
  bit sent_started [SENT_MAX];
  bit sent_lost [SENT_MAX];
  fate_t sent_fate [SENT_MAX];
  int sent_epoch [SENT_MAX];
  int sent_seq [SENT_MAX];
  longint sent_start_ps [SENT_MAX];
  longint sent_start_edge_ps [SENT_MAX];
  longint sent_start_cycle [SENT_MAX];
  longint sent_end_cycle [SENT_MAX];
  logic [63:0] sent_stamp [SENT_MAX];
  bit sent_stamped [SENT_MAX];
  logic [17:0] sent_verdict [SENT_MAX];

  // admission timeline, set by the tests around every change
  longint admission_cycle [$];
  admission_t admission_state [$];
  int admission_group [$];

  // Admission is decided a few cycles behind the port, so a packet whose
  // first beat lies within 6 cycles of an uncertain span belongs to it. Other
  // changes are set only once STATUS has shown them, and act at once.
  localparam longint ADMISSION_SLACK = 6;

  // core reset epochs: each core reset starts a new sequence numbering
  int core_epoch = 0;
  bit core_reset_window = 1'b1;
  longint core_release_ps = EDGE_NEVER;
  longint core_assert_ps = 0;
  int epoch_members [EPOCH_MAX][$];
  int epoch_mapped [EPOCH_MAX];
  int seq_map [EPOCH_MAX][$];
  int epoch_discard_offset [EPOCH_MAX];
  bit epoch_offset_known [EPOCH_MAX];
  int ring_expect [EPOCH_MAX*4][$];
  record deferred [EPOCH_MAX*4][$];

  // uncertain windows, resolved by COUNT_ADMITTED at the next checkpoint
  int group_count = 0;
  group_kind_t group_kind [256];
  int group_epoch [256];
  bit group_open [256];
  int group_members [256][$];

  // fates are decided in order, some cycles after each start
  int decide_next = 0;

  // stamps rise in admission order, except across a time reset or set
  int stamp_walk [EPOCH_MAX];
  logic [63:0] stamp_last [EPOCH_MAX];
  longint stamp_last_ps [EPOCH_MAX];
  bit stamp_have [EPOCH_MAX];

  // ingress MAC model; a verdict override replaces the case's expected verdict
  int mac_queue [$];
  bit verdict_override = 1'b0;
  logic [17:0] override_value = '0;
  bit mac_pause = 1'b0;
  int mac_gap_percent = 0;
  int mac_sent = -1;
  int mac_beat = 0;
  int mac_beats = 0;
  longint ingress_stall_run = 0;
  longint ingress_ready_low = 0;
  bit mac_seeded = 1'b0;
  longint last_start_cycle = -10;

  // egress DMA model: walks each ring's stream by record header
  dma_mode_t dma_mode = DMA_READY;
  int dma_ready_percent = 100;
  int ring_epoch [4];
  int walk_fill [4];
  logic [7:0] walk_header [4][16];
  record walk_record [4];
  int walk_remaining [4];
  record beat_record [4];
  longint ring_beat_cycle [4];
  longint egress_stall_cycle = 0;
  int dma_hold_cycles = 0;
  bit walk_broken [4];
  int marker_next = 0;
  longint egress_beats = 0;
  longint egress_bytes = 0;
  bit egress_held = 1'b0;
  logic [290:0] egress_held_beat;
  int core_reset_cycles = 0;
  bit dma_seeded = 1'b0;

  // traffic source for the reset and random runs
  int traffic_slot;
  int traffic_next = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    $display("%0d ps ERROR %s", now_ps(), message);
    if (errors >= 20) begin
      $display("stopping after %0d failures", errors);
      $finish;
    end
  endfunction

  function automatic void stop_run(string message);
    fail(message);
    $finish;
  endfunction

  final begin
    $display("run %s seed %0d: %0d packets sent, %0d records checked, %0d failures", test_name, seed, sent_count,
             records_checked, errors);
    if (errors == 0 && test_done) begin
      $display("BENCH PASS");
    end else begin
      if (errors == 0) begin
        first_error = "the run ended before its last check";
      end
      $error("%0d failures, first: %s", errors, first_error);
      $display("BENCH FAIL");
    end
  end

  // The run sequences are class methods, and a write from a class method to
  // a design input does not wake the design's combinational logic in every
  // simulator. They set the drive_ values and trigger this process instead,
  // which writes the inputs at the same time step.
  always @(drive_inputs) begin
    s_axil_awaddr <= drive_awaddr;
    s_axil_awvalid <= drive_awvalid;
    s_axil_wdata <= drive_wdata;
    s_axil_wstrb <= drive_wstrb;
    s_axil_wvalid <= drive_wvalid;
    s_axil_bready <= drive_bready;
    s_axil_araddr <= drive_araddr;
    s_axil_arvalid <= drive_arvalid;
    s_axil_rready <= drive_rready;
    rst_core_n <= drive_rst_core_n;
    rst_lite_n <= drive_rst_lite_n;
    rst_time_n <= drive_rst_time_n;
    test_mode <= drive_test_mode;
  end

  // clocks
  initial begin : core_clock
    wait (clocks_running);
    forever begin
      clk_core = 1'b1;
      clk_lite = ~clk_lite;
      #(real'(core_high_ps) * 1ps);
      clk_core = 1'b0;
      #(real'(core_period_ps - core_high_ps) * 1ps);
      core_edge_ps += core_period_ps;
    end
  end

  initial begin : time_clock
    wait (clocks_running);
    #(real'(time_phase_ps) * 1ps);
    forever begin
      clk_time = 1'b1;
      #(real'(TIME_PERIOD_PS / 2) * 1ps);
      clk_time = 1'b0;
      #(real'(TIME_PERIOD_PS / 2) * 1ps);
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_lite) begin
    lite_cycle <= lite_cycle + 1;
  end

  initial begin : watchdog
    wait (clocks_running);
    forever begin
      #1us;
      if (now_ps() > watchdog_ps) begin
        stop_run($sformatf("watchdog: test %s still running at %0d ns", test_name, now_ps() / 1000));
      end
    end
  end

  // case storage
  function automatic int case_segments(int slot);
    return int'(case_segment_words[slot*(CASE_SEGMENTS+1)]);
  endfunction

  function automatic logic [63:0] segment_word(int slot, int segment);
    return case_segment_words[slot*(CASE_SEGMENTS+1) + 1 + segment];
  endfunction

  function automatic int segment_prog_len(int slot, int segment);
    logic [63:0] word;
    word = segment_word(slot, segment);
    return int'(word[63:56]);
  endfunction

  function automatic int segment_first(int slot, int segment);
    logic [63:0] word;
    word = segment_word(slot, segment);
    return slot*CASE_PACKETS + int'(word[55:32]);
  endfunction

  function automatic int segment_count(int slot, int segment);
    logic [63:0] word;
    word = segment_word(slot, segment);
    return int'(word[31:0]);
  endfunction

  function automatic logic [55:0] segment_insn(int slot, int segment, int i);
    return case_program[(slot*CASE_SEGMENTS + segment)*64 + i];
  endfunction

  function automatic int packet_offset(int packet);
    logic [63:0] word;
    word = case_index[packet];
    return (packet / CASE_PACKETS)*CASE_BYTES + int'(word[63:40]);
  endfunction

  function automatic int packet_length(int packet);
    logic [63:0] word;
    word = case_index[packet];
    return int'(word[39:24]);
  endfunction

  function automatic bit packet_port(int packet);
    logic [63:0] word;
    word = case_index[packet];
    return word[20];
  endfunction

  function automatic logic [17:0] packet_verdict(int packet);
    logic [63:0] word;
    word = case_index[packet];
    return word[17:0];
  endfunction

  function automatic int packet_stored(int packet);
    return min_int(packet_length(packet), STORED_MAX);
  endfunction

  function automatic int packet_beats(int packet);
    return (packet_length(packet) + 31) / 32;
  endfunction

  // a case is read whole and checked for the limits of its format
  function automatic int load_case(string name);
    int slot;
    int segments;
    int packets;
    string path;
    slot = case_count;
    if (slot >= CASE_SLOTS) begin
      stop_run("bench: more cases than slots");
      return 0;
    end
    case_count++;
    case_names[slot] = name;
    path = {case_root, "/", name, "/"};
    case_segment_words[slot*(CASE_SEGMENTS+1)] = '0;
    $readmemh({path, "segments.hex"}, case_segment_words, slot*(CASE_SEGMENTS+1));
    segments = case_segments(slot);
    if (segments < 1 || segments > CASE_SEGMENTS) begin
      stop_run($sformatf("case %s: %0d segments in %ssegments.hex", name, segments, path));
      return slot;
    end
    $readmemh({path, "program.hex"}, case_program, slot*CASE_SEGMENTS*64);
    $readmemh({path, "index.hex"}, case_index, slot*CASE_PACKETS);
    $readmemh({path, "packets.hex"}, case_bytes, slot*CASE_BYTES);
    $readmemh({path, "windows.hex"}, case_window, slot*CASE_PACKETS);
    packets = 0;
    for (int s = 0; s < segments; s++) begin
      int last;
      last = segment_first(slot, s) - slot*CASE_PACKETS + segment_count(slot, s);
      if (segment_prog_len(slot, s) < 1 || segment_prog_len(slot, s) > 64 || last > CASE_PACKETS) begin
        stop_run($sformatf("case %s: segment %0d is out of range", name, s));
      end
      if (last > packets) begin
        packets = last;
      end
    end
    for (int p = slot*CASE_PACKETS; p < slot*CASE_PACKETS + packets; p++) begin
      if ($isunknown(case_index[p]) || packet_length(p) == 0 ||
          packet_offset(p) + packet_length(p) > (slot + 1)*CASE_BYTES) begin
        stop_run($sformatf("case %s: packet %0d has no valid index entry", name, p - slot*CASE_PACKETS));
        break;
      end
    end
    check_bench_model(slot);
    $display("case %s: %0d segments, %0d packets", name, segments, packets);
    return slot;
  endfunction

  // the bench's own window walk and lane, from the specification
  //
  // They predict the verdicts of the bench's own packets and programs, and
  // are held to the reference model's windows and verdicts on every packet
  // of every case that a run loads.
  int walk_base;
  int walk_limit;
  logic [7:0] walk_flags;
  logic [7:0] walk_bytes [64];

  function automatic logic [7:0] walk_byte(int i);
    return (i >= 0 && i < walk_limit) ? case_bytes[walk_base + i] : 8'h00;
  endfunction

  function automatic logic [15:0] walk_half(int i);
    return {walk_byte(i), walk_byte(i + 1)};
  endfunction

  function automatic logic [31:0] walk_word(int i);
    return {walk_half(i), walk_half(i + 2)};
  endfunction

  function automatic void walk_need(int i);
    if (i >= walk_limit) begin
      walk_flags |= 8'h80;
    end
  endfunction

  function automatic void walk_put(int offset, logic [31:0] value, int size);
    for (int n = 0; n < size; n++) begin
      walk_bytes[offset + n] = value[8*(size - 1 - n) +: 8];
    end
  endfunction

  function automatic void walk_copy(int offset, int start, int size);
    for (int n = 0; n < size; n++) begin
      walk_bytes[offset + n] = walk_byte(start + n);
    end
  endfunction

  function automatic bit ipv6_extension(logic [7:0] value);
    return value == 8'd0 || value == 8'd43 || value == 8'd44 || value == 8'd51 || value == 8'd60;
  endfunction

  // transport offset, or -1 where the walk ends
  function automatic int walk_ipv4(int l3);
    logic [7:0] first;
    walk_flags |= 8'h08;
    walk_need(l3 + 19);
    walk_bytes[23] = walk_byte(l3 + 9);
    walk_put(24, walk_word(l3 + 12), 4);
    walk_put(40, walk_word(l3 + 16), 4);
    first = walk_byte(l3);
    if (first[3:0] < 4'd5) begin
      walk_flags |= 8'h80;
      return -1;
    end
    if ((walk_half(l3 + 6) & 16'h1fff) != 16'h0000) begin
      walk_flags |= 8'h40;
      return -1;
    end
    return l3 + 4*int'(first[3:0]);
  endfunction

  function automatic int walk_ipv6(int l3);
    logic [7:0] next_header;
    int l4;
    walk_flags |= 8'h10;
    walk_need(l3 + 39);
    walk_copy(24, l3 + 8, 16);
    walk_copy(40, l3 + 24, 16);
    next_header = walk_byte(l3 + 6);
    l4 = l3 + 40;
    for (int e = 0; e < 3; e++) begin
      if (!ipv6_extension(next_header)) begin
        break;
      end
      walk_need(l4 + 1);
      if (next_header == 8'd44) begin
        walk_need(l4 + 3);
        if ((walk_half(l4 + 2) >> 3) != 16'h0000) begin
          walk_bytes[23] = walk_byte(l4);
          walk_flags |= 8'h40;
          return -1;
        end
        next_header = walk_byte(l4);
        l4 += 8;
      end else if (next_header == 8'd51) begin
        next_header = walk_byte(l4);
        l4 += 4*(int'(walk_byte(l4 + 1)) + 2);
      end else begin
        next_header = walk_byte(l4);
        l4 += 8*(int'(walk_byte(l4 + 1)) + 1);
      end
    end
    walk_bytes[23] = next_header;
    if (ipv6_extension(next_header)) begin
      walk_flags |= 8'h80;
      return -1;
    end
    if (next_header == 8'd59) begin
      return -1;
    end
    return l4;
  endfunction

  function automatic void walk_steps();
    logic [15:0] ethertype;
    logic [7:0] version;
    bit bottom;
    int p;
    int l4;
    walk_copy(0, 0, 12);
    ethertype = walk_half(12);
    walk_need(13);
    p = 14;
    for (int t = 0; t < 2; t++) begin
      if (ethertype != 16'h8100 && ethertype != 16'h88a8) begin
        break;
      end
      walk_put(14 + 2*t, 32'(walk_half(p)), 2);
      walk_flags |= (t == 0) ? 8'h01 : 8'h02;
      ethertype = walk_half(p + 2);
      walk_need(p + 3);
      p += 4;
    end
    if (ethertype == 16'h8847 || ethertype == 16'h8848) begin
      walk_flags |= 8'h04;
      walk_put(18, walk_word(p), 4);
      bottom = 1'b0;
      for (int e = 0; e < 4; e++) begin
        logic [31:0] entry;
        entry = walk_word(p);
        walk_need(p + 3);
        p += 4;
        if (entry[8]) begin
          bottom = 1'b1;
          break;
        end
      end
      if (!bottom) begin
        walk_flags |= 8'h80;
        return;
      end
      walk_need(p);
      version = walk_byte(p);
      if (version[7:4] == 4'd4) begin
        ethertype = 16'h0800;
      end else if (version[7:4] == 4'd6) begin
        ethertype = 16'h86dd;
      end else begin
        return;
      end
    end
    walk_put(12, 32'(ethertype), 2);
    if (ethertype == 16'h0800) begin
      l4 = walk_ipv4(p);
    end else if (ethertype == 16'h86dd) begin
      l4 = walk_ipv6(p);
    end else begin
      return;
    end
    if (l4 < 0) begin
      return;
    end
    if (l4 + 8 <= walk_limit) begin
      walk_flags |= 8'h20;
      walk_copy(56, l4, 8);
    end else begin
      walk_flags |= 8'h80;
    end
  endfunction

  function automatic logic [511:0] walk_window(int packet);
    logic [511:0] window;
    walk_base = packet_offset(packet);
    walk_limit = min_int(packet_stored(packet), WALK_BYTES);
    walk_flags = 8'h00;
    for (int n = 0; n < 64; n++) begin
      walk_bytes[n] = 8'h00;
    end
    walk_steps();
    walk_bytes[22] = walk_flags;
    for (int n = 0; n < 64; n++) begin
      window[8*n +: 8] = walk_bytes[n];
    end
    return window;
  endfunction

  // one lane's pass over a program, as the specification's instruction set gives it
  logic [55:0] lane_program [64];
  int lane_length;

  function automatic logic [31:0] window_load(logic [511:0] window, longint offset, int size);
    logic [31:0] value;
    value = '0;
    for (int n = 0; n < size; n++) begin
      value = {value[23:0], window[8*(offset + n) +: 8]};
    end
    return value;
  endfunction

  function automatic logic [31:0] lane_value(logic [511:0] window, int length, bit port);
    logic [31:0] a;
    logic [31:0] x;
    logic [31:0] x_previous;
    logic [31:0] scratch [16];
    int pc;
    a = '0;
    x = '0;
    x_previous = '0;
    pc = 0;
    for (int w = 0; w < 16; w++) begin
      scratch[w] = '0;
    end
    for (int cycle = 0; cycle < lane_length; cycle++) begin
      logic [7:0] opcode;
      logic [7:0] jump_true;
      logic [7:0] jump_false;
      logic [31:0] k;
      logic [31:0] operand;
      logic [31:0] x_now;
      longint target;
      longint offset;
      int size;
      x_now = x;
      if (pc != cycle) begin
        x_previous = x_now;
        continue;
      end
      {opcode, jump_true, jump_false, k} = lane_program[cycle];
      operand = opcode[3] ? x : k;
      target = cycle + 1;
      case (opcode)
        8'h00: a = k;
        8'h20, 8'h28, 8'h30, 8'h40, 8'h48, 8'h50: begin
          if (opcode == 8'h20 && k == IFINDEX_OFFSET) begin
            a = {31'b0, port};
          end else begin
            size = (opcode == 8'h20 || opcode == 8'h40) ? 4 : (opcode == 8'h28 || opcode == 8'h48) ? 2 : 1;
            offset = longint'(k) + ((opcode >= 8'h40) ? longint'(x_previous) : 0);
            if (offset + size > 64) begin
              return '0;
            end
            a = window_load(window, offset, size);
          end
        end
        8'h60: a = scratch[k[3:0]];
        8'h80: a = 32'(length);
        8'h01: x = k;
        8'h61: x = scratch[k[3:0]];
        8'h81: x = 32'(length);
        8'hb1: begin
          logic [31:0] value;
          if (longint'(k) + 1 > 64) begin
            return '0;
          end
          value = window_load(window, longint'(k), 1);
          x = {26'b0, value[3:0], 2'b00};
        end
        8'h02: scratch[k[3:0]] = a;
        8'h03: scratch[k[3:0]] = x;
        8'h04, 8'h0c: a = a + operand;
        8'h14, 8'h1c: a = a - operand;
        8'h44, 8'h4c: a = a | operand;
        8'h54, 8'h5c: a = a & operand;
        8'h64, 8'h6c: a = (operand < 32) ? a << operand[4:0] : '0;
        8'h74, 8'h7c: a = (operand < 32) ? a >> operand[4:0] : '0;
        8'h84: a = -a;
        8'ha4, 8'hac: a = a ^ operand;
        8'h05: target = cycle + 1 + longint'(k);
        8'h15, 8'h1d: target = cycle + 1 + ((a == operand) ? jump_true : jump_false);
        8'h25, 8'h2d: target = cycle + 1 + ((a > operand) ? jump_true : jump_false);
        8'h35, 8'h3d: target = cycle + 1 + ((a >= operand) ? jump_true : jump_false);
        8'h45, 8'h4d: target = cycle + 1 + (((a & operand) != 0) ? jump_true : jump_false);
        8'h06: return k;
        8'h16: return a;
        8'h07: x = a;
        8'h87: a = x;
        default: return '0;
      endcase
      if (target >= lane_length) begin
        return '0;
      end
      pc = int'(target);
      x_previous = x_now;
    end
    return '0;
  endfunction

  function automatic logic [55:0] instruction(logic [7:0] opcode, logic [31:0] k);
    return {opcode, 16'h0000, k};
  endfunction

  function automatic void take_program(int slot, int segment);
    for (int i = 0; i < 64; i++) begin
      lane_program[i] = segment_insn(slot, segment, i);
    end
    lane_length = segment_prog_len(slot, segment);
  endfunction

  function automatic logic [17:0] predicted_verdict(int packet);
    logic [31:0] value;
    value = lane_value(case_window[packet], packet_stored(packet), packet_port(packet));
    return value[17:0];
  endfunction

  // the walk and the lane against the reference model's windows and verdicts
  function automatic void check_bench_model(int slot);
    int misses;
    misses = 0;
    for (int s = 0; s < case_segments(slot); s++) begin
      take_program(slot, s);
      for (int p = segment_first(slot, s); p < segment_first(slot, s) + segment_count(slot, s); p++) begin
        logic [511:0] window;
        window = walk_window(p);
        if (window !== case_window[p] || predicted_verdict(p) !== packet_verdict(p)) begin
          if (misses == 0) begin
            fail($sformatf("bench: case %s packet %0d: own window or verdict 0x%05h differs from the model's 0x%05h",
                           case_names[slot], p - slot*CASE_PACKETS, predicted_verdict(p), packet_verdict(p)));
          end
          misses++;
        end
      end
    end
    if (misses > 1) begin
      $display("bench: %0d packets of case %s differ from the model", misses, case_names[slot]);
    end
  endfunction

  // time counter model
  //
  // The bench cannot see the cycle in which the time unit takes a write or
  // leaves its reset, so each change starts a new epoch whose first edge is
  // known only within a range. A stamp or time read must equal a value that
  // some epoch could have held in the window that the specification allows.
  function automatic longint edges_upto(longint ps);
    if (ps < time_phase_ps) begin
      return 0;
    end
    return (ps - time_phase_ps) / TIME_PERIOD_PS + 1;
  endfunction

  function automatic int time_epoch_add(bit fuzzy, logic [95:0] v0, logic [31:0] inc_low, logic [31:0] inc_high,
                                        longint s_min, longint s_max, longint from, longint previous_to);
    int k;
    k = time_epoch_count;
    if (k >= TIME_EPOCH_MAX) begin
      stop_run("bench: too many time epochs");
      return 0;
    end
    if (k > 0) begin
      te_to[k-1] = min_long(te_to[k-1], previous_to);
    end
    te_fuzzy[k] = fuzzy;
    te_v0[k] = v0;
    te_inc_low[k] = inc_low;
    te_inc_high[k] = inc_high;
    te_s_min[k] = s_min;
    te_s_max[k] = s_max;
    te_from[k] = from;
    te_to[k] = EDGE_NEVER;
    time_epoch_count++;
    return k;
  endfunction

  function automatic logic [95:0] epoch_bound(int k, longint n, bit upper);
    logic [95:0] a;
    logic [95:0] b;
    logic [31:0] inc;
    longint j;
    inc = upper ? te_inc_high[k] : te_inc_low[k];
    if (!te_fuzzy[k]) begin
      j = upper ? n - te_s_min[k] : n - te_s_max[k];
      if (j < 0) begin
        j = 0;
      end
      return te_v0[k] + 96'(j) * 96'(inc);
    end
    if (k == 0 || n < te_s_min[k]) begin
      return epoch_bound(k - 1, n, upper);
    end
    a = epoch_bound(k - 1, te_s_min[k], upper) + 96'(n - te_s_min[k]) * 96'(inc);
    if (n < te_s_max[k]) begin
      b = epoch_bound(k - 1, n, upper);
    end else begin
      b = epoch_bound(k - 1, te_s_max[k], upper) + 96'(n - te_s_max[k]) * 96'(inc);
    end
    if (upper) begin
      return (a > b) ? a : b;
    end
    return (a < b) ? a : b;
  endfunction

  function automatic bit time_held(logic [63:0] value, longint low_ps, longint high_ps);
    longint n_low;
    longint n_high;
    logic [95:0] target;
    logic [95:0] candidate;
    logic [95:0] span;
    target = {8'h00, value, 24'h000000};
    for (int f = 0; f < freeze_from_ps.size(); f++) begin
      if (freeze_from_ps[f] <= high_ps && freeze_to_ps[f] >= low_ps) begin
        low_ps = min_long(low_ps, freeze_from_ps[f] - TIME_LAG_PS - 4*core_period_ps);
      end
    end
    n_low = edges_upto(low_ps);
    n_high = edges_upto(high_ps);
    for (int k = 0; k < time_epoch_count; k++) begin
      longint a;
      longint b;
      if (te_from[k] > n_high || te_to[k] < n_low) begin
        continue;
      end
      a = max_long(n_low, te_from[k]);
      b = min_long(n_high, te_to[k]);
      if (te_fuzzy[k]) begin
        logic [95:0] low_value;
        logic [95:0] high_value;
        low_value = epoch_bound(k, a, 1'b0);
        high_value = epoch_bound(k, b, 1'b1);
        if (value >= low_value[87:24] && value <= high_value[87:24]) begin
          return 1'b1;
        end
      end else begin
        longint j_low;
        longint j_high;
        longint j;
        j_low = max_long(0, a - te_s_max[k]);
        j_high = max_long(0, b - te_s_min[k]);
        if (te_inc_low[k] == 0) begin
          if (te_v0[k][87:24] == value) begin
            return 1'b1;
          end
          continue;
        end
        if (target <= te_v0[k]) begin
          j = 0;
        end else begin
          span = target - te_v0[k];
          j = longint'((span + 96'(te_inc_low[k]) - 1) / 96'(te_inc_low[k]));
        end
        j = max_long(j, j_low);
        if (j <= j_high) begin
          candidate = te_v0[k] + 96'(j) * 96'(te_inc_low[k]);
          if (candidate[87:24] == value) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // The core loads the held time at its third rising edge after the time edge
  // that moved the toggle, and a beat taken at a core edge is stamped with the
  // copy of the cycle before it, so the stamp is the value held at the latest
  // toggle edge whose fourth core edge is at or before the beat. Core edges lie
  // on whole periods from time 0, and time edges on the phase plus whole periods.
  // The simulator's time functions round to the time unit, so the core clock
  // keeps the time of its edge in picoseconds for the stamp check.
  function automatic longint core_edge_after(longint ps, int count);
    return (ps / core_period_ps + longint'(count)) * core_period_ps;
  endfunction

  function automatic longint time_edge_ps(longint n);
    return time_phase_ps + (n - 1) * TIME_PERIOD_PS;
  endfunction

  // The bench cannot see which time edges move the toggle, so it takes the two
  // latest that qualify, and a later one whose edge meets a core edge exactly.
  function automatic void stamp_edges(longint start_ps, output longint n_first, output longint n_last);
    longint n;
    int found;
    n = edges_upto(start_ps);
    n_first = 0;
    n_last = 0;
    found = 0;
    while (n >= 1 && found < 2) begin
      if (n_last == 0 && core_edge_after(time_edge_ps(n) - 1, 4) <= start_ps) begin
        n_last = n;
      end
      if (core_edge_after(time_edge_ps(n), 4) <= start_ps) begin
        n_first = n;
        found++;
      end
      n--;
    end
  endfunction

  // A stamp at the edges that the crossing allows also pins the edge at which an
  // epoch with a known start value began, which the bench knows only within a
  // range; later stamps of the epoch must agree with it.
  function automatic bit stamp_at_edges(logic [63:0] value, longint n_first, longint n_last);
    int covering;
    int k;
    logic [95:0] target;
    logic [95:0] v0;
    logic [95:0] inc;
    longint j_low;
    longint j_high;
    longint s_low;
    longint s_high;
    if (n_first < 1 || n_last < n_first) begin
      return 1'b0;
    end
    covering = 0;
    k = -1;
    for (int e = 0; e < time_epoch_count; e++) begin
      if (te_from[e] <= n_last && te_to[e] >= n_first) begin
        covering++;
        k = e;
      end
    end
    if (covering != 1 || te_fuzzy[k] || te_inc_low[k] == 0 || te_s_min[k] == EDGE_NEVER ||
        te_from[k] > n_first || te_to[k] < n_last) begin
      return time_held(value, time_edge_ps(n_first), time_edge_ps(n_last));
    end
    target = {8'h00, value, 24'h000000};
    v0 = te_v0[k];
    inc = 96'(te_inc_low[k]);
    if (target + 96'h100_0000 <= v0) begin
      return 1'b0;
    end
    j_low = (target <= v0) ? 0 : longint'((target - v0 + inc - 1) / inc);
    j_high = longint'((target + 96'hff_ffff - v0) / inc);
    if (j_low > j_high) begin
      return 1'b0;
    end
    s_low = max_long(te_s_min[k], n_first - j_high);
    s_high = (j_low == 0) ? te_s_max[k] : min_long(te_s_max[k], n_last - j_low);
    if (s_low > s_high) begin
      return 1'b0;
    end
    te_s_min[k] = s_low;
    te_s_max[k] = s_high;
    return 1'b1;
  endfunction

  function automatic bit time_frozen_near(longint start_ps);
    for (int f = 0; f < freeze_from_ps.size(); f++) begin
      if (freeze_from_ps[f] <= start_ps && freeze_to_ps[f] >= start_ps - TIME_LAG_PS - 4*core_period_ps) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // time reset as the time unit sees it
  function automatic void note_time_reset_assert();
    longint n;
    time_reset_assert_ps = now_ps();
    n = edges_upto(time_reset_assert_ps);
    time_reset_epoch = time_epoch_add(1'b0, '0, TIME_INC_RESET, TIME_INC_RESET, EDGE_NEVER, EDGE_NEVER, n, n + 6);
    time_inc_unit = TIME_INC_RESET;
  endfunction

  function automatic void note_time_reset_release();
    longint n;
    n = edges_upto(now_ps());
    te_s_min[time_reset_epoch] = n;
    te_s_max[time_reset_epoch] = n + 8;
    freeze_from_ps.push_back(time_reset_assert_ps);
    freeze_to_ps.push_back(now_ps() + 48_000);
    break_from_ps.push_back(time_reset_assert_ps);
    break_to_ps.push_back(now_ps() + 48_000);
  endfunction

  // register mirror
  function automatic void mirror_lite_reset();
    reg_control = 1'b0;
    reg_prog_len = 7'd1;
    reg_time_inc = TIME_INC_RESET;
    reg_time_set_lo = '0;
    reg_time_set_hi = '0;
    held_low_known = 1'b0;
  endfunction

  // what an answered write did, as the bench models it
  function automatic void note_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                     logic [1:0] response, longint aw_ps, longint b_ps);
    logic [11:0] word;
    logic [31:0] merged;
    longint n_aw;
    longint n_b;
    word = {address[11:2], 2'b00};
    if (response != OKAY) begin
      return;
    end
    n_aw = edges_upto(aw_ps);
    n_b = edges_upto(b_ps);
    if (word == REG_CONTROL) begin
      merged = merge_strobes({31'b0, reg_control}, data, strobe);
      reg_control = merged[0];
    end else if (word == REG_PROG_LEN) begin
      merged = merge_strobes({25'b0, reg_prog_len}, data, strobe);
      reg_prog_len = merged[6:0];
    end else if (word == REG_TIME_INC) begin
      reg_time_inc = data;
      time_inc_unit = data;
      void'(time_epoch_add(1'b1, '0, data, data, n_aw, n_b + 1, n_aw, n_b + 1));
    end else if (word == REG_TIME_SET_LO) begin
      reg_time_set_lo = merge_strobes(reg_time_set_lo, data, strobe);
    end else if (word == REG_TIME_SET_HI) begin
      reg_time_set_hi = merge_strobes(reg_time_set_hi, data, strobe);
      void'(time_epoch_add(1'b0, {8'h00, reg_time_set_hi, reg_time_set_lo, 24'h000000}, time_inc_unit, time_inc_unit,
                           n_aw, n_b + 1, n_aw, n_b + 1));
      break_from_ps.push_back(aw_ps);
      break_to_ps.push_back(b_ps + TIME_LAG_PS + 4*core_period_ps);
    end else if (word >= REG_PROGRAM && word < REG_PROGRAM + 12'h200) begin
      int i;
      i = int'((word - REG_PROGRAM) >> 3);
      if (word[2] == 1'b0) begin
        held_low = data;
        held_low_known = 1'b1;
      end else begin
        store_mirror[i] = {data[23:0], held_low};
        store_known[i] = held_low_known;
      end
    end
  endfunction

  // register port master
  function automatic logic [11:0] prog_lo(int i);
    return REG_PROGRAM + 12'(8*i);
  endfunction

  function automatic logic [11:0] prog_hi(int i);
    return REG_PROGRAM + 12'(8*i + 4);
  endfunction

  // admission timeline, set by the tests around every change
  function automatic void set_admission(admission_t state, int group);
    admission_cycle.push_back(core_cycle);
    admission_state.push_back(state);
    admission_group.push_back(group);
  endfunction

  function automatic admission_t admission_over(longint first, longint last, int epoch, output int group);
    admission_t state;
    bit found;
    longint span_end;
    longint middle;
    group = -1;
    state = ADMISSION_OFF;
    found = 1'b0;
    span_end = EDGE_NEVER;
    middle = (first + last) / 2;
    for (int k = admission_cycle.size() - 1; k >= 0; k--) begin
      if (admission_state[k] == ADMISSION_UNSURE && admission_cycle[k] <= last && span_end > first &&
          group_epoch[admission_group[k]] == epoch) begin
        group = admission_group[k];
        return ADMISSION_UNSURE;
      end
      if (!found && admission_cycle[k] <= middle) begin
        state = admission_state[k];
        found = 1'b1;
      end
      if (admission_cycle[k] <= first) begin
        break;
      end
      span_end = admission_cycle[k];
    end
    return state;
  endfunction

  // uncertain windows, resolved by COUNT_ADMITTED at the next checkpoint
  function automatic int open_group(group_kind_t kind);
    int g;
    g = group_count;
    group_count++;
    group_kind[g] = kind;
    group_epoch[g] = core_epoch;
    group_open[g] = 1'b1;
    return g;
  endfunction

  // fates are decided in order, some cycles after each start
  function automatic void decide_fate(int i);
    admission_t state;
    int group;
    int e;
    e = sent_epoch[i];
    if (sent_lost[i]) begin
      sent_fate[i] = FATE_LOST;
      return;
    end
    state = admission_over(sent_start_cycle[i] - ADMISSION_SLACK, sent_start_cycle[i] + ADMISSION_SLACK, e, group);
    if (state == ADMISSION_ON) begin
      sent_fate[i] = FATE_ADMIT;
    end else if (state == ADMISSION_OFF) begin
      sent_fate[i] = FATE_DISCARD;
    end else begin
      sent_fate[i] = FATE_MAYBE;
      if (group < 0 || group_epoch[group] != e || !group_open[group]) begin
        fail("bench: uncertain packet outside an open group");
      end else begin
        group_members[group].push_back(i);
      end
    end
    epoch_members[e].push_back(i);
    advance_mapping(e);
  endfunction

  always @(posedge clk_core) begin
    while (decide_next < sent_count && sent_started[decide_next] &&
           sent_start_cycle[decide_next] + ADMISSION_SLACK + 2 <= core_cycle) begin
      decide_fate(decide_next);
      decide_next++;
    end
  end

  // sequence numbers follow admission; records wait while a window is open
  function automatic void advance_mapping(int e);
    while (epoch_mapped[e] < epoch_members[e].size()) begin
      int i;
      i = epoch_members[e][epoch_mapped[e]];
      if (sent_fate[i] == FATE_MAYBE) begin
        break;
      end
      if (sent_fate[i] == FATE_ADMIT) begin
        sent_seq[i] = seq_map[e].size();
        seq_map[e].push_back(i);
        if (sent_verdict[i][15:0] != 0 && ring_epoch[sent_verdict[i][17:16]] <= e) begin
          ring_expect[e*4 + sent_verdict[i][17:16]].push_back(sent_seq[i]);
        end
      end
      epoch_mapped[e]++;
    end
    for (int r = 0; r < 4; r++) begin
      while (deferred[e*4 + r].size() != 0 && deferred[e*4 + r][0].seq < seq_map[e].size()) begin
        record rec;
        rec = deferred[e*4 + r].pop_front();
        compare_record(rec);
      end
    end
  endfunction

  function automatic void resolve_group(int g, int admitted);
    int n;
    n = group_members[g].size();
    if (admitted < 0 || admitted > n) begin
      fail($sformatf("COUNT_ADMITTED implies %0d admissions among %0d packets of an uncertain window", admitted,
                     n));
      admitted = (admitted < 0) ? 0 : n;
    end
    for (int k = 0; k < n; k++) begin
      bit admit;
      admit = (group_kind[g] == GROUP_PREFIX) ? (k < admitted) : (k >= n - admitted);
      sent_fate[group_members[g][k]] = admit ? FATE_ADMIT : FATE_DISCARD;
    end
    group_open[g] = 1'b0;
    $display("%0d ps window of %0d packets resolved: %0d admitted", now_ps(), n, admitted);
  endfunction

  // record checks
  function automatic void check_record(record rec);
    int e;
    e = rec.epoch;
    if (deferred[e*4 + rec.ring].size() != 0 || rec.seq >= seq_map[e].size()) begin
      deferred[e*4 + rec.ring].push_back(rec);
      return;
    end
    compare_record(rec);
  endfunction

  function automatic void compare_record(record rec);
    int e;
    int r;
    int i;
    int p;
    int n;
    int position;
    int base;
    int mismatches;
    longint start;
    e = rec.epoch;
    r = rec.ring;
    position = -1;
    for (int k = 0; k < ring_expect[e*4 + r].size(); k++) begin
      if (ring_expect[e*4 + r][k] == int'(rec.seq)) begin
        position = k;
        break;
      end
    end
    if (position < 0) begin
      fail($sformatf("ring %0d: record with sequence number %0d is not expected on this ring", r, rec.seq));
      return;
    end
    if (position > 0) begin
      fail($sformatf("ring %0d: %0d records missing before sequence number %0d (next expected %0d)", r, position,
                     rec.seq, ring_expect[e*4 + r][0]));
    end
    for (int k = 0; k <= position; k++) begin
      void'(ring_expect[e*4 + r].pop_front());
    end
    i = seq_map[e][rec.seq];
    p = sent_packet[i];
    n = min_int(int'(sent_verdict[i][15:0]), packet_stored(p));
    if (rec.length != RECORD_HEADER + n) begin
      fail($sformatf("ring %0d seq %0d: record length %0d, expected %0d", r, rec.seq, rec.length,
                     RECORD_HEADER + n));
    end
    if (rec.stored != packet_stored(p) || rec.port != packet_port(p) || rec.cut != (packet_length(p) > STORED_MAX))
      begin
      fail($sformatf("ring %0d seq %0d: stored length %0d port %0d cut %0d, expected %0d %0d %0d", r, rec.seq,
                     rec.stored, rec.port, rec.cut, packet_stored(p), packet_port(p),
                     packet_length(p) > STORED_MAX));
    end
    base = packet_offset(p);
    mismatches = 0;
    for (int k = 0; k < min_int(n, rec.data.size()); k++) begin
      if (rec.data[k] != case_bytes[base + k]) begin
        if (mismatches == 0) begin
          fail($sformatf("ring %0d seq %0d: byte %0d is 0x%02h, expected 0x%02h", r, rec.seq, k, rec.data[k],
                         case_bytes[base + k]));
        end
        mismatches++;
      end
    end
    start = sent_start_ps[i];
    if (!time_held(rec.stamp, start - TIME_LAG_PS - 2*core_period_ps, start + 3*core_period_ps)) begin
      fail($sformatf("ring %0d seq %0d: stamp %0d for a first beat at %0d ps is not a value the counter held", r,
                     rec.seq, rec.stamp, start));
    end else if (!time_frozen_near(start)) begin
      longint n_first;
      longint n_last;
      stamp_edges(sent_start_edge_ps[i], n_first, n_last);
      if (!stamp_at_edges(rec.stamp, n_first, n_last)) begin
        fail($sformatf("ring %0d seq %0d: stamp %0d for a first beat at %0d ps is not the time held at edge %0d to %0d, whose toggle the core loaded last",
                       r, rec.seq, rec.stamp, sent_start_edge_ps[i], n_first, n_last));
      end
    end
    rec.sent = i;
    sent_stamp[i] = rec.stamp;
    sent_stamped[i] = 1'b1;
    records_checked++;
  endfunction

  // stamps rise in admission order, except across a time reset or set
  function automatic bit time_broken_between(longint from_ps, longint to_ps);
    for (int b = 0; b < break_from_ps.size(); b++) begin
      if (break_from_ps[b] <= to_ps && break_to_ps[b] >= from_ps - TIME_LAG_PS - 4*core_period_ps) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_stamp_order(int e);
    for (int s = stamp_walk[e]; s < seq_map[e].size(); s++) begin
      int i;
      i = seq_map[e][s];
      if (!sent_stamped[i]) begin
        continue;
      end
      if (stamp_have[e] && sent_stamp[i] < stamp_last[e] &&
          !time_broken_between(stamp_last_ps[e], sent_start_ps[i] + 2*core_period_ps)) begin
        fail($sformatf("stamp %0d of sequence number %0d (first beat at %0d ps) is below an earlier %0d (at %0d ps)",
                       sent_stamp[i], s, sent_start_ps[i], stamp_last[e], stamp_last_ps[e]));
      end
      stamp_have[e] = 1'b1;
      stamp_last[e] = sent_stamp[i];
      stamp_last_ps[e] = sent_start_ps[i];
    end
    stamp_walk[e] = seq_map[e].size();
  endfunction

  // ingress MAC model
  function automatic void drive_beat(int i, int beat);
    int p;
    int base;
    int count;
    logic [255:0] data;
    logic [31:0] keep;
    p = sent_packet[i];
    base = packet_offset(p) + 32*beat;
    count = min_int(32, packet_length(p) - 32*beat);
    for (int n = 0; n < 32; n++) begin
      data[8*n +: 8] = (n < count) ? case_bytes[base + n] : 8'($urandom);
    end
    keep = (count == 32) ? 32'hffff_ffff : ((32'd1 << count) - 32'd1);
    s_axis_tdata <= data;
    s_axis_tkeep <= keep;
    s_axis_tlast <= (beat == mac_beats - 1);
    s_axis_tuser <= packet_port(p);
    s_axis_tvalid <= 1'b1;
  endfunction

  function automatic void note_start(int i);
    if (core_cycle - last_start_cycle < 2) begin
      fail("ingress took packet starts in two consecutive cycles");
    end
    last_start_cycle = core_cycle;
    sent_started[i] = 1'b1;
    sent_start_ps[i] = now_ps();
    sent_start_edge_ps[i] = core_edge_ps;
    sent_start_cycle[i] = core_cycle;
    sent_epoch[i] = core_epoch;
    sent_lost[i] = core_reset_window;
  endfunction

  always @(posedge clk_core) begin : mac
    bit moved;
    if (!mac_seeded) begin
      void'($urandom(seed + 1));
      mac_seeded = 1'b1;
    end
    moved = s_axis_tvalid && s_axis_tready;
    if (!s_axis_tready && rst_core_n) begin
      ingress_ready_low++;
    end
    if (s_axis_tvalid && !s_axis_tready && rst_core_n) begin
      ingress_stall_run++;
    end else begin
      ingress_stall_run = 0;
    end
    if (moved) begin
      if (mac_beat == 0) begin
        note_start(mac_sent);
      end
      if (mac_beat == mac_beats - 1) begin
        sent_end_cycle[mac_sent] = core_cycle;
        mac_sent = -1;
      end else begin
        mac_beat++;
      end
    end
    if (moved || !s_axis_tvalid) begin
      bit gap;
      gap = (mac_gap_percent != 0) && ($urandom_range(99) < mac_gap_percent);
      if (mac_sent < 0 && mac_queue.size() != 0 && !mac_pause && !gap) begin
        if (sent_count >= SENT_MAX) begin
          stop_run("bench: sent table full");
        end
        mac_sent = sent_count;
        sent_packet[mac_sent] = mac_queue.pop_front();
        sent_verdict[mac_sent] = verdict_override ? override_value : packet_verdict(sent_packet[mac_sent]);
        sent_started[mac_sent] = 1'b0;
        sent_stamped[mac_sent] = 1'b0;
        sent_count++;
        mac_beat = 0;
        mac_beats = packet_beats(sent_packet[mac_sent]);
      end
      if (mac_sent >= 0 && !gap) begin
        drive_beat(mac_sent, mac_beat);
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  function automatic void queue_packets(int first, int count);
    for (int k = 0; k < count; k++) begin
      mac_queue.push_back(first + k);
    end
  endfunction

  // queue count packets taken in turn from a range, starting at an offset
  function automatic void queue_cyclic(int first, int range, int offset, int count);
    for (int k = 0; k < count; k++) begin
      mac_queue.push_back(first + (offset + k) % range);
    end
  endfunction

  // the bench's own packets, kept in their own slot with the windows of the
  // bench's walk and the verdicts of the bench's lane for the program loaded
  int built_count = 0;
  int built_bytes = 0;
  byte unsigned built_buffer [$];

  function automatic void put_byte(int value);
    built_buffer.push_back(8'(value));
  endfunction

  function automatic void put_half(int value);
    put_byte(value >> 8);
    put_byte(value);
  endfunction

  function automatic void put_random(int count);
    for (int n = 0; n < count; n++) begin
      put_byte($urandom_range(255));
    end
  endfunction

  function automatic int add_built(bit port);
    int packet;
    if (built_count >= CASE_PACKETS || built_bytes + built_buffer.size() > CASE_BYTES) begin
      stop_run("bench: no room for the bench's own packets");
      return BUILT_SLOT*CASE_PACKETS;
    end
    packet = BUILT_SLOT*CASE_PACKETS + built_count;
    for (int n = 0; n < built_buffer.size(); n++) begin
      case_bytes[BUILT_SLOT*CASE_BYTES + built_bytes + n] = built_buffer[n];
    end
    case_index[packet] = {24'(built_bytes), 16'(built_buffer.size()), 3'b000, port, 2'b00, 18'd0};
    case_window[packet] = walk_window(packet);
    built_bytes += built_buffer.size();
    built_count++;
    built_buffer.delete();
    return packet;
  endfunction

  // verdicts of the program in lane_program for a run of the bench's own packets
  function automatic void predict_built(int first, int count);
    for (int p = first; p < first + count; p++) begin
      case_index[p][17:0] = predicted_verdict(p);
    end
  endfunction

  // a packet with chosen header layers, byte 0 given and the rest random;
  // network 4 is IPv4, 6 is IPv6 and any other value a non-IP type
  function automatic void build_header(int first_byte, int tags, int labels, int mpls_type, int network,
                                       int fragment, int ihl, int protocol, int extension, int size);
    int network_type;
    int start;
    network_type = (network == 4) ? 16'h0800 : (network == 6) ? 16'h86dd : 16'h88b5;
    built_buffer.delete();
    put_byte(first_byte);
    put_random(11);
    for (int t = 0; t < tags; t++) begin
      put_half(($urandom_range(1) == 0) ? 16'h8100 : 16'h88a8);
      put_random(2);
    end
    put_half((labels > 0) ? mpls_type : network_type);
    for (int e = 0; e < labels; e++) begin
      put_random(2);
      put_byte({$urandom_range(15), 3'($urandom_range(7)), e == labels - 1});
      put_random(1);
    end
    start = built_buffer.size();
    if (network == 4) begin
      put_byte(8'h40 | ihl);
      put_random(1);
      put_half(size - start);
      put_random(2);
      put_half(fragment);
      put_random(1);
      put_byte(protocol);
      put_random(10 + 4*((ihl > 5) ? ihl - 5 : 0));
    end else if (network == 6) begin
      put_byte(8'h60);
      put_random(3);
      put_half(size - start - 40);
      put_byte((extension >= 0) ? extension : protocol);
      put_random(33);
      if (extension == 44) begin
        put_byte(protocol);
        put_byte(0);
        put_half(fragment);
        put_random(4);
      end else if (extension == 51) begin
        put_byte(protocol);
        put_byte(1);
        put_random(10);
      end else if (extension >= 0) begin
        put_byte(protocol);
        put_byte(0);
        put_random(6);
      end
    end
    while (built_buffer.size() < size) begin
      put_random(1);
    end
  endfunction

  // egress DMA model: walks each ring's stream by record header
  function automatic void record_done(int r, record rec);
    beat_record[r] = rec;
    check_record(rec);
  endfunction

  function automatic void ring_byte(int r, logic [7:0] value);
    if (walk_broken[r]) begin
      return;
    end
    if (walk_record[r] == null) begin
      walk_header[r][walk_fill[r]] = value;
      walk_fill[r]++;
      if (walk_fill[r] == RECORD_HEADER) begin
        record rec;
        logic [15:0] info;
        rec = new;
        rec.ring = r;
        rec.epoch = ring_epoch[r];
        rec.length = int'({walk_header[r][1], walk_header[r][0]});
        info = {walk_header[r][3], walk_header[r][2]};
        rec.stored = int'(info[13:0]);
        rec.port = info[14];
        rec.cut = info[15];
        rec.seq = {walk_header[r][7], walk_header[r][6], walk_header[r][5], walk_header[r][4]};
        rec.stamp = {walk_header[r][15], walk_header[r][14], walk_header[r][13], walk_header[r][12],
                     walk_header[r][11], walk_header[r][10], walk_header[r][9], walk_header[r][8]};
        walk_fill[r] = 0;
        if (rec.length <= RECORD_HEADER || rec.length > RECORD_HEADER + STORED_MAX) begin
          fail($sformatf("ring %0d: record header gives length %0d", r, rec.length));
          walk_broken[r] = 1'b1;
          return;
        end
        walk_remaining[r] = rec.length - RECORD_HEADER;
        walk_record[r] = rec;
      end
    end else begin
      walk_record[r].data.push_back(value);
      walk_remaining[r]--;
      if (walk_remaining[r] == 0) begin
        record_done(r, walk_record[r]);
        walk_record[r] = null;
      end
    end
  endfunction

  function automatic void ring_restart(int r);
    int old;
    old = ring_epoch[r];
    if (deferred[old*4 + r].size() != 0) begin
      fail($sformatf("ring %0d: %0d records before the reset were never matched", r, deferred[old*4 + r].size()));
      deferred[old*4 + r].delete();
    end
    ring_expect[old*4 + r].delete();
    ring_epoch[r] = old + 1;
    walk_fill[r] = 0;
    walk_record[r] = null;
    walk_broken[r] = 1'b0;
  endfunction

  function automatic void egress_beat(int r, logic [255:0] data, logic [31:0] keep, logic last);
    int count;
    egress_beats++;
    if (keep == '0) begin
      if (data != '0 || !last) begin
        fail($sformatf("ring %0d: reset marker with data or without tlast", r));
      end
      if (marker_next >= 4) begin
        fail($sformatf("ring %0d: reset marker without a core reset", r));
      end else if (r != marker_next) begin
        fail($sformatf("ring %0d: reset marker out of order, ring %0d was due", r, marker_next));
      end
      marker_next++;
      ring_beat_cycle[r] = core_cycle;
      ring_restart(r);
      return;
    end
    // beats of the old epoch may leave until the synchronized reset acts,
    // which for a short reset can be after its release at the port
    if (marker_next < 4 && now_ps() > core_assert_ps + 5*core_period_ps) begin
      fail($sformatf("ring %0d: data beat before the reset markers", r));
    end
    if ((keep & (keep + 32'd1)) != '0) begin
      fail($sformatf("ring %0d: tkeep 0x%08h is not contiguous from byte 0", r, keep));
    end
    count = $countones(keep);
    if (count != 32 && !last) begin
      fail($sformatf("ring %0d: partial beat (tkeep 0x%08h) without tlast", r, keep));
    end
    if (count == 32 && last) begin
      fail($sformatf("ring %0d: full beat with tlast", r));
    end
    egress_bytes += count;
    beat_record[r] = null;
    for (int n = 0; n < count; n++) begin
      ring_byte(r, data[8*n +: 8]);
    end

    // a flush follows FLUSH_CYCLES idle cycles, so it comes at least that
    // long after the last beat of the newest packet in it
    if (last && egress_stall_cycle < ring_beat_cycle[r] - 8 &&
        core_cycle - ring_beat_cycle[r] < FLUSH_CYCLES - 8) begin
      fail($sformatf("ring %0d: flush %0d cycles after the ring's previous beat", r, core_cycle - ring_beat_cycle[r]));
    end
    ring_beat_cycle[r] = core_cycle;
    if (last && beat_record[r] != null) begin
      int i;
      i = beat_record[r].sent;
      if (i >= 0 && core_cycle - sent_end_cycle[i] < FLUSH_CYCLES) begin
        fail($sformatf("ring %0d: flush %0d cycles after the last beat of the packet it ends", r,
                       core_cycle - sent_end_cycle[i]));
      end
    end
    if (last) begin
      if (walk_fill[r] != 0 || walk_record[r] != null) begin
        fail($sformatf("ring %0d: flush inside a record", r));
        walk_fill[r] = 0;
        walk_record[r] = null;
      end
      walk_broken[r] = 1'b0;
    end
  endfunction

  always @(posedge clk_core) begin : dma
    if (!dma_seeded) begin
      void'($urandom(seed + 2));
      dma_seeded = 1'b1;
    end
    if (!rst_core_n) begin
      core_reset_cycles++;
      egress_held = 1'b0;
      if (core_reset_cycles > 4) begin
        if (s_axis_tready !== 1'b0) begin
          fail("ingress ready during the core reset");
        end
        if (m_axis_tvalid !== 1'b0) begin
          fail("egress valid during the core reset");
        end
      end
    end else begin
      core_reset_cycles = 0;
    end
    if (clocks_running && core_release_ps != EDGE_NEVER && now_ps() > core_release_ps + 20*core_period_ps) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid})) begin
        fail("stream control output unknown after reset");
      end
      if (m_axis_tvalid && $isunknown({m_axis_tdest, m_axis_tkeep, m_axis_tlast})) begin
        fail("egress beat with unknown tdest, tkeep or tlast");
      end
    end
    if (egress_held && rst_core_n) begin
      if (!m_axis_tvalid || {m_axis_tdata, m_axis_tkeep, m_axis_tdest, m_axis_tlast} != egress_held_beat) begin
        fail("egress beat changed or withdrawn while stalled");
      end
    end
    if (m_axis_tvalid && m_axis_tready && rst_core_n) begin
      egress_beat(int'(m_axis_tdest), m_axis_tdata, m_axis_tkeep, m_axis_tlast);
    end
    egress_held = m_axis_tvalid && !m_axis_tready && rst_core_n;
    if (!m_axis_tready) begin
      egress_stall_cycle = core_cycle;
    end
    egress_held_beat = {m_axis_tdata, m_axis_tkeep, m_axis_tdest, m_axis_tlast};
    if (dma_hold_cycles > 0) begin
      m_axis_tready <= 1'b0;
      dma_hold_cycles--;
    end else case (dma_mode)
      DMA_READY: m_axis_tready <= 1'b1;
      DMA_RANDOM: m_axis_tready <= ($urandom_range(99) < dma_ready_percent);
      default: m_axis_tready <= 1'b0;
    endcase
  end

  // register port silent during its reset
  always @(posedge clk_lite) begin
    if (!rst_lite_n) begin
      lite_reset_cycles++;
      if (lite_reset_cycles > 4 &&
          (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
           s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)) begin
        fail("register port ready or valid during the lite reset");
      end
    end else begin
      lite_reset_cycles = 0;
      if (clocks_running && core_release_ps != EDGE_NEVER &&
          $isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid})) begin
        fail("register port control output unknown after reset");
      end
    end
  end

  // counts since the core reset, as the bench knows them
  function automatic void tally(int e, output int admitted, output int discarded, output int captured,
                                output int dropped, output int cut);
    admitted = 0;
    discarded = 0;
    captured = 0;
    dropped = 0;
    cut = 0;
    for (int k = 0; k < epoch_members[e].size(); k++) begin
      int i;
      int p;
      i = epoch_members[e][k];
      p = sent_packet[i];
      if (sent_fate[i] == FATE_ADMIT || sent_fate[i] == FATE_MAYBE) begin
        admitted++;
        if (sent_verdict[i][15:0] != 0) begin
          captured++;
        end else begin
          dropped++;
        end
        if (packet_length(p) > STORED_MAX) begin
          cut++;
        end
      end else if (sent_fate[i] == FATE_DISCARD) begin
        discarded++;
      end
    end
  endfunction

  // every expected record of the current epoch has arrived whole
  function automatic void check_records(string what);
    int e;
    e = core_epoch;
    for (int r = 0; r < 4; r++) begin
      if (ring_epoch[r] != e) begin
        fail($sformatf("%s: ring %0d has seen %0d resets, the bench %0d", what, r, ring_epoch[r], e));
        continue;
      end
      if (ring_expect[e*4 + r].size() != 0) begin
        fail($sformatf("%s: ring %0d: %0d records never arrived, first sequence number %0d", what, r,
                       ring_expect[e*4 + r].size(), ring_expect[e*4 + r][0]));
        ring_expect[e*4 + r].delete();
      end
      if (deferred[e*4 + r].size() != 0) begin
        fail($sformatf("%s: ring %0d: %0d records could not be matched", what, r, deferred[e*4 + r].size()));
        deferred[e*4 + r].delete();
      end
      if (walk_fill[r] != 0 || walk_record[r] != null) begin
        fail($sformatf("%s: ring %0d stopped inside a record while idle", what, r));
      end
    end
    check_stamp_order(e);
  endfunction

  // line rate over the middle half of a run of sent packets
  function automatic int rate_per_kcycle(int first, int last);
    int a;
    int b;
    longint cycles;
    a = first + (last - first) / 4;
    b = first + 3*(last - first) / 4;
    if (b <= a) begin
      return 0;
    end
    cycles = sent_start_cycle[b] - sent_start_cycle[a];
    if (cycles <= 0) begin
      return 0;
    end
    return int'((longint'(b - a) * 1000) / cycles);
  endfunction

  // traffic source for the reset and random runs
  function automatic void queue_traffic(int count);
    queue_cyclic(segment_first(traffic_slot, 0), segment_count(traffic_slot, 0), traffic_next, count);
    traffic_next = (traffic_next + count) % segment_count(traffic_slot, 0);
  endfunction

  // test sequences, as methods so that each is compiled once
  class sequencer;

    task automatic lite_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input int skew, output logic [1:0] response, output longint aw_ps,
                                  output longint b_ps);
      int waited;
      int hold;
      bit taken;
      bit seen;
      logic [1:0] seen_response;
      response = 2'b11;
      aw_ps = 0;
      b_ps = 0;
      @(posedge clk_lite);
      if (skew > 0) begin
        drive_awaddr = address;
        drive_awvalid = 1'b1;
        -> drive_inputs;
      end
      if (skew < 0) begin
        drive_wdata = data;
        drive_wstrb = strobe;
        drive_wvalid = 1'b1;
        -> drive_inputs;
      end
      for (int c = 0; c < ((skew < 0) ? -skew : skew); c++) begin
        @(posedge clk_lite);
        if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready)) begin
          fail($sformatf("register write 0x%03h: half a write was taken", address));
        end
      end
      drive_awaddr = address;
      drive_awvalid = 1'b1;
      drive_wdata = data;
      drive_wstrb = strobe;
      drive_wvalid = 1'b1;
      -> drive_inputs;
      taken = 1'b0;
      waited = 0;
      while (!taken) begin
        @(posedge clk_lite);
        if ((s_axil_awvalid && s_axil_awready) != (s_axil_wvalid && s_axil_wready)) begin
          fail($sformatf("register write 0x%03h: address and data taken in different cycles", address));
        end
        if (s_axil_awvalid && s_axil_awready) begin
          taken = 1'b1;
          aw_ps = now_ps();
          drive_awvalid = 1'b0;
          drive_wvalid = 1'b0;
          -> drive_inputs;
        end else if (++waited > LITE_TIMEOUT) begin
          drive_awvalid = 1'b0;
          drive_wvalid = 1'b0;
          -> drive_inputs;
          stop_run($sformatf("register write 0x%03h: no ready", address));
          return;
        end
      end
      hold = lite_slow_ready ? $urandom_range(3) : 0;
      drive_bready = (hold == 0);
      -> drive_inputs;
      seen = 1'b0;
      seen_response = 2'b00;
      waited = 0;
      forever begin
        @(posedge clk_lite);
        if (s_axil_bvalid && s_axil_bready) begin
          if (seen && s_axil_bresp != seen_response) begin
            fail($sformatf("register write 0x%03h: response changed while held", address));
          end
          response = s_axil_bresp;
          b_ps = now_ps();
          drive_bready = 1'b0;
          -> drive_inputs;
          break;
        end
        if (s_axil_bvalid) begin
          if (seen && s_axil_bresp != seen_response) begin
            fail($sformatf("register write 0x%03h: response changed while held", address));
          end
          seen = 1'b1;
          seen_response = s_axil_bresp;
        end else if (seen) begin
          fail($sformatf("register write 0x%03h: response withdrawn", address));
        end
        if (hold > 0) begin
          hold--;
          if (hold == 0) begin
            drive_bready = 1'b1;
            -> drive_inputs;
          end
        end
        if (++waited > LITE_TIMEOUT) begin
          drive_bready = 1'b0;
          -> drive_inputs;
          stop_run($sformatf("register write 0x%03h: no response", address));
          return;
        end
      end
    endtask

    task automatic lite_read_raw(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                                 output longint ar_ps, output longint r_ps);
      int waited;
      int hold;
      bit seen;
      logic [33:0] seen_beat;
      response = 2'b11;
      data = 'x;
      ar_ps = 0;
      r_ps = 0;
      @(posedge clk_lite);
      drive_araddr = address;
      drive_arvalid = 1'b1;
      -> drive_inputs;
      waited = 0;
      forever begin
        @(posedge clk_lite);
        if (s_axil_arvalid && s_axil_arready) begin
          ar_ps = now_ps();
          drive_arvalid = 1'b0;
          -> drive_inputs;
          break;
        end
        if (++waited > LITE_TIMEOUT) begin
          drive_arvalid = 1'b0;
          -> drive_inputs;
          stop_run($sformatf("register read 0x%03h: no ready", address));
          return;
        end
      end
      hold = lite_slow_ready ? $urandom_range(3) : 0;
      drive_rready = (hold == 0);
      -> drive_inputs;
      seen = 1'b0;
      seen_beat = '0;
      waited = 0;
      forever begin
        @(posedge clk_lite);
        if (s_axil_rvalid && seen && {s_axil_rresp, s_axil_rdata} != seen_beat) begin
          fail($sformatf("register read 0x%03h: data changed while held", address));
        end
        if (s_axil_rvalid && s_axil_rready) begin
          data = s_axil_rdata;
          response = s_axil_rresp;
          r_ps = now_ps();
          drive_rready = 1'b0;
          -> drive_inputs;
          break;
        end
        if (s_axil_rvalid) begin
          seen = 1'b1;
          seen_beat = {s_axil_rresp, s_axil_rdata};
        end else if (seen) begin
          fail($sformatf("register read 0x%03h: data withdrawn", address));
        end
        if (hold > 0) begin
          hold--;
          if (hold == 0) begin
            drive_rready = 1'b1;
            -> drive_inputs;
          end
        end
        if (++waited > LITE_TIMEOUT) begin
          drive_rready = 1'b0;
          -> drive_inputs;
          stop_run($sformatf("register read 0x%03h: no response", address));
          return;
        end
      end
    endtask

    task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response);
      longint aw_ps;
      longint b_ps;
      lite_write_raw(address, data, strobe, 0, response, aw_ps, b_ps);
      note_write(address, data, strobe, response, aw_ps, b_ps);
    endtask

    task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] expected, input string what);
      logic [1:0] response;
      write_reg(address, data, strobe, response);
      if (response !== expected) begin
        fail($sformatf("%s: write 0x%08h to 0x%03h answered %s, expected %s", what, data, address,
                       response_name(response), response_name(expected)));
      end
    endtask

    task automatic read_reg(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
      longint ar_ps;
      longint r_ps;
      lite_read_raw(address, data, response, ar_ps, r_ps);
    endtask

    task automatic read_expect(input logic [11:0] address, input logic [1:0] expected, input logic [31:0] value,
                               input logic [31:0] mask, input string what);
      logic [31:0] data;
      logic [1:0] response;
      read_reg(address, data, response);
      if (response !== expected) begin
        fail($sformatf("%s: read of 0x%03h answered %s, expected %s", what, address, response_name(response),
                       response_name(expected)));
      end else if ((data & mask) !== (value & mask)) begin
        fail($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                       value, mask));
      end
    endtask

    // time read: TIME_LO latches the high half for TIME_HI
    task automatic check_time_read(input string what);
      logic [31:0] low;
      logic [31:0] high;
      logic [1:0] response;
      longint ar_ps;
      longint r_ps;
      longint ar_high;
      longint r_high;
      lite_read_raw(REG_TIME_LO, low, response, ar_ps, r_ps);
      if (response !== OKAY) begin
        fail($sformatf("%s: TIME_LO answered %s", what, response_name(response)));
        return;
      end
      lite_read_raw(REG_TIME_HI, high, response, ar_high, r_high);
      if (response !== OKAY) begin
        fail($sformatf("%s: TIME_HI answered %s", what, response_name(response)));
        return;
      end
      if (!time_held({high, low}, ar_ps - TIME_LAG_PS - 2*core_period_ps, r_ps)) begin
        fail($sformatf("%s: time 0x%08h_%08h read between %0d and %0d ps is not a value the counter held", what,
                       high, low, ar_ps, r_ps));
      end
    endtask

    // status
    task automatic read_status(output logic [31:0] status);
      logic [1:0] response;
      read_reg(REG_STATUS, status, response);
      if (response !== OKAY) begin
        fail($sformatf("STATUS read answered %s", response_name(response)));
      end
    endtask

    task automatic wait_status(input int bit_index, input logic value, input longint limit_cycles,
                               input string what);
      logic [31:0] status;
      longint start;
      start = core_cycle;
      forever begin
        read_status(status);
        if (status[bit_index] === value) begin
          break;
        end
        if (core_cycle - start > limit_cycles) begin
          stop_run($sformatf("%s: STATUS[%0d] not %0d after %0d cycles (STATUS 0x%08h)", what, bit_index, value,
                             limit_cycles, status));
        end
      end
    endtask

    task automatic wait_idle(input string what);
      wait_status(0, 1'b1, 50_000, what);
    endtask

    // program load, every write must be answered OKAY
    task automatic load_program(input int slot, input int segment, input int words);
      for (int i = 0; i < words; i++) begin
        logic [55:0] insn;
        insn = segment_insn(slot, segment, i);
        write_expect(prog_lo(i), insn[31:0], 4'hf, OKAY, "program load");
        write_expect(prog_hi(i), {8'h00, insn[55:32]}, 4'hf, OKAY, "program load");
      end
      write_expect(REG_PROG_LEN, 32'(segment_prog_len(slot, segment)), 4'hf, OKAY, "program length");
    endtask

    task automatic wait_sent();
      longint start;
      start = core_cycle;
      while (mac_queue.size() != 0 || mac_sent >= 0) begin
        @(posedge clk_core);
        if (core_cycle - start > 200_000) begin
          stop_run("ingress never took the queued packets");
        end
      end
    endtask

    task automatic pause_mac();
      mac_pause = 1'b1;
      while (mac_sent >= 0) begin
        @(posedge clk_core);
      end
      repeat (ADMISSION_SLACK + 4) @(posedge clk_core);
    endtask

    task automatic read_counter(input logic [11:0] address, output int value);
      logic [31:0] data;
      logic [1:0] response;
      read_reg(address, data, response);
      if (response !== OKAY) begin
        fail($sformatf("counter read of 0x%03h answered %s", address, response_name(response)));
      end
      value = int'(data);
    endtask

    // idle point: traffic stopped, pipeline idle, every expected record arrived whole
    task automatic settle(input string what);
      if (mac_sent >= 0 || (mac_queue.size() != 0 && !mac_pause)) begin
        fail("bench: idle point with traffic running");
      end
      while (decide_next < sent_count) begin
        @(posedge clk_core);
      end
      wait_idle(what);
      for (int g = 0; g < group_count; g++) begin
        if (group_open[g]) begin
          fail("bench: uncertain window open at an idle point without counters");
        end
      end
      check_records(what);
    endtask

    // checkpoint: an idle point that also resolves the open window and checks the counters
    task automatic checkpoint(input string what);
      int e;
      int count_admitted;
      int count_discarded;
      int count_captured;
      int count_dropped;
      int count_cut;
      int certain;
      int admitted;
      int discarded;
      int captured;
      int dropped;
      int cut;
      int open;
      if (mac_sent >= 0 || (mac_queue.size() != 0 && !mac_pause)) begin
        fail("bench: checkpoint with traffic running");
      end
      while (decide_next < sent_count) begin
        @(posedge clk_core);
      end
      wait_idle(what);
      e = core_epoch;
      read_counter(REG_COUNT_ADMITTED, count_admitted);
      read_counter(REG_COUNT_DISCARDED, count_discarded);
      read_counter(REG_COUNT_CAPTURED, count_captured);
      read_counter(REG_COUNT_DROPPED, count_dropped);
      read_counter(REG_COUNT_CUT, count_cut);

      // resolve the open window of this epoch
      open = -1;
      for (int g = 0; g < group_count; g++) begin
        if (group_open[g]) begin
          if (group_epoch[g] != e || open >= 0) begin
            fail("bench: uncertain window left open across a reset or beside another");
          end
          open = g;
        end
      end
      if (open >= 0) begin
        certain = 0;
        for (int k = 0; k < epoch_members[e].size(); k++) begin
          if (sent_fate[epoch_members[e][k]] == FATE_ADMIT) begin
            certain++;
          end
        end
        resolve_group(open, count_admitted - certain);
        advance_mapping(e);
      end

      // counters since the core reset
      tally(e, admitted, discarded, captured, dropped, cut);
      if (!epoch_offset_known[e]) begin
        epoch_discard_offset[e] = count_discarded - discarded;
        epoch_offset_known[e] = 1'b1;
        if (epoch_discard_offset[e] < -1 || epoch_discard_offset[e] > 1) begin
          fail($sformatf("%s: COUNT_DISCARDED %0d, expected %0d", what, count_discarded, discarded));
        end else if (epoch_discard_offset[e] != 0) begin
          $display("%0d ps COUNT_DISCARDED counts %0d against the bench for the packet cut by the reset", now_ps(),
                   epoch_discard_offset[e]);
        end
      end else if (count_discarded != discarded + epoch_discard_offset[e]) begin
        fail($sformatf("%s: COUNT_DISCARDED %0d, expected %0d", what, count_discarded,
                       discarded + epoch_discard_offset[e]));
      end
      if (count_admitted != admitted) begin
        fail($sformatf("%s: COUNT_ADMITTED %0d, expected %0d", what, count_admitted, admitted));
      end
      if (count_captured != captured) begin
        fail($sformatf("%s: COUNT_CAPTURED %0d, expected %0d", what, count_captured, captured));
      end
      if (count_dropped != dropped) begin
        fail($sformatf("%s: COUNT_DROPPED %0d, expected %0d", what, count_dropped, dropped));
      end
      if (count_cut != cut) begin
        fail($sformatf("%s: COUNT_CUT %0d, expected %0d", what, count_cut, cut));
      end
      check_records(what);
      $display("%0d ps %s: admitted %0d discarded %0d captured %0d dropped %0d cut %0d, %0d records checked", now_ps(),
               what, count_admitted, count_discarded, count_captured, count_dropped, count_cut, records_checked);
    endtask

    // capture control
    task automatic start_capture(input bit traffic);
      int g;
      g = -1;
      if (traffic) begin
        g = open_group(GROUP_SUFFIX);
        set_admission(ADMISSION_UNSURE, g);
      end
      write_expect(REG_CONTROL, 32'd1, 4'hf, OKAY, "capture enable");
      wait_status(1, 1'b1, 200_000, "capture enable");
      set_admission(ADMISSION_ON, -1);
    endtask

    task automatic stop_capture(input bit traffic);
      if (traffic) begin
        set_admission(ADMISSION_UNSURE, open_group(GROUP_PREFIX));
      end
      write_expect(REG_CONTROL, 32'd0, 4'hf, OKAY, "capture disable");
      wait_status(1, 1'b0, 2_000, "capture disable");
      repeat (ADMISSION_SLACK) @(posedge clk_core);
      set_admission(ADMISSION_OFF, -1);
    endtask

    // resets in mid-traffic
    task automatic assert_async(input longint period);
      #(real'($urandom_range(999)) * real'(period) / 1000.0 * 1ps);
    endtask

    task automatic core_reset_begin();
      drive_rst_core_n = 1'b0;
      -> drive_inputs;
      core_assert_ps = now_ps();
      core_reset_window = 1'b1;
      core_epoch++;
      if (core_epoch >= EPOCH_MAX) begin
        stop_run("bench: too many core resets");
      end
      marker_next = 0;
      core_release_ps = EDGE_NEVER;
    endtask

    // the release goes with the first edge of clk_lite, beside the access
    task automatic core_reset_end();
      @(posedge clk_lite);
      drive_rst_core_n = 1'b1;
      -> drive_inputs;
      core_release_ps = now_ps();
      core_reset_window = 1'b0;
      set_admission(ADMISSION_UNSURE, open_group(GROUP_SUFFIX));
    endtask

    task automatic pulse_core_reset(input int length, input bit enabled);
      logic [31:0] data;
      logic [1:0] response;
      assert_async(core_period_ps);
      core_reset_begin();
      if (length == 0) begin
        core_state_refused("in a core reset");
      end
      repeat (length) @(posedge clk_core);
      fork
        core_reset_end();
        read_reg(REG_COUNT_ADMITTED, data, response);
      join
      if (!((response === SLVERR && data === 32'd0) || (response === OKAY && data === 32'd0))) begin
        fail($sformatf("COUNT_ADMITTED in the first cycle after a core reset: %s 0x%08h",
                       response_name(response), data));
      end
      if (enabled) begin
        wait_status(1, 1'b1, 20_000, "admission after a core reset");
        repeat (ADMISSION_SLACK) @(posedge clk_core);
        set_admission(ADMISSION_ON, -1);
      end else begin
        wait_status(2, 1'b0, 20_000, "end of the core reset");
        set_admission(ADMISSION_OFF, -1);
      end
    endtask

    // accesses to core state while the core reset is held
    task automatic core_state_refused(input string what);
      wait_status(2, 1'b1, 200, {"STATUS ", what});
      read_expect(REG_COUNT_ADMITTED, SLVERR, 32'd0, 32'hffff_ffff, {"counter read ", what});
      read_expect(REG_COUNT_CAPTURED, SLVERR, 32'd0, 32'hffff_ffff, {"counter read ", what});
      read_expect(REG_TIME_LO, SLVERR, 32'd0, 32'hffff_ffff, {"TIME_LO read ", what});
      read_expect(REG_TIME_HI, SLVERR, 32'd0, 32'hffff_ffff, {"TIME_HI read ", what});
      read_expect(prog_lo(4), SLVERR, 32'd0, 32'hffff_ffff, {"program read ", what});
      write_expect(prog_lo(4), 32'd0, 4'hf, SLVERR, {"program write ", what});
      write_expect(prog_hi(4), 32'd0, 4'hf, SLVERR, {"program write ", what});
      write_expect(REG_PROG_LEN, 32'd3, 4'hf, SLVERR, {"PROG_LEN write ", what});
      write_expect(REG_CONTROL, {31'b0, reg_control}, 4'hf, OKAY, {"CONTROL write ", what});
    endtask

    task automatic pulse_lite_reset(input int length, input bit traffic);
      logic [31:0] data;
      logic [1:0] response;
      if (traffic) begin
        set_admission(ADMISSION_UNSURE, open_group(GROUP_PREFIX));
      end
      assert_async(2*core_period_ps);
      drive_rst_lite_n = 1'b0;
      -> drive_inputs;
      repeat (length) @(posedge clk_lite);
      fork
        begin
          @(posedge clk_lite);
          drive_rst_lite_n = 1'b1;
          -> drive_inputs;
          mirror_lite_reset();
        end
        read_reg(REG_CONTROL, data, response);
      join
      if (response !== OKAY || data !== 32'd0) begin
        fail($sformatf("CONTROL in the first cycle after a lite reset: %s 0x%08h", response_name(response), data));
      end
      repeat (ADMISSION_SLACK) @(posedge clk_core);
      set_admission(ADMISSION_OFF, -1);
    endtask

    // the time reset is released at any time, the access goes with the next edge of clk_lite
    task automatic time_reset_begin();
      assert_async(TIME_PERIOD_PS);
      drive_rst_time_n = 1'b0;
      -> drive_inputs;
      note_time_reset_assert();
    endtask

    task automatic time_reset_end();
      assert_async(TIME_PERIOD_PS);
      drive_rst_time_n = 1'b1;
      -> drive_inputs;
      note_time_reset_release();
    endtask

    // register defaults after a lite reset
    task automatic check_lite_defaults(input string what);
      read_expect(REG_CONTROL, OKAY, 32'd0, 32'hffff_ffff, what);
      read_expect(REG_PROG_LEN, OKAY, 32'd1, 32'hffff_ffff, what);
      read_expect(REG_TIME_INC, OKAY, TIME_INC_RESET, 32'hffff_ffff, what);
      read_expect(REG_TIME_SET_LO, OKAY, 32'd0, 32'hffff_ffff, what);
      read_expect(REG_TIME_SET_HI, OKAY, 32'd0, 32'hffff_ffff, what);
    endtask

    // registers that no reset of another domain may change
    task automatic check_mirror(input string what);
      read_expect(REG_CONTROL, OKAY, {31'b0, reg_control}, 32'hffff_ffff, what);
      read_expect(REG_PROG_LEN, OKAY, {25'b0, reg_prog_len}, 32'hffff_ffff, what);
      read_expect(REG_TIME_INC, OKAY, reg_time_inc, 32'hffff_ffff, what);
      read_expect(REG_TIME_SET_LO, OKAY, reg_time_set_lo, 32'hffff_ffff, what);
      read_expect(REG_TIME_SET_HI, OKAY, reg_time_set_hi, 32'hffff_ffff, what);
    endtask

    task automatic check_store(input string what);
      for (int i = 0; i < 64; i++) begin
        if (store_known[i]) begin
          read_expect(prog_lo(i), OKAY, store_mirror[i][31:0], 32'hffff_ffff, what);
          read_expect(prog_hi(i), OKAY, {8'h00, store_mirror[i][55:32]}, 32'hffff_ffff, what);
        end
      end
    endtask

    task automatic time_writes(input int pairs, input string what);
      for (int k = 0; k < pairs; k++) begin
        logic [31:0] inc;
        logic [31:0] low;
        logic [31:0] high;
        inc = 32'h0380_0000 + $urandom_range(32'h00ff_ffff);
        low = $urandom;
        high = $urandom_range(255);
        write_expect(REG_TIME_INC, inc, 4'hf, OKAY, what);
        write_expect(REG_TIME_SET_LO, low, 4'hf, OKAY, what);
        write_expect(REG_TIME_SET_HI, high, 4'hf, OKAY, what);
      end
    endtask

    // power-on: every reset from time 0, released in a random order
    task automatic power_on();
      int order;
      core_epoch = 1;
      marker_next = 0;
      core_reset_window = 1'b1;
      void'(time_epoch_add(1'b0, '0, TIME_INC_RESET, TIME_INC_RESET, EDGE_NEVER, EDGE_NEVER, 0, 0));
      time_reset_epoch = 0;
      time_reset_assert_ps = 0;
      clocks_running = 1'b1;
      repeat (16 + $urandom_range(8)) @(posedge clk_core);
      order = $urandom_range(2);
      for (int k = 0; k < 3; k++) begin
        int which;
        which = (order + k) % 3;
        if (which == 0) begin
          time_reset_end();
        end else if (which == 1) begin
          @(posedge clk_lite);
          drive_rst_lite_n = 1'b1;
          -> drive_inputs;
        end else begin
          @(posedge clk_lite);
          drive_rst_core_n = 1'b1;
          -> drive_inputs;
          core_release_ps = now_ps();
          core_reset_window = 1'b0;
        end
        repeat ($urandom_range(1, 6)) @(posedge clk_core);
      end
      set_admission(ADMISSION_OFF, -1);
      repeat (20) @(posedge clk_core);
      if (marker_next != 4) begin
        repeat (2000) begin
          @(posedge clk_core);
          if (marker_next == 4) begin
            break;
          end
        end
      end
      if (marker_next != 4) begin
        stop_run("the reset markers did not leave after power-on");
      end
    endtask

    // The parser discards up to the first end of packet after a core reset,
    // so one packet goes through with capture disabled before any test.
    task automatic settle_parser();
      queue_packets(0, 1);
      wait_sent();
      checkpoint("power-on");
    endtask

    // one segment of a case at line rate: load, enable, send, stop, check
    task automatic run_segment(input int slot, input int segment, input int words, input bit counters,
                               output int rate);
      int first_sent;
      load_program(slot, segment, words);
      start_capture(1'b0);
      first_sent = sent_count;
      queue_packets(segment_first(slot, segment), segment_count(slot, segment));
      wait_sent();
      rate = rate_per_kcycle(first_sent, sent_count);
      stop_capture(1'b0);
      if (counters) begin
        checkpoint($sformatf("%s segment %0d", case_names[slot], segment));
      end else begin
        settle($sformatf("%s segment %0d", case_names[slot], segment));
      end
    endtask

    task automatic run_all_segments(input int slot, input bit need_rate);
      int rate;
      int lowest;
      lowest = 1000;
      for (int s = 0; s < case_segments(slot); s++) begin
        run_segment(slot, s, segment_prog_len(slot, s), s == case_segments(slot) - 1 || s % 8 == 7, rate);
        if (segment_count(slot, s) >= 64) begin
          if (rate < lowest) begin
            lowest = rate;
          end
          if (need_rate && rate < 500) begin
            fail($sformatf("%s segment %0d (PROG_LEN %0d): %0d packets per 1,000 cycles at line rate", case_names[slot],
                           s, segment_prog_len(slot, s), rate));
          end
          if (need_rate) begin
            $display("%s segment %0d PROG_LEN %0d: %0d packets per 1,000 cycles", case_names[slot], s,
                     segment_prog_len(slot, s), rate);
          end
        end
      end
      $display("%s: lowest line-rate figure over segments of 64 packets or more: %0d", case_names[slot], lowest);
    endtask

    // the bench's own packets at line rate with the program loaded
    task automatic run_built(input int first, input int count, input bit counters, input string what);
      start_capture(1'b0);
      queue_packets(first, count);
      wait_sent();
      stop_capture(1'b0);
      if (counters) begin
        checkpoint(what);
      end else begin
        settle(what);
      end
    endtask

    // program words from lane_program, the others left as they are
    task automatic load_words(input int first, input int last);
      for (int i = first; i <= last; i++) begin
        write_expect(prog_lo(i), lane_program[i][31:0], 4'hf, OKAY, "program load");
        write_expect(prog_hi(i), {8'h00, lane_program[i][55:32]}, 4'hf, OKAY, "program load");
      end
    endtask

    // A pass of P cycles fills lanes 0 to P/2 - 1 only, so a program shorter
    // than 63 words is moved to the end of the store behind a jump from word
    // 0, which keeps its results, and run with PROG_LEN 64 on minimum-size
    // packets at line rate. Each pass then carries 32 windows, and lane l of
    // pass q takes the packet with selector l + q, so that every lane sees
    // as many of the program's selectors (the byte 0 values of its case) as
    // there are passes.
    task automatic sweep_lanes(input int selectors [$], input int loaded_length, input int most_passes,
                               input string what);
      int passes;
      int first;
      int count;
      if (loaded_length < 63) begin
        int shift;
        shift = 64 - lane_length;
        for (int i = lane_length - 1; i >= 0; i--) begin
          lane_program[i + shift] = lane_program[i];
        end
        lane_program[0] = instruction(8'h05, shift - 1);
        for (int i = 1; i < shift; i++) begin
          lane_program[i] = instruction(8'h06, 0);
        end
        lane_length = 64;
        load_words(0, 0);
        load_words(shift, 63);
        write_expect(REG_PROG_LEN, 32'd64, 4'hf, OKAY, "program length");
      end
      passes = min_int(selectors.size(), most_passes);
      first = BUILT_SLOT*CASE_PACKETS + built_count;
      count = 32*passes;
      for (int n = 0; n < count; n++) begin
        int selector;
        selector = selectors[(n % 32 + n / 32) % selectors.size()];
        build_header(selector, $urandom_range(2), $urandom_range(1), 16'h8847, ($urandom_range(3) == 0) ? 6 : 4, 0,
                     5, $urandom_range(255), -1, 64);
        void'(add_built(1'($urandom_range(1))));
      end
      predict_built(first, count);
      run_built(first, count, 1'b0, what);
    endtask

    // word and halfword loads whose last byte lies in the next 8-byte group,
    // which the case programs leave out, folded as the cases fold
    function automatic void unaligned_program();
      int loads [18] = '{7, 15, 23, 31, 39, 47, 55, 5, 14, 22, 29, 38, 45, 54, 7, 23, 39, 55};
      int i;
      lane_program[0] = instruction(8'h20, loads[0]);
      i = 1;
      for (int n = 1; n < 18; n++) begin
        lane_program[i] = instruction(8'h07, 0);
        lane_program[i + 1] = instruction((n < 14) ? 8'h20 : 8'h28, loads[n]);
        lane_program[i + 2] = instruction((n % 2 == 1) ? 8'h0c : 8'hac, 0);
        i += 3;
      end
      lane_program[52] = instruction(8'ha4, 32'h15);
      lane_program[53] = instruction(8'h07, 0);
      lane_program[54] = instruction(8'h74, 16);
      lane_program[55] = instruction(8'hac, 0);
      lane_program[56] = instruction(8'h07, 0);
      lane_program[57] = instruction(8'h74, 8);
      lane_program[58] = instruction(8'hac, 0);
      lane_program[59] = instruction(8'h07, 0);
      lane_program[60] = instruction(8'h64, 10);
      lane_program[61] = instruction(8'hac, 0);
      lane_program[62] = instruction(8'h54, 32'h3003f);
      lane_program[63] = instruction(8'h16, 0);
      lane_length = 64;
    endfunction

    // each directed program of the case, then again in every lane
    task automatic test_opcodes();
      int slot;
      int rate;
      slot = load_case("opcodes");
      settle_parser();
      for (int s = 0; s < case_segments(slot); s++) begin
        int selectors [$];
        run_segment(slot, s, segment_prog_len(slot, s), s % 8 == 7, rate);
        for (int p = segment_first(slot, s); p < segment_first(slot, s) + segment_count(slot, s); p++) begin
          selectors.push_back(int'(case_bytes[packet_offset(p)]));
        end
        take_program(slot, s);
        sweep_lanes(selectors, segment_prog_len(slot, s), 5, $sformatf("opcodes segment %0d in every lane", s));
      end
      unaligned_program();
      load_words(0, 63);
      write_expect(REG_PROG_LEN, 32'd64, 4'hf, OKAY, "program length");
      sweep_lanes('{0, 1, 2, 3, 4, 5, 6, 7}, 64, 8, "unaligned loads in every lane");
      checkpoint("opcodes in every lane");
    endtask

    task automatic test_workload();
      int slot;
      int first_sent;
      int rate;
      slot = load_case("workload");
      settle_parser();
      load_program(slot, 0, 64);
      start_capture(1'b0);
      first_sent = sent_count;
      queue_packets(segment_first(slot, 0), segment_count(slot, 0));
      wait_sent();
      rate = rate_per_kcycle(first_sent, sent_count);
      $display("FIGURE packets_per_kcycle %0d", rate);

      // the middle half of the run, the steady state for power
      $display("FIGURE steady_from_ns %0d", sent_start_ps[first_sent + (sent_count - first_sent) / 4] / 1000);
      $display("FIGURE steady_to_ns %0d", sent_start_ps[first_sent + 3*(sent_count - first_sent) / 4] / 1000);
      if (rate < 500) begin
        fail($sformatf("workload: %0d packets per 1,000 cycles, the specification asks at least 500", rate));
      end
      stop_capture(1'b0);
      checkpoint("workload");
    endtask

    // the bench's own header layers: IPv4 and IPv6 at each of the seven
    // network header starts that tags and labels give, with each bit of both
    // fragment offsets, short and long IPv4 headers, every IPv6 extension
    // header and a non-IP type, and both MPLS types behind 0 to 2 tags
    function automatic int header_family();
      int starts [7][2] = '{'{0, 0}, '{1, 0}, '{2, 0}, '{0, 3}, '{1, 3}, '{1, 4}, '{2, 4}};
      int extensions [6] = '{-1, 0, 43, 60, 51, 44};
      int first;
      first = built_count;
      for (int j = 0; j < 7; j++) begin
        int tags;
        int labels;
        int mpls_type;
        int base;
        tags = starts[j][0];
        labels = starts[j][1];
        mpls_type = (j % 2 == 0) ? 16'h8847 : 16'h8848;
        base = 14 + 4*(tags + labels);
        for (int bit_index = 0; bit_index < 13; bit_index++) begin
          build_header($urandom_range(255), tags, labels, mpls_type, 4, (1 << bit_index) | ($urandom_range(1) << 13),
                       5, $urandom_range(255), -1, base + 28 + $urandom_range(8));
          void'(add_built(1'($urandom_range(1))));
          build_header($urandom_range(255), tags, labels, mpls_type, 6, ((1 << bit_index) << 3) | $urandom_range(1), 5,
                       $urandom_range(255), 44, base + 56 + $urandom_range(8));
          void'(add_built(1'($urandom_range(1))));
        end
        for (int ihl = 4; ihl <= 6; ihl++) begin
          build_header($urandom_range(255), tags, labels, mpls_type, 4, $urandom_range(1) << 14, ihl, $urandom_range(255),
                       -1, base + 4*ihl + 8 + $urandom_range(8));
          void'(add_built(1'($urandom_range(1))));
        end
        foreach (extensions[e]) begin
          build_header($urandom_range(255), tags, labels, mpls_type, 6, 0, 5, $urandom_range(255), extensions[e],
                       base + 68 + $urandom_range(8));
          void'(add_built(1'($urandom_range(1))));
        end
        build_header($urandom_range(255), tags, labels, mpls_type, 0, 0, 5, 0, -1, 60 + $urandom_range(8));
        void'(add_built(1'($urandom_range(1))));
      end
      for (int tags = 0; tags < 3; tags++) begin
        for (int labels = 1; labels < 5; labels++) begin
          for (int m = 0; m < 4; m++) begin
            build_header($urandom_range(255), tags, labels, (m % 2 == 0) ? 16'h8847 : 16'h8848, (m < 2) ? 4 : 6, 0, 5,
                         $urandom_range(255), -1, 14 + 4*(tags + labels) + ((m < 2) ? 28 : 48) + $urandom_range(8));
            void'(add_built(1'($urandom_range(1))));
          end
        end
      end
      return built_count - first;
    endfunction

    // the case's digest programs, three of them also on the bench's own headers
    task automatic test_headers();
      int slot;
      int rate;
      int first;
      int count;
      slot = load_case("headers");
      settle_parser();
      first = BUILT_SLOT*CASE_PACKETS + built_count;
      count = header_family();
      for (int s = 0; s < case_segments(slot); s++) begin
        run_segment(slot, s, segment_prog_len(slot, s), s == case_segments(slot) - 1, rate);
        if (s == 0 || s == 4 || s == 6) begin
          take_program(slot, s);
          predict_built(first, count);
          run_built(first, count, 1'b0, $sformatf("headers segment %0d on the bench's own headers", s));
        end
      end
      checkpoint("headers");
    endtask

    // the case at line rate, then its longest packets with idle cycles
    // between beats, and again with capture disabled, where they are
    // discarded and neither stored nor counted as cut
    task automatic test_limits();
      int slot;
      int longest [$];
      slot = load_case("limits");
      settle_parser();
      run_all_segments(slot, 1'b0);
      for (int p = segment_first(slot, 0); p < segment_first(slot, 0) + segment_count(slot, 0); p++) begin
        if (packet_length(p) >= STORED_MAX - 1) begin
          longest.push_back(p);
        end
      end
      start_capture(1'b0);
      mac_gap_percent = 30;
      foreach (longest[n]) begin
        queue_packets(longest[n], 1);
      end
      wait_sent();
      mac_gap_percent = 0;
      stop_capture(1'b0);
      checkpoint("longest packets with idle cycles");
      foreach (longest[n]) begin
        if (packet_length(longest[n]) > STORED_MAX) begin
          queue_packets(longest[n], 1);
        end
      end
      wait_sent();
      checkpoint("longest packets discarded");
    endtask

    task automatic test_case_segments(input string name, input bit need_rate);
      int slot;
      slot = load_case(name);
      settle_parser();
      run_all_segments(slot, need_rate);
    endtask

    // egress held until ingress stops, then released; every record checked
    task automatic fill_and_release(input int slot, input int packets, input string what);
      int first_sent;
      int beats;
      int held_packets;
      bit queue_fill;
      load_program(slot, 0, segment_prog_len(slot, 0));
      start_capture(1'b0);
      dma_mode = DMA_HOLD;
      first_sent = sent_count;
      queue_cyclic(segment_first(slot, 0), segment_count(slot, 0), $urandom_range(segment_count(slot, 0) - 1),
                   packets);
      while (ingress_stall_run < 400) begin
        @(posedge clk_core);
        if (mac_queue.size() == 0 && mac_sent < 0) begin
          fail($sformatf("%s: ingress took all %0d packets with egress held", what, packets));
          break;
        end
      end
      held_packets = 0;
      beats = 0;
      for (int i = first_sent; i < sent_count; i++) begin
        if (sent_started[i]) begin
          held_packets++;
          beats += packet_beats(sent_packet[i]);
        end
      end
      queue_fill = (beats < 384);
      $display("%0d ps %s: ingress stopped after %0d packets, %0d beats, with egress held", now_ps(), what,
               held_packets, beats);
      if (queue_fill ? (held_packets < META_ENTRIES || held_packets > META_ENTRIES + 64) : (beats > RING_BEATS + 256)) begin
        fail($sformatf("%s: %0d packets and %0d beats taken with egress held, against a ring of %0d beats and a queue of %0d",
                       what, held_packets, beats, RING_BEATS, META_ENTRIES));
      end
      repeat (200) @(posedge clk_core);
      dma_mode = DMA_RANDOM;
      dma_ready_percent = 60;
      wait_sent();
      dma_mode = DMA_READY;
      stop_capture(1'b0);
      checkpoint(what);
    endtask

    // One egress stall of a set number of cycles (m_axis_tready low) in a burst of
    // the workload's minimum-size packets at line rate, after the given number of
    // packets, with 400 more behind it. Ingress must stay ready from the stall to
    // the end of the burst, or must be held at least once.
    task automatic stall_at_line_rate(input int slot, input int cycles, input int leading, input bit held,
                                      input string what);
      longint low_before;
      longint low;
      int first_sent;
      start_capture(1'b0);
      first_sent = sent_count;
      queue_cyclic(segment_first(slot, 0), segment_count(slot, 0), 0, leading + 400);
      while (sent_count - first_sent < leading) begin
        @(posedge clk_core);
      end
      low_before = ingress_ready_low;
      @(posedge clk_core);
      dma_hold_cycles = cycles;
      wait_sent();
      low = ingress_ready_low - low_before;
      $display("%0d ps %s: ingress not ready in %0d cycles from the stall to the end of the burst", now_ps(), what, low);
      if (!held && low != 0) begin
        fail($sformatf("%s: ingress held for %0d cycles by a %0d-cycle egress stall at line rate", what, low, cycles));
      end
      if (held && low == 0) begin
        fail($sformatf("%s: ingress never held by a %0d-cycle egress stall at line rate", what, cycles));
      end
      stop_capture(1'b0);
      checkpoint(what);
    endtask

    task automatic test_backpressure();
      int mixed;
      int workload;
      mixed = load_case("mixed");
      workload = load_case("workload");
      settle_parser();
      fill_and_release(mixed, 600, "ring fill");
      fill_and_release(workload, 600, "queue fill");

      // the specification's stall at four phases of the pass, then a longer one
      load_program(workload, 0, 64);
      for (int k = 0; k < 4; k++) begin
        stall_at_line_rate(workload, 64, 300 + 8*k, 1'b0, $sformatf("egress stall of 64 cycles after %0d packets",
                                                                    300 + 8*k));
      end
      stall_at_line_rate(workload, 500, 300, 1'b1, "egress stall of 500 cycles");

      // random egress stalls at line rate
      load_program(mixed, 0, segment_prog_len(mixed, 0));
      start_capture(1'b0);
      dma_mode = DMA_RANDOM;
      dma_ready_percent = 40;
      queue_cyclic(segment_first(mixed, 0), segment_count(mixed, 0), 0, 800);
      wait_sent();
      dma_mode = DMA_READY;
      stop_capture(1'b0);
      checkpoint("random egress stalls");
    endtask

    task automatic resume_traffic(input int count);
      mac_queue.delete();
      queue_traffic(count);
      mac_pause = 1'b0;
    endtask

    task automatic stop_traffic();
      pause_mac();
      mac_queue.delete();
      mac_pause = 1'b0;
    endtask

    task automatic test_reset_core();
      traffic_slot = load_case("mixed");
      settle_parser();
      load_program(traffic_slot, 0, 64);
      start_capture(1'b0);
      dma_mode = DMA_RANDOM;
      dma_ready_percent = 85;
      for (int round = 0; round < 4; round++) begin
        resume_traffic(3000);
        repeat ($urandom_range(300, 1500)) @(posedge clk_core);
        pulse_core_reset((round == 2) ? 0 : $urandom_range(1, 20), 1'b1);
        repeat (800) @(posedge clk_core);
        stop_traffic();
        checkpoint($sformatf("core reset %0d", round));
        check_mirror("registers after a core reset");
      end
      stop_capture(1'b0);
      checkpoint("end of core resets");
      check_store("program store after core resets");
    endtask

    task automatic test_reset_lite();
      traffic_slot = load_case("mixed");
      settle_parser();
      load_program(traffic_slot, 0, 64);
      dma_mode = DMA_RANDOM;
      dma_ready_percent = 85;
      for (int round = 0; round < 4; round++) begin
        int pairs;
        pairs = 1 + round % 2;
        time_writes(pairs, "time writes before a lite reset");
        write_expect(REG_PROG_LEN, 32'(segment_prog_len(traffic_slot, 0)), 4'hf, OKAY, "program length");
        start_capture(1'b0);
        resume_traffic(3000);
        repeat ($urandom_range(300, 1500)) @(posedge clk_core);
        pulse_lite_reset($urandom_range(1, 20), 1'b1);
        check_lite_defaults("registers after a lite reset");
        if (round % 2 == 1) begin
          // Capture enabled again before the drain ends: the stale copy of
          // PROG_LEN loads the register's default of 1 once the pipeline is
          // idle, so the next packets run instruction 0 alone.
          stop_traffic();
          write_expect(REG_CONTROL, 32'd1, 4'hf, OKAY, "capture enable before the drain ends");
          wait_status(1, 1'b1, 20_000, "admission after the drain");
          set_admission(ADMISSION_ON, -1);
          override_value = (store_mirror[0][55:48] == 8'h06) ? store_mirror[0][17:0] : 18'd0;
          verdict_override = 1'b1;
          resume_traffic(60);
          wait_sent();
          verdict_override = 1'b0;
          stop_capture(1'b0);
        end else begin
          repeat (400) @(posedge clk_core);
          check_time_read("time after a lite reset");
          stop_traffic();
        end
        checkpoint($sformatf("lite reset %0d", round));
        check_time_read("time after a lite reset");
        time_writes(pairs, "time writes after a lite reset");
        check_time_read("time after writes");
      end
      check_store("program store after lite resets");
    endtask

    task automatic test_reset_time();
      traffic_slot = load_case("mixed");
      settle_parser();
      load_program(traffic_slot, 0, 64);
      start_capture(1'b0);
      dma_mode = DMA_RANDOM;
      dma_ready_percent = 85;
      for (int round = 0; round < 4; round++) begin
        int pairs;
        logic [31:0] data;
        logic [1:0] response;
        longint a_ps;
        longint b_ps;
        pairs = 1 + round % 2;
        time_writes(pairs, "time writes before a time reset");
        resume_traffic(3000);
        repeat ($urandom_range(300, 1000)) @(posedge clk_core);
        if (round == 1) begin
          // long reset: time accesses inside it answer SLVERR
          time_reset_begin();
          wait_status(3, 1'b1, 2_000, "time reset status");
          write_expect(REG_TIME_INC, 32'h0500_0000, 4'hf, SLVERR, "TIME_INC write in a time reset");
          write_expect(REG_TIME_SET_HI, 32'h0000_0077, 4'hf, SLVERR, "TIME_SET_HI write in a time reset");
          read_reg(REG_TIME_LO, data, response);
          if (response !== SLVERR) begin
            fail($sformatf("TIME_LO read in a time reset answered %s", response_name(response)));
          end
          time_reset_end();
        end else if (round == 2) begin
          // a write that waits for the time unit when the reset comes
          fork
            lite_write_raw(REG_TIME_INC, 32'h0480_0000, 4'hf, 0, response, a_ps, b_ps);
            begin
              @(posedge clk_lite);
              while (!(s_axil_awvalid && s_axil_awready)) begin
                @(posedge clk_lite);
              end
              void'(time_epoch_add(1'b1, '0, time_inc_unit < 32'h0480_0000 ? time_inc_unit : 32'h0480_0000,
                                   time_inc_unit > 32'h0480_0000 ? time_inc_unit : 32'h0480_0000, edges_upto(now_ps()),
                                   edges_upto(now_ps()) + 40, edges_upto(now_ps()), edges_upto(now_ps()) + 40));
              time_reset_begin();
              repeat ($urandom_range(1, 20)) @(posedge clk_time);
              time_reset_end();
            end
          join
          if (response !== OKAY && response !== SLVERR) begin
            fail("TIME_INC write across a time reset gave no valid response");
          end
          $display("%0d ps TIME_INC write across a time reset answered %s", now_ps(), response_name(response));

          // the register's value after such a refusal is not specified: either is taken
          wait_status(3, 1'b0, 2_000, "end of the time reset");
          read_reg(REG_TIME_INC, data, response);
          if (data !== 32'h0480_0000 && data !== reg_time_inc) begin
            fail($sformatf("TIME_INC register 0x%08h after a write across a time reset", data));
          end
          reg_time_inc = data;
        end else begin
          time_reset_begin();
          repeat ($urandom_range(1, 20)) @(posedge clk_time);
          time_reset_end();
        end

        // an access in the first lite cycle after the release
        if (round % 2 == 0) begin
          lite_write_raw(REG_TIME_SET_HI, 32'h0000_0100, 4'hf, 0, response, a_ps, b_ps);
          if (response !== OKAY && response !== SLVERR) begin
            fail("TIME_SET_HI write after a time reset gave no valid response");
          end
          note_write(REG_TIME_SET_HI, 32'h0000_0100, 4'hf, response, a_ps, b_ps);
        end else begin
          longint r_ps;
          lite_read_raw(REG_TIME_LO, data, response, a_ps, r_ps);
          if (response === OKAY) begin
            if (!time_held({32'd0, data}, a_ps - TIME_LAG_PS - 2*core_period_ps, r_ps)) begin
              fail($sformatf("TIME_LO 0x%08h after a time reset is not a value the counter held", data));
            end
          end else if (response !== SLVERR) begin
            fail("TIME_LO read after a time reset gave no valid response");
          end
        end
        repeat (300) @(posedge clk_core);
        read_expect(REG_TIME_INC, OKAY, reg_time_inc, 32'hffff_ffff, "TIME_INC register after a time reset");
        time_writes(pairs, "time writes after a time reset");
        repeat (300) @(posedge clk_core);
        check_time_read("time after writes");
        stop_traffic();
        checkpoint($sformatf("time reset %0d", round));
      end
      stop_capture(1'b0);
      checkpoint("end of time resets");
    endtask

    // capture stop near chosen pass cycles of a 64-instruction program
    task automatic test_capture_stop();
      int workload;
      int proglen;
      int seg64;
      int seg63;
      workload = load_case("workload");
      proglen = load_case("proglen");
      seg64 = -1;
      seg63 = -1;
      for (int s = 0; s < case_segments(proglen); s++) begin
        if (segment_prog_len(proglen, s) == 64) begin
          seg64 = s;
        end
        if (segment_prog_len(proglen, s) == 63) begin
          seg63 = s;
        end
      end
      if (seg64 < 0 || seg63 < 0) begin
        stop_run("proglen case lacks a segment of 63 or 64 instructions");
      end
      settle_parser();
      for (int k = 0; k < 9; k++) begin
        int offset;
        int mode;
        int slot;
        int segment;
        int first_sent;
        longint t0;
        longint target;
        string what;
        offset = (k % 3 == 0) ? 0 : (k % 3 == 1) ? 20 : 63;
        mode = k / 3;
        slot = (mode == 2 || k % 2 == 1) ? proglen : workload;
        segment = (mode == 2) ? seg63 : (slot == proglen) ? seg64 : 0;
        what = $sformatf("stop %0d (%s, pass cycle %0d)", k,
                         (mode == 0) ? "disable, egress running" : (mode == 1) ? "disable, egress stalled" : "lite reset",
                         offset);
        load_program(slot, segment, 64);
        start_capture(1'b0);
        dma_mode = DMA_READY;
        first_sent = sent_count;
        queue_cyclic(segment_first(slot, segment), segment_count(slot, segment), $urandom_range(200), 600);
        while (sent_count == first_sent || !sent_started[first_sent]) begin
          @(posedge clk_core);
        end
        t0 = sent_start_cycle[first_sent];

        // program port while capture runs
        read_expect(prog_lo(5), SLVERR, 32'd0, 32'hffff_ffff, "program read during capture");
        write_expect(prog_hi(9), 32'h0006_0000, 4'hf, SLVERR, "program write during capture");
        write_expect(prog_lo(9), 32'h0000_ffff, 4'hf, SLVERR, "program write during capture");
        write_expect(REG_PROG_LEN, 32'd2, 4'hf, SLVERR, "PROG_LEN write during capture");

        // aim the write's issue 3 cycles before the chosen pass cycle
        target = t0 + 64*4 + offset - 3;
        while (core_cycle < target - 1) begin
          @(posedge clk_core);
        end
        if (mode < 2) begin
          if (mode == 1) begin
            dma_mode = DMA_HOLD;
          end
          stop_capture(1'b1);
        end else begin
          pulse_lite_reset($urandom_range(1, 20), 1'b1);
        end
        if (mode == 1) begin
          repeat (10_000) @(posedge clk_core);
          dma_mode = DMA_READY;
        end else begin
          repeat (200) @(posedge clk_core);
        end
        stop_traffic();
        checkpoint(what);
        if (mode == 2) begin
          check_lite_defaults("registers after a lite reset");
        end
      end
      load_program(workload, 0, 64);
      check_store("program store after the stops");
    endtask

    task automatic test_registers();
      int slot;
      logic [31:0] data;
      logic [1:0] response;
      logic [1:0] read_response;
      longint a_ps;
      longint b_ps;
      logic [11:0] unmapped [8];
      logic [11:0] read_only [10];
      slot = load_case("workload");
      wait_idle("power-on");

      // reset values
      read_expect(REG_ID, OKAY, ID_VALUE, 32'hffff_ffff, "ID");
      read_expect(REG_CONTROL, OKAY, 32'd0, 32'hffff_ffff, "CONTROL reset value");
      read_expect(REG_STATUS, OKAY, 32'h0000_0001, 32'h0000_001f, "STATUS reset value");
      read_expect(REG_PROG_LEN, OKAY, 32'd1, 32'hffff_ffff, "PROG_LEN reset value");
      read_expect(REG_TIME_INC, OKAY, TIME_INC_RESET, 32'hffff_ffff, "TIME_INC reset value");
      read_expect(REG_TIME_SET_LO, OKAY, 32'd0, 32'hffff_ffff, "TIME_SET_LO reset value");
      read_expect(REG_TIME_SET_HI, OKAY, 32'd0, 32'hffff_ffff, "TIME_SET_HI reset value");
      for (int c = 0; c < 5; c++) begin
        read_expect(REG_COUNT_ADMITTED + 12'(4*c), OKAY, 32'd0, 32'hffff_ffff, "counter reset value");
      end
      check_time_read("time after power-on");

      // address bits [1:0] are ignored
      read_expect(REG_ID | 12'h003, OKAY, ID_VALUE, 32'hffff_ffff, "ID at offset 3");
      write_expect(REG_PROG_LEN | 12'h002, 32'd9, 4'hf, OKAY, "PROG_LEN at offset 0x00e");
      read_expect(REG_PROG_LEN | 12'h001, OKAY, 32'd9, 32'hffff_ffff, "PROG_LEN at offset 0x00d");

      // unmapped offsets and read-only registers
      unmapped = '{12'h01c, 12'h028, 12'h02c, 12'h044, 12'h100, 12'h3fc, 12'h600, 12'hffc};
      for (int k = 0; k < 8; k++) begin
        read_expect(unmapped[k], SLVERR, 32'd0, 32'hffff_ffff, "unmapped read");
        write_expect(unmapped[k], 32'hffff_ffff, 4'hf, SLVERR, "unmapped write");
      end
      read_only = '{REG_ID, REG_STATUS, REG_TIME_LO, REG_TIME_HI, REG_COUNT_ADMITTED, REG_COUNT_DISCARDED,
                    REG_COUNT_CAPTURED, REG_COUNT_DROPPED, REG_COUNT_CUT, REG_ID};
      for (int k = 0; k < 9; k++) begin
        write_expect(read_only[k], 32'h1234_5678, 4'hf, SLVERR, "write to a read-only register");
      end
      read_expect(REG_ID, OKAY, ID_VALUE, 32'hffff_ffff, "ID after writes");
      read_expect(REG_COUNT_ADMITTED, OKAY, 32'd0, 32'hffff_ffff, "COUNT_ADMITTED after a write");

      // write strobes
      write_expect(REG_CONTROL, 32'hffff_ffff, 4'h0, OKAY, "CONTROL without strobes");
      read_expect(REG_CONTROL, OKAY, 32'd0, 32'hffff_ffff, "CONTROL without strobes");
      write_expect(REG_CONTROL, 32'hffff_fffe, 4'hf, OKAY, "CONTROL upper bits");
      read_expect(REG_CONTROL, OKAY, 32'd0, 32'hffff_ffff, "CONTROL upper bits");
      write_expect(REG_PROG_LEN, 32'h0000_0020, 4'h1, OKAY, "PROG_LEN byte 0");
      read_expect(REG_PROG_LEN, OKAY, 32'd32, 32'hffff_ffff, "PROG_LEN byte 0");
      write_expect(REG_PROG_LEN, 32'h0000_0000, 4'he, OKAY, "PROG_LEN upper bytes");
      read_expect(REG_PROG_LEN, OKAY, 32'd32, 32'hffff_ffff, "PROG_LEN upper bytes");
      write_expect(REG_PROG_LEN, 32'd65, 4'hf, SLVERR, "PROG_LEN of 65");
      write_expect(REG_PROG_LEN, 32'd0, 4'hf, SLVERR, "PROG_LEN of 0");
      write_expect(REG_PROG_LEN, 32'd127, 4'hf, SLVERR, "PROG_LEN of 127");
      read_expect(REG_PROG_LEN, OKAY, 32'd32, 32'hffff_ffff, "PROG_LEN after refused writes");
      write_expect(REG_PROG_LEN, 32'd64, 4'hf, OKAY, "PROG_LEN of 64");
      write_expect(REG_PROG_LEN, 32'd1, 4'hf, OKAY, "PROG_LEN of 1");
      read_expect(REG_PROG_LEN, OKAY, 32'd1, 32'hffff_ffff, "PROG_LEN of 1");
      write_expect(REG_TIME_SET_LO, 32'ha1b2_c3d4, 4'h5, OKAY, "TIME_SET_LO bytes 0 and 2");
      read_expect(REG_TIME_SET_LO, OKAY, 32'h00b2_00d4, 32'hffff_ffff, "TIME_SET_LO bytes 0 and 2");
      write_expect(REG_TIME_SET_LO, 32'hffff_ff00, 4'hf, OKAY, "TIME_SET_LO");
      write_expect(REG_TIME_SET_HI, 32'h0000_0001, 4'h1, OKAY, "TIME_SET_HI byte 0");
      read_expect(REG_TIME_SET_HI, OKAY, 32'h0000_0001, 32'hffff_ffff, "TIME_SET_HI byte 0");

      // the counter crosses 2^32 ns shortly after that set: TIME_HI follows TIME_LO
      for (int k = 0; k < 24; k++) begin
        check_time_read("time across the low half's wrap");
      end
      write_expect(REG_TIME_INC, 32'h0512_3456, 4'hf, OKAY, "TIME_INC");
      read_expect(REG_TIME_INC, OKAY, 32'h0512_3456, 32'hffff_ffff, "TIME_INC");
      write_expect(REG_TIME_SET_LO, 32'h0000_1000, 4'hf, OKAY, "TIME_SET_LO");
      write_expect(REG_TIME_SET_HI, 32'h0000_0000, 4'hf, OKAY, "TIME_SET_HI");
      for (int k = 0; k < 4; k++) begin
        check_time_read("time with a fractional increment");
      end

      // a write and a read in the same cycle: the read returns the value after the write
      fork
        lite_write_raw(REG_CONTROL, 32'd1, 4'hf, 0, response, a_ps, b_ps);
        read_reg(REG_CONTROL, data, read_response);
      join
      note_write(REG_CONTROL, 32'd1, 4'hf, response, a_ps, b_ps);
      if (response !== OKAY || read_response !== OKAY || data !== 32'd1) begin
        fail($sformatf("CONTROL write and read together: %s, %s 0x%08h", response_name(response),
                       response_name(read_response), data));
      end
      write_expect(REG_CONTROL, 32'd0, 4'hf, OKAY, "CONTROL");
      wait_idle("after capture enable");
      fork
        lite_write_raw(REG_PROG_LEN, 32'd17, 4'hf, 0, response, a_ps, b_ps);
        read_reg(REG_PROG_LEN, data, read_response);
      join
      note_write(REG_PROG_LEN, 32'd17, 4'hf, response, a_ps, b_ps);
      if (response !== OKAY || read_response !== OKAY || data !== 32'd17) begin
        fail($sformatf("PROG_LEN write and read together: %s, %s 0x%08h", response_name(response),
                       response_name(read_response), data));
      end
      fork
        lite_write_raw(REG_TIME_SET_LO, 32'h5555_aaaa, 4'hf, 0, response, a_ps, b_ps);
        read_reg(REG_TIME_SET_LO, data, read_response);
      join
      note_write(REG_TIME_SET_LO, 32'h5555_aaaa, 4'hf, response, a_ps, b_ps);
      if (response !== OKAY || read_response !== OKAY || data !== 32'h5555_aaaa) begin
        fail($sformatf("TIME_SET_LO write and read together: %s, %s 0x%08h", response_name(response),
                       response_name(read_response), data));
      end
      fork
        lite_write_raw(12'h050, 32'd1, 4'hf, 0, response, a_ps, b_ps);
        read_reg(REG_ID, data, read_response);
      join
      if (response !== SLVERR || read_response !== OKAY || data !== ID_VALUE) begin
        fail("unmapped write beside an ID read answered wrongly");
      end

      // address and data on different cycles, slow response ready
      lite_write_raw(REG_PROG_LEN, 32'd40, 4'hf, 3, response, a_ps, b_ps);
      note_write(REG_PROG_LEN, 32'd40, 4'hf, response, a_ps, b_ps);
      lite_write_raw(REG_PROG_LEN, 32'd41, 4'hf, -2, response, a_ps, b_ps);
      note_write(REG_PROG_LEN, 32'd41, 4'hf, response, a_ps, b_ps);
      lite_slow_ready = 1'b1;
      read_expect(REG_PROG_LEN, OKAY, 32'd41, 32'hffff_ffff, "PROG_LEN after skewed writes");
      for (int k = 0; k < 8; k++) begin
        read_expect(REG_ID, OKAY, ID_VALUE, 32'hffff_ffff, "ID with a slow ready");
        write_expect(REG_TIME_SET_LO, 32'(k), 4'hf, OKAY, "TIME_SET_LO with a slow ready");
      end
      lite_slow_ready = 1'b0;
      check_time_read("time after TIME_SET_LO writes alone");

      // program store: every word written and read back
      for (int i = 0; i < 64; i++) begin
        logic [55:0] word;
        word = 56'({$urandom, $urandom});
        write_expect(prog_lo(i), word[31:0], 4'hf, OKAY, "program write");
        write_expect(prog_hi(i), {8'h00, word[55:32]}, 4'hf, OKAY, "program write");
      end
      check_store("program store read-back");

      // the low word waits for the next high write, at any index
      write_expect(prog_lo(3), 32'hcafe_f00d, 4'hf, OKAY, "held low word");
      read_expect(prog_lo(3), OKAY, store_mirror[3][31:0], 32'hffff_ffff, "low word before its high write");
      write_expect(prog_hi(7), 32'h0006_0102, 4'hf, OKAY, "high word at another index");
      read_expect(prog_lo(7), OKAY, 32'hcafe_f00d, 32'hffff_ffff, "low word taken by another index");
      check_store("program store after the held word");

      // capture enabled: program port and PROG_LEN refuse
      settle_parser();
      load_program(slot, 0, 64);
      start_capture(1'b0);
      read_expect(prog_lo(0), SLVERR, 32'd0, 32'hffff_ffff, "program read with capture enabled");
      read_expect(prog_hi(0), SLVERR, 32'd0, 32'hffff_ffff, "program read with capture enabled");
      write_expect(prog_lo(1), 32'd0, 4'hf, SLVERR, "program write with capture enabled");
      write_expect(prog_hi(1), 32'd0, 4'hf, SLVERR, "program write with capture enabled");
      write_expect(REG_PROG_LEN, 32'd5, 4'hf, SLVERR, "PROG_LEN write with capture enabled");

      // counters read while counting
      queue_packets(segment_first(slot, 0), 1200);
      repeat (200) @(posedge clk_core);
      for (int k = 0; k < 6; k++) begin
        logic [31:0] count;
        longint ar_ps;
        longint r_ps;
        int low;
        int high;
        lite_read_raw(REG_COUNT_ADMITTED, count, response, ar_ps, r_ps);
        low = 0;
        high = 0;
        for (int i = 0; i < sent_count; i++) begin
          if (sent_started[i] && sent_epoch[i] == core_epoch && (i >= decide_next || sent_fate[i] != FATE_DISCARD)) begin
            if (sent_start_ps[i] <= ar_ps - 16*core_period_ps) begin
              low++;
            end
            if (sent_start_ps[i] <= r_ps) begin
              high++;
            end
          end
        end
        if (response !== OKAY || int'(count) < low || int'(count) > high) begin
          fail($sformatf("COUNT_ADMITTED while counting: %s %0d, expected %0d to %0d", response_name(response), count,
                         low, high));
        end
        repeat ($urandom_range(10, 60)) @(posedge clk_core);
      end

      // not idle with capture disabled: egress held keeps the pipeline busy
      // the counting traffic drains first, so that the held packets fit the metadata queue
      wait_sent();
      wait_idle("counting traffic drained");
      dma_mode = DMA_HOLD;
      queue_packets(segment_first(slot, 0), 24);
      wait_sent();
      stop_capture(1'b0);
      read_expect(REG_STATUS, OKAY, 32'h0000_0010, 32'h0000_0013, "STATUS with egress held after capture disable");
      read_expect(prog_lo(2), SLVERR, 32'd0, 32'hffff_ffff, "program read while not idle");
      write_expect(prog_hi(2), 32'd0, 4'hf, SLVERR, "program write while not idle");
      write_expect(REG_PROG_LEN, 32'd5, 4'hf, SLVERR, "PROG_LEN write while not idle");
      dma_mode = DMA_READY;
      checkpoint("counting");
      check_store("program store after refused writes");
      read_expect(REG_PROG_LEN, OKAY, 32'd64, 32'hffff_ffff, "PROG_LEN after refused writes");

      // a long core reset: core state refuses, CONTROL still answers
      core_reset_begin();
      core_state_refused("in a core reset");
      fork
        core_reset_end();
        lite_write_raw(prog_lo(4), 32'h1234_5678, 4'hf, 0, response, a_ps, b_ps);
      join
      if (response === OKAY) begin
        note_write(prog_lo(4), 32'h1234_5678, 4'hf, response, a_ps, b_ps);
      end else if (response !== SLVERR) begin
        fail("program write in the first cycle after a core reset gave no valid response");
      end
      wait_status(2, 1'b0, 2_000, "end of the core reset");
      set_admission(ADMISSION_OFF, -1);
      check_mirror("registers after a core reset");
      check_store("program store after a core reset");
      settle_parser();

      // a long time reset: time registers refuse
      time_reset_begin();
      wait_status(3, 1'b1, 2_000, "time reset status");
      write_expect(REG_TIME_INC, 32'h0400_0000, 4'hf, SLVERR, "TIME_INC write in a time reset");
      read_reg(REG_TIME_SET_LO, data, response);
      if (response !== SLVERR) begin
        fail($sformatf("TIME_SET_LO read in a time reset answered %s", response_name(response)));
      end
      read_expect(REG_ID, OKAY, ID_VALUE, 32'hffff_ffff, "ID in a time reset");
      time_reset_end();
      wait_status(3, 1'b0, 2_000, "end of the time reset");
      check_mirror("registers after a time reset");
      check_time_read("time after a time reset");

      // a long lite reset: the port stays silent, then returns defaults
      drive_rst_lite_n = 1'b0;
      -> drive_inputs;
      repeat (24) @(posedge clk_lite);
      fork
        begin
          @(posedge clk_lite);
          drive_rst_lite_n = 1'b1;
          -> drive_inputs;
          mirror_lite_reset();
        end
        read_reg(REG_ID, data, response);
      join
      if (response !== OKAY || data !== ID_VALUE) begin
        fail("ID read in the first cycle after a lite reset");
      end
      check_lite_defaults("registers after a lite reset");
      check_store("program store after a lite reset");

      // A core reset that lands while a program write or read waits for the
      // core answers SLVERR, or OKAY if the access finished first. After
      // SLVERR the word may hold either value, since the write can reach the
      // store before the reset does.
      for (int k = 0; k < 2; k++) begin
        logic [55:0] previous_word;
        bit known;
        string what;
        what = (k == 0) ? "write" : "read";
        wait_idle("before a program access cut by a core reset");
        previous_word = store_mirror[6];
        known = store_known[6];
        fork
          begin
            if (k == 0) begin
              lite_write_raw(prog_hi(6), 32'h0016_0000, 4'hf, 0, response, a_ps, b_ps);
            end else begin
              lite_read_raw(prog_lo(6), data, response, a_ps, b_ps);
            end
          end
          begin
            @(posedge clk_lite);
            while (!(s_axil_awvalid && s_axil_awready) && !(s_axil_arvalid && s_axil_arready)) begin
              @(posedge clk_lite);
            end
            core_reset_begin();
          end
        join
        $display("%0d ps program %s cut by a core reset answered %s", now_ps(), what, response_name(response));
        if (k == 1 && !(response === SLVERR && data === 32'd0) &&
            !(response === OKAY && (!known || data === previous_word[31:0]))) begin
          fail($sformatf("program read cut by a core reset: %s 0x%08h", response_name(response), data));
        end
        if (k == 0 && response !== OKAY && response !== SLVERR) begin
          fail("program write cut by a core reset gave no valid response");
        end
        repeat (8) @(posedge clk_core);
        core_reset_end();
        wait_status(2, 1'b0, 2_000, "end of the core reset");
        set_admission(ADMISSION_OFF, -1);
        settle_parser();
        if (k == 0) begin
          logic [31:0] high;
          logic [1:0] read_response;
          read_reg(prog_hi(6), high, read_response);
          if (response === OKAY) begin
            note_write(prog_hi(6), 32'h0016_0000, 4'hf, response, a_ps, b_ps);
          end else begin
            $display("%0d ps the refused program write left PROG_HI[6] at 0x%08h", now_ps(), high);
            if (known && high !== {8'h00, previous_word[55:32]} && high !== 32'h0016_0000) begin
              fail($sformatf("PROG_HI[6] is 0x%08h after a write cut by a core reset", high));
            end
            if (high === 32'h0016_0000) begin
              store_mirror[6] = {24'h160000, held_low};
              store_known[6] = known && held_low_known;
            end
          end
        end
      end
      check_store("program store after accesses cut by a core reset");

      // With test_mode high each reset port drives its domain's reset without
      // the synchronizers, so a counter read in the first cycle after a core
      // reset ends finds the core out of reset.
      drive_test_mode = 1'b1;
      -> drive_inputs;
      repeat (4) @(posedge clk_lite);
      core_reset_begin();
      core_state_refused("in a core reset in test mode");
      fork
        core_reset_end();
        read_reg(REG_COUNT_ADMITTED, data, response);
      join
      if (response !== OKAY || data !== 32'd0) begin
        fail($sformatf("COUNT_ADMITTED in the first cycle after a core reset in test mode: %s 0x%08h",
                       response_name(response), data));
      end
      wait_status(2, 1'b0, 200, "end of the core reset in test mode");
      set_admission(ADMISSION_OFF, -1);
      time_reset_begin();
      wait_status(3, 1'b1, 200, "time reset status in test mode");
      time_reset_end();
      wait_status(3, 1'b0, 200, "end of the time reset in test mode");
      drive_rst_lite_n = 1'b0;
      -> drive_inputs;
      repeat (4) @(posedge clk_lite);
      fork
        begin
          @(posedge clk_lite);
          drive_rst_lite_n = 1'b1;
          -> drive_inputs;
          mirror_lite_reset();
        end
        read_reg(REG_ID, data, response);
      join
      if (response !== OKAY || data !== ID_VALUE) begin
        fail("ID read in the first cycle after a lite reset in test mode");
      end
      drive_test_mode = 1'b0;
      -> drive_inputs;
      check_lite_defaults("registers after a lite reset in test mode");
      settle_parser();
      check_time_read("time after resets in test mode");
    endtask

    // random mix of traffic, stalls, resets, stops and register reads
    task automatic test_random();
      bit enabled;
      traffic_slot = load_case("mixed");
      settle_parser();
      load_program(traffic_slot, 0, 64);
      start_capture(1'b0);
      enabled = 1'b1;
      for (int step = 0; step < 10; step++) begin
        int action;
        action = $urandom_range(5);
        mac_gap_percent = ($urandom_range(1) == 0) ? 0 : $urandom_range(1, 40);
        dma_mode = dma_mode_t'($urandom_range(1));
        dma_ready_percent = $urandom_range(30, 100);
        resume_traffic($urandom_range(100, 600));
        repeat ($urandom_range(100, 800)) @(posedge clk_core);
        $display("%0d ps step %0d: action %0d, gaps %0d%%, egress ready %0d%%", now_ps(), step, action,
                 mac_gap_percent, (dma_mode == DMA_READY) ? 100 : dma_ready_percent);
        case (action)
          0: pulse_core_reset($urandom_range(1, 20), enabled);
          1: begin
            pulse_lite_reset($urandom_range(1, 20), enabled);
            enabled = 1'b0;
          end
          2: begin
            time_reset_begin();
            repeat ($urandom_range(1, 20)) @(posedge clk_time);
            time_reset_end();
            repeat (50) @(posedge clk_core);
            time_writes(1 + $urandom_range(1), "time writes after a time reset");
          end
          3: begin
            if (enabled) begin
              stop_capture(1'b1);
              enabled = 1'b0;
            end
          end
          4: check_time_read("time during traffic");
          default: begin
            logic [31:0] status;
            read_status(status);
            if (status[1] !== enabled) begin
              fail($sformatf("STATUS admitting %0d with capture enable %0d", status[1], enabled));
            end
          end
        endcase
        wait_sent();
        stop_traffic();
        dma_mode = DMA_READY;
        mac_gap_percent = 0;
        checkpoint($sformatf("random step %0d", step));
        if (!enabled) begin
          load_program(traffic_slot, 0, 64);
          start_capture(1'b0);
          enabled = 1'b1;
        end
      end
    endtask

  endclass

  sequencer seq = new;

  // every table starts cleared, since gate-level runs fill uninitialised variables at random
  function automatic void clear_tables();
    for (int r = 0; r < 4; r++) begin
      ring_epoch[r] = 0;
      walk_fill[r] = 0;
      walk_record[r] = null;
      walk_remaining[r] = 0;
      walk_broken[r] = 1'b0;
      beat_record[r] = null;
      ring_beat_cycle[r] = 0;
    end
    for (int e = 0; e < EPOCH_MAX; e++) begin
      epoch_mapped[e] = 0;
      epoch_discard_offset[e] = 0;
      epoch_offset_known[e] = 1'b0;
      stamp_walk[e] = 0;
      stamp_have[e] = 1'b0;
      stamp_last[e] = '0;
      stamp_last_ps[e] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      store_known[i] = 1'b0;
      store_mirror[i] = '0;
    end
    for (int i = 0; i < SENT_MAX; i++) begin
      sent_started[i] = 1'b0;
      sent_fate[i] = FATE_DISCARD;
    end
    egress_held_beat = '0;
  endfunction

  // main
  initial begin : main
    int unsigned value;
    real period;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", value)) begin
      seed = value;
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      period_ns = period;
    end
    if ($value$plusargs("cases=%s", case_root)) begin
    end
    void'($urandom(seed));
    clear_tables();
    core_period_ps = longint'(period_ns * 1000.0);
    core_high_ps = (core_period_ps + 1) / 2;
    time_phase_ps = $urandom_range(int'(TIME_PERIOD_PS) - 1);
    $display("test %s seed %0d, core period %0d ps, time clock phase %0d ps", test_name, seed, core_period_ps,
             time_phase_ps);

    // watchdog at about four times each run's length
    case (test_name)
      "opcodes", "random": watchdog_ps = 160_000_000;
      "capture_stop": watchdog_ps = 200_000_000;
      "limits": watchdog_ps = 40_000_000;
      default: watchdog_ps = 80_000_000;
    endcase
    seq.power_on();
    case (test_name)
      "workload": seq.test_workload();
      "headers": seq.test_headers();
      "opcodes": seq.test_opcodes();
      "proglen": seq.test_case_segments("proglen", 1'b1);
      "limits": seq.test_limits();
      "backpressure": seq.test_backpressure();
      "reset_core": seq.test_reset_core();
      "reset_lite": seq.test_reset_lite();
      "reset_time": seq.test_reset_time();
      "capture_stop": seq.test_capture_stop();
      "registers": seq.test_registers();
      "random": seq.test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    test_done = 1'b1;
    $display("%0d ps test %s done in %0d core cycles", now_ps(), test_name, core_cycle);
    $finish;
  end

endmodule
