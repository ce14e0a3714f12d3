--- a/tb/pcf_tb.sv
+++ b/tb/pcf_tb.sv
@@ -268,6 +268,7 @@
   bit egress_held = 1'b0;
   logic [290:0] egress_held_beat;
   int core_reset_cycles = 0;
+  bit core_released = 1'b0;
   bit dma_seeded = 1'b0;
 
   // traffic source for the reset and random runs
@@ -282,6 +283,21 @@
   int core_first_reads = 0;
   int lite_first_reads = 0;
 
+  // start spacing at line rate, checked while the ring and the queue have room
+  bit spacing_check = 1'b0;
+  string spacing_what = "";
+  longint spacing_first_cycle = -1;
+  int spacing_held = 0;
+  int mac_idle = 0;
+
+  // edges of each reset's own clock since its port fell
+  int core_fall_edges = -1;
+  int lite_fall_edges = -1;
+  int core_fall_offered = 0;
+
+  // egress beats up to each packet start
+  longint sent_start_beats [SENT_MAX];
+
   function automatic longint now_ps();
     return longint'($realtime * 1000.0);
   endfunction
@@ -1390,6 +1406,31 @@
     sent_start_cycle[i] = core_cycle;
     sent_epoch[i] = core_epoch;
     sent_lost[i] = core_reset_window;
+    sent_start_beats[i] = egress_beats;
+    if (spacing_check && spacing_first_cycle < 0) begin
+      spacing_first_cycle = core_cycle;
+    end
+  endfunction
+
+  // While the ring and the queue have room, ingress holds a beat only when it
+  // is a packet start in the cycle after the previous start. Edges are counted
+  // from the burst's first start, edge n.
+  function automatic void check_spacing();
+    string at;
+    at = (spacing_first_cycle < 0) ? "before the first start"
+                                   : $sformatf("at edge n+%0d", core_cycle - spacing_first_cycle);
+    if (mac_beat != 0) begin
+      spacing_held++;
+      if (spacing_held == 1) begin
+        fail($sformatf("%s: ingress held beat %0d of a packet %s", spacing_what, mac_beat, at));
+      end
+    end else if (core_cycle - last_start_cycle >= 2) begin
+      spacing_held++;
+      if (spacing_held == 1) begin
+        fail($sformatf("%s: s_axis_tready low while a packet start waits %s, %0d cycles after the previous start",
+                       spacing_what, at, core_cycle - last_start_cycle));
+      end
+    end
   endfunction
 
   always @(posedge clk_core) begin : mac
@@ -1399,6 +1440,9 @@
       mac_seeded = 1'b1;
     end
     moved = s_axis_tvalid && s_axis_tready;
+    if (spacing_check && s_axis_tvalid && !s_axis_tready && rst_core_n) begin
+      check_spacing();
+    end
     if (!s_axis_tready && rst_core_n) begin
       ingress_ready_low++;
     end
@@ -1421,6 +1465,15 @@
     if (moved || !s_axis_tvalid) begin
       bit gap;
       gap = (mac_gap_percent != 0) && ($urandom_range(99) < mac_gap_percent);
+
+      // a negative entry of the queue is that many idle cycles between packets
+      if (mac_sent < 0 && mac_idle == 0 && mac_queue.size() != 0 && mac_queue[0] < 0 && !mac_pause) begin
+        mac_idle = -mac_queue.pop_front();
+      end
+      if (mac_sent < 0 && mac_idle > 0) begin
+        mac_idle--;
+        gap = 1'b1;
+      end
       if (mac_sent < 0 && mac_queue.size() != 0 && !mac_pause && !gap) begin
         if (sent_count >= SENT_MAX) begin
           stop_run("bench: sent table full");
@@ -1724,6 +1777,7 @@
         end
       end
     end else begin
+      core_released |= core_reset_cycles != 0;
       core_reset_cycles = 0;
     end
     if (clocks_running && core_release_ps != EDGE_NEVER && now_ps() > core_release_ps + 20*core_period_ps) begin
@@ -1739,10 +1793,13 @@
         fail("egress beat changed or withdrawn while stalled");
       end
     end
-    if (m_axis_tvalid && m_axis_tready && rst_core_n) begin
+    // Egress still moves beats at edges 1 to 3 after rst_core_n falls, once the
+    // domain has been out of reset; before its first reset its state is unknown.
+    if (m_axis_tvalid && m_axis_tready && (rst_core_n || (core_released && core_reset_cycles <= 3))) begin
       egress_beat(int'(m_axis_tdest), m_axis_tdata, m_axis_tkeep, m_axis_tlast);
     end
-    egress_held = m_axis_tvalid && !m_axis_tready && rst_core_n;
+    // a power-on with the resets apart starts from a random state, so egress is judged from the first core reset
+    egress_held = m_axis_tvalid && !m_axis_tready && rst_core_n && core_release_ps != EDGE_NEVER;
     if (!m_axis_tready) begin
       egress_stall_cycle = core_cycle;
     end
@@ -1775,6 +1832,74 @@
     end
   end
 
+  // The domain's reset follows its port through a synchronizer and two more
+  // flip-flops, so logic sees it from the third edge of its clock after the
+  // port falls to the fourth edge after the port rises. No port may be ready
+  // at those edges. Each model gives, at an edge, whether the logic in the
+  // domain takes the edge in reset, and the edges since the port fell.
+  bit core_port_dropped = 1'b0;
+  bit [3:0] core_reset_chain = '1;
+  bit lite_port_dropped = 1'b0;
+  bit [3:0] lite_reset_chain = '1;
+
+  always @(negedge rst_core_n) begin
+    core_port_dropped = 1'b1;
+    core_fall_edges = 0;
+  end
+
+  always @(negedge rst_lite_n) begin
+    lite_port_dropped = 1'b1;
+    lite_fall_edges = 0;
+  end
+
+  // chain bits, first to last: synchronizer stages 1 and 2, then the two flip-flops
+  function automatic bit reset_chain_edge(ref bit [3:0] chain, ref bit dropped, input logic port);
+    bit in_force;
+    if (dropped || !port) begin
+      chain[1:0] = 2'b00;
+    end
+    in_force = !chain[3];
+    chain = {chain[2:0], port === 1'b1};
+    dropped = 1'b0;
+    return in_force;
+  endfunction
+
+  always @(posedge clk_core) begin : core_reset_ready
+    bit in_force;
+    in_force = reset_chain_edge(core_reset_chain, core_port_dropped, rst_core_n);
+    if (core_fall_edges >= 0) begin
+      core_fall_edges++;
+      if (core_fall_edges == 3 && s_axis_tvalid) begin
+        core_fall_offered++;
+      end
+      if (in_force && !test_mode && s_axis_tready !== 1'b0) begin
+        fail($sformatf("s_axis_tready high at clk_core edge %0d after rst_core_n fell, with the core's reset in force",
+                       core_fall_edges));
+      end
+      if (!in_force && core_fall_edges > 2) begin
+        core_fall_edges = -1;
+      end
+    end
+  end
+
+  always @(posedge clk_lite) begin : lite_reset_ready
+    bit in_force;
+    in_force = reset_chain_edge(lite_reset_chain, lite_port_dropped, rst_lite_n);
+    if (lite_fall_edges >= 0) begin
+      lite_fall_edges++;
+      if (in_force && !test_mode &&
+          (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
+           s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)) begin
+        fail($sformatf("register port ready or valid at clk_lite edge %0d after rst_lite_n fell, with the lite reset in force (awready %b wready %b arready %b bvalid %b rvalid %b)",
+                       lite_fall_edges, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid,
+                       s_axil_rvalid));
+      end
+      if (!in_force && lite_fall_edges > 2) begin
+        lite_fall_edges = -1;
+      end
+    end
+  end
+
   // counts since the core reset, as the bench knows them
   function automatic void tally(int e, output int admitted, output int discarded, output int captured,
                                 output int dropped, output int cut);
@@ -2201,6 +2326,29 @@
       end
     endtask
 
+    // A line-rate burst in which no beat may wait, and after which COUNT_HELD
+    // must read as it stood before. The count before is the bench's own, which
+    // every checkpoint holds the register to, so that the burst starts without
+    // a read in front of it.
+    task automatic spacing_begin(input string what, output int held);
+      held = int'(held_count);
+      spacing_what = what;
+      spacing_first_cycle = -1;
+      spacing_held = 0;
+      spacing_check = 1'b1;
+    endtask
+
+    task automatic spacing_end(input int held_before);
+      int held_after;
+      spacing_check = 1'b0;
+      read_held({spacing_what, ": after the burst"}, 1'b0, held_after);
+      $display("%0d ps %s: %0d held cycles, COUNT_HELD %0d before the burst and %0d after", now_ps(),
+               spacing_what, spacing_held, held_before, held_after);
+      if (held_after != held_before) begin
+        fail($sformatf("%s: COUNT_HELD rose by %0d over a line-rate burst", spacing_what, held_after - held_before));
+      end
+    endtask
+
     // idle point: traffic stopped, pipeline idle, every expected record arrived whole
     task automatic settle(input string what);
       if (mac_sent >= 0 || (mac_queue.size() != 0 && !mac_pause)) begin
@@ -2546,6 +2694,74 @@
       end
     endtask
 
+    // Power-on with the resets apart, from a random state: every reset port
+    // high for 12 cycles, then the core and time resets together, then the lite
+    // reset alone. The register port stays idle with bready and rready low until
+    // the lite reset ends, so no response may follow. Egress is held until the
+    // core reset acts, because outputs mean nothing before it.
+    task automatic power_on_apart();
+      int lite_edge;
+      bit answered;
+      dma_mode = DMA_HOLD;
+      clocks_running = 1'b1;
+      repeat (12) @(posedge clk_core);
+
+      // core and time resets
+      core_reset_begin();
+      drive_rst_time_n = 1'b0;
+      -> drive_inputs;
+      note_time_reset_assert();
+      repeat (20) @(posedge clk_core);
+      @(posedge clk_lite);
+      drive_rst_core_n = 1'b1;
+      drive_rst_time_n = 1'b1;
+      -> drive_inputs;
+      note_time_reset_release();
+      core_release_ps = now_ps();
+      core_reset_window = 1'b0;
+      dma_mode = DMA_READY;
+
+      // lite reset alone
+      repeat (40) @(posedge clk_core);
+      assert_async(2*core_period_ps);
+      drive_rst_lite_n = 1'b0;
+      -> drive_inputs;
+      repeat (10) @(posedge clk_lite);
+      @(posedge clk_lite);
+      drive_rst_lite_n = 1'b1;
+      drive_bready = 1'b1;
+      drive_rready = 1'b1;
+      -> drive_inputs;
+      mirror_lite_reset();
+      answered = 1'b0;
+      for (lite_edge = 1; lite_edge <= 40; lite_edge++) begin
+        @(posedge clk_lite);
+        if (!answered && (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)) begin
+          answered = 1'b1;
+          fail($sformatf("power-on with the resets apart: response at clk_lite edge %0d after the lite reset with no access taken (bvalid %b bresp %s, rvalid %b rresp %s rdata 0x%08h)",
+                         lite_edge, s_axil_bvalid, response_name(s_axil_bresp), s_axil_rvalid,
+                         response_name(s_axil_rresp), s_axil_rdata));
+        end
+      end
+      drive_bready = 1'b0;
+      drive_rready = 1'b0;
+      -> drive_inputs;
+      read_expect(REG_ID, OKAY, ID_VALUE, 32'hffff_ffff, "ID after power-on with the resets apart");
+
+      set_admission(ADMISSION_OFF, -1);
+      if (marker_next != 4) begin
+        repeat (2000) begin
+          @(posedge clk_core);
+          if (marker_next == 4) begin
+            break;
+          end
+        end
+      end
+      if (marker_next != 4) begin
+        stop_run("the reset markers did not leave after power-on");
+      end
+    endtask
+
     // The parser discards up to the first end of packet after a core reset,
     // so one packet goes through with capture disabled before any test.
     task automatic settle_parser();
@@ -2556,13 +2772,20 @@
 
     // one segment of a case at line rate: load, enable, send, stop, check
     task automatic run_segment(input int slot, input int segment, input int words, input bit counters,
-                               output int rate);
+                               output int rate, input bit spacing = 1'b0);
       int first_sent;
+      int held_before;
       load_program(slot, segment, words);
       start_capture(1'b0);
+      if (spacing) begin
+        spacing_begin($sformatf("%s segment %0d (PROG_LEN %0d)", case_names[slot], segment, words), held_before);
+      end
       first_sent = sent_count;
       queue_packets(segment_first(slot, segment), segment_count(slot, segment));
       wait_sent();
+      if (spacing) begin
+        spacing_end(held_before);
+      end
       rate = rate_per_kcycle(first_sent, sent_count);
       stop_capture(1'b0);
       if (counters) begin
@@ -2577,7 +2800,8 @@
       int lowest;
       lowest = 1000;
       for (int s = 0; s < case_segments(slot); s++) begin
-        run_segment(slot, s, segment_prog_len(slot, s), s == case_segments(slot) - 1 || s % 8 == 7, rate);
+        run_segment(slot, s, segment_prog_len(slot, s), s == case_segments(slot) - 1 || s % 8 == 7, rate,
+                    need_rate && segment_count(slot, s) >= 64);
         if (segment_count(slot, s) >= 64) begin
           if (rate < lowest) begin
             lowest = rate;
@@ -2711,13 +2935,16 @@
       int slot;
       int first_sent;
       int rate;
+      int held_before;
       slot = load_case("workload");
       settle_parser();
       load_program(slot, 0, 64);
       start_capture(1'b0);
+      spacing_begin("workload", held_before);
       first_sent = sent_count;
       queue_packets(segment_first(slot, 0), segment_count(slot, 0));
       wait_sent();
+      spacing_end(held_before);
       rate = rate_per_kcycle(first_sent, sent_count);
       $display("FIGURE packets_per_kcycle %0d", rate);
 
@@ -2729,6 +2956,47 @@
       end
       stop_capture(1'b0);
       checkpoint("workload");
+      odd_spacing(slot);
+    endtask
+
+    // The bench's own packets at line rate with the workload's program. An
+    // idle span before a packet, or a packet of 3 beats or more, comes once
+    // every five packets, and an odd span or beat count shifts the later
+    // starts by one cycle.
+    task automatic odd_spacing(input int slot);
+      int idle_spans [6] = '{1, 3, 5, 2, 4, 6};
+      int beat_counts [6] = '{3, 5, 7, 4, 6, 3};
+      int first;
+      int count;
+      int held_before;
+      int order [$];
+      first = BUILT_SLOT*CASE_PACKETS + built_count;
+      count = 240;
+      for (int n = 0; n < count; n++) begin
+        int kind;
+        int size;
+        kind = (n % 5 == 4) ? (n / 5) % 12 : -1;
+        size = 64;
+        if (kind >= 0 && kind % 2 == 0) begin
+          order.push_back(-idle_spans[kind / 2]);
+        end else if (kind >= 0) begin
+          size = 32*(beat_counts[kind / 2] - 1) + $urandom_range(1, 32);
+        end
+        build_header($urandom_range(255), $urandom_range(1), 0, 16'h8847, 4, 0, 5, ($urandom_range(1) == 0) ? 6 : 17,
+                     -1, size);
+        order.push_back(add_built(1'($urandom_range(1))));
+      end
+      take_program(slot, 0);
+      predict_built(first, count);
+      start_capture(1'b0);
+      spacing_begin("odd start spacing", held_before);
+      foreach (order[k]) begin
+        mac_queue.push_back(order[k]);
+      end
+      wait_sent();
+      spacing_end(held_before);
+      stop_capture(1'b0);
+      checkpoint("odd start spacing");
     endtask
 
     // the bench's own header layers: IPv4 and IPv6 at each of the seven
@@ -2842,6 +3110,126 @@
       run_all_segments(slot, need_rate);
     endtask
 
+    task automatic test_proglen();
+      test_case_segments("proglen", 1'b1);
+      unequal_records(40, 56, 400);
+      unequal_records(33, 63, 400);
+    endtask
+
+    // 64-byte packets at line rate whose capture lengths alternate between two
+    // values on ring 0, by bit 0 of byte 0. With records of 32 bytes on average,
+    // egress must move one beat in every cycle of the burst's middle half, to
+    // within one pair of records at the ends, and ingress must never wait.
+    task automatic unequal_records(input int short_capture, input int long_capture, input int packets);
+      string what;
+      int first;
+      int first_sent;
+      int held_before;
+      int a;
+      int b;
+      longint cycles;
+      longint beats;
+      what = $sformatf("records of %0d and %0d bytes", RECORD_HEADER + short_capture, RECORD_HEADER + long_capture);
+      lane_program[0] = instruction(8'h30, 0);
+      lane_program[1] = {8'h45, 8'd0, 8'd1, 32'd1};
+      lane_program[2] = instruction(8'h06, long_capture);
+      lane_program[3] = instruction(8'h06, short_capture);
+      lane_length = 4;
+      load_words(0, 3);
+      write_expect(REG_PROG_LEN, 32'd4, 4'hf, OKAY, "program length");
+      first = BUILT_SLOT*CASE_PACKETS + built_count;
+      for (int n = 0; n < packets; n++) begin
+        build_header(n % 2, $urandom_range(1), 0, 16'h8847, 4, 0, 5, 17, -1, 64);
+        void'(add_built(1'($urandom_range(1))));
+      end
+      predict_built(first, packets);
+      start_capture(1'b0);
+      spacing_begin(what, held_before);
+      first_sent = sent_count;
+      queue_packets(first, packets);
+      wait_sent();
+      spacing_end(held_before);
+      a = first_sent + packets / 4;
+      b = first_sent + 3*packets / 4;
+      cycles = sent_start_cycle[b] - sent_start_cycle[a];
+      beats = sent_start_beats[b] - sent_start_beats[a];
+      $display("%0d ps %s: %0d egress beats in the %0d cycles of the burst's middle half", now_ps(), what, beats,
+               cycles);
+      if (beats < cycles - 4) begin
+        fail($sformatf("%s: egress moved %0d beats in %0d cycles at line rate (%0d a 1,000 cycles), one a cycle expected",
+                       what, beats, cycles, (beats * 1000) / cycles));
+      end
+      stop_capture(1'b0);
+      checkpoint(what);
+    endtask
+
+    // 64-byte packets at line rate that take their ring from byte 4 and their
+    // capture length from byte 5 (ldb [4]; and #3; lsh #16; tax; ldb [5]; or x;
+    // ret a). Capture lengths come in pairs, c then 96 - c with c from 32 to 64,
+    // or 56 and 40 in turn, so that records of 48 to 80 bytes average 64 bytes.
+    // Egress must move one beat in every cycle of the burst's middle half and
+    // ingress must never wait.
+    task automatic paired_records(input bit random_pairs, input bit random_rings, input int packets);
+      string what;
+      int first;
+      int first_sent;
+      int held_before;
+      int capture;
+      int ring;
+      int a;
+      int b;
+      longint cycles;
+      longint beats;
+      what = random_pairs ? "capture lengths c and 96 - c" : "capture lengths 56 and 40";
+      what = {what, random_rings ? " on random rings" : " on ring 1"};
+      lane_program[0] = instruction(8'h30, 4);
+      lane_program[1] = instruction(8'h54, 3);
+      lane_program[2] = instruction(8'h64, 16);
+      lane_program[3] = instruction(8'h07, 0);
+      lane_program[4] = instruction(8'h30, 5);
+      lane_program[5] = instruction(8'h4c, 0);
+      lane_program[6] = instruction(8'h16, 0);
+      lane_length = 7;
+      load_words(0, 6);
+      write_expect(REG_PROG_LEN, 32'd7, 4'hf, OKAY, "program length");
+
+      // packets
+      first = BUILT_SLOT*CASE_PACKETS + built_count;
+      for (int n = 0; n < packets; n++) begin
+        if (n % 2 == 0) begin
+          capture = random_pairs ? $urandom_range(32, 64) : 56;
+        end else begin
+          capture = 96 - capture;
+        end
+        ring = random_rings ? $urandom_range(3) : 1;
+        build_header($urandom_range(255), $urandom_range(1), 0, 16'h8847, 4, 0, 5, 17, -1, 64);
+        built_buffer[4] = 8'({6'($urandom_range(63)), 2'(ring)});
+        built_buffer[5] = 8'(capture);
+        void'(add_built(1'($urandom_range(1))));
+      end
+      predict_built(first, packets);
+
+      // burst
+      start_capture(1'b0);
+      spacing_begin(what, held_before);
+      first_sent = sent_count;
+      queue_packets(first, packets);
+      wait_sent();
+      spacing_end(held_before);
+      a = first_sent + packets / 4;
+      b = first_sent + 3*packets / 4;
+      cycles = sent_start_cycle[b] - sent_start_cycle[a];
+      beats = sent_start_beats[b] - sent_start_beats[a];
+      $display("%0d ps %s: %0d egress beats in the %0d cycles of the burst's middle half", now_ps(), what, beats,
+               cycles);
+      if (beats < cycles - 4) begin
+        fail($sformatf("%s: egress moved %0d beats in %0d cycles at line rate (%0d a 1,000 cycles), one a cycle expected",
+                       what, beats, cycles, (beats * 1000) / cycles));
+      end
+      stop_capture(1'b0);
+      checkpoint(what);
+    endtask
+
     // egress held until ingress stops, then released; every record checked
     task automatic fill_and_release(input int slot, input int packets, input string what);
       int first_sent;
@@ -2953,6 +3341,11 @@
       end
       stall_at_line_rate(workload, 500, 300, 1'b1, "egress stall of 500 cycles");
 
+      // records of unequal length that average 64 bytes, egress never stalled
+      paired_records(1'b1, 1'b0, 2000);
+      paired_records(1'b1, 1'b1, 1000);
+      paired_records(1'b0, 1'b1, 1000);
+
       // random egress stalls at line rate
       load_program(mixed, 0, segment_prog_len(mixed, 0));
       start_capture(1'b0);
@@ -3031,6 +3424,24 @@
       stop_traffic();
       checkpoint("core reset with ingress held");
 
+      // core resets at line rate with egress always ready, so that a beat
+      // waits at the third clk_core edge after the port falls
+      dma_mode = DMA_READY;
+      for (int k = 0; k < 4; k++) begin
+        int offered;
+        offered = core_fall_offered;
+        resume_traffic(3000);
+        repeat ($urandom_range(200, 400)) @(posedge clk_core);
+        pulse_core_reset($urandom_range(1, 20), 1'b1);
+        repeat (400) @(posedge clk_core);
+        stop_traffic();
+        checkpoint($sformatf("core reset %0d at line rate", k));
+        if (core_fall_offered == offered) begin
+          fail($sformatf("core reset %0d at line rate: no beat waited at the third edge", k));
+        end
+      end
+      dma_mode = DMA_RANDOM;
+
       stop_capture(1'b0);
       checkpoint("end of core resets");
       check_store("program store after core resets");
@@ -3258,6 +3669,297 @@
       check_store("program store after the stops");
     endtask
 
+    // Capture disabled and the pipeline idle, then 64-byte packets back to
+    // back, which are only discarded. Program and PROG_LEN writes and program
+    // reads at random moments of the stream must be taken, and STATUS must
+    // show the pipeline idle and not admitting. Starts fall on every second
+    // clk_core edge, so the stream keeps its phase against clk_lite, and one
+    // idle cycle after every 40 packets turns it over.
+    task automatic program_writes_under_traffic(input int slot);
+      string what;
+      int first_sent;
+      int writes;
+      int reads;
+      int program_reads;
+      int refused;
+      int busy;
+      int wrong;
+      string first_refusal;
+      string first_busy;
+      string first_wrong;
+      what = "capture disabled under line-rate traffic";
+      read_expect(REG_STATUS, OKAY, 32'h0000_0001, 32'h0000_001f, {"STATUS before ", what});
+      write_expect(prog_lo(5), $urandom, 4'hf, OKAY, {"PROG_LO[5] write before ", what});
+      first_sent = sent_count;
+      for (int k = 0; k < 1500; k++) begin
+        if (k % 40 == 39) begin
+          mac_queue.push_back(-1);
+        end
+        mac_queue.push_back(segment_first(slot, 0) + k);
+      end
+      while (sent_count == first_sent || !sent_started[first_sent]) begin
+        @(posedge clk_core);
+      end
+      writes = 0;
+      reads = 0;
+      program_reads = 0;
+      refused = 0;
+      busy = 0;
+      wrong = 0;
+      while (writes < 40 || reads < 20 || program_reads < 10) begin
+        logic [1:0] response;
+        logic [31:0] data;
+        logic [11:0] address;
+        int pick;
+        repeat ($urandom_range(0, 7)) @(posedge clk_core);
+        pick = $urandom_range((40 - writes) + (20 - reads) + (10 - program_reads) - 1);
+        if (pick >= (40 - writes) + (20 - reads)) begin
+          read_reg(prog_hi(5), data, response);
+          program_reads++;
+          if (response !== OKAY || data !== {8'h00, store_mirror[5][55:32]}) begin
+            wrong++;
+            if (wrong == 1) begin
+              first_wrong = $sformatf("%s 0x%08h against 0x%08h", response_name(response), data,
+                                      {8'h00, store_mirror[5][55:32]});
+            end
+          end
+        end else if (pick < 40 - writes) begin
+          address = ($urandom_range(1) == 0) ? REG_PROG_LEN : prog_hi(5);
+          data = (address == REG_PROG_LEN) ? 32'($urandom_range(1, 64)) : {8'h00, 24'($urandom)};
+          write_reg(address, data, 4'hf, response);
+          writes++;
+          if (response !== OKAY) begin
+            refused++;
+            if (refused == 1) begin
+              first_refusal = $sformatf("0x%08h to 0x%03h answered %s", data, address, response_name(response));
+            end
+          end
+        end else begin
+          read_reg(REG_STATUS, data, response);
+          reads++;
+          if (response !== OKAY || (data & 32'h0000_001f) !== 32'h0000_0001) begin
+            busy++;
+            if (busy == 1) begin
+              first_busy = $sformatf("%s 0x%08h", response_name(response), data);
+            end
+          end
+        end
+      end
+      if (mac_queue.size() == 0 && mac_sent < 0) begin
+        fail($sformatf("%s: the stream ended before the last access", what));
+      end
+      $display("%0d ps %s: %0d of %0d writes refused, %0d of %0d STATUS reads not 0x01, %0d of %0d PROG_HI[5] reads wrong",
+               now_ps(), what, refused, writes, busy, reads, wrong, program_reads);
+      if (refused != 0) begin
+        fail($sformatf("%s: %0d of %0d PROG_LEN and PROG_HI[5] writes refused, the first write %s", what, refused,
+                       writes, first_refusal));
+      end
+      if (busy != 0) begin
+        fail($sformatf("%s: %0d of %0d STATUS reads not 0x01 under mask 0x1f, the first %s", what, busy, reads,
+                       first_busy));
+      end
+      if (wrong != 0) begin
+        fail($sformatf("%s: %0d of %0d PROG_HI[5] reads refused or wrong, the first %s", what, wrong, program_reads,
+                       first_wrong));
+      end
+      stop_traffic();
+      checkpoint(what);
+      read_expect(REG_PROG_LEN, OKAY, {25'b0, reg_prog_len}, 32'hffff_ffff, {"PROG_LEN after ", what});
+      check_store({"program store after ", what});
+    endtask
+
+    // A host that the lite reset does not reach makes one access across the
+    // reset, a TIME_SET_LO write or an ID read. Counting the clk_lite edges
+    // after rst_lite_n falls as 1, 2, 3, the slave takes nothing and raises no
+    // valid from edge 3 until the domain leaves reset, at the fourth edge after
+    // the release. A late access is raised after edge 1 with its response
+    // ready high. An early one is raised before the fall, so that its address
+    // is taken by edge 2, and the host holds its response ready low until the
+    // release. Such an access must get SLVERR, read data 0, at the first edge
+    // after the domain leaves reset (edge R+5 or R+6, R the release), before
+    // an ID read raised at the release is taken.
+    task automatic lite_reset_access(input bit write, input bit early, input int length);
+      string what;
+      int lite_edge;
+      int release_edge;
+      int taken_edge;
+      int answered_edge;
+      int seen_edge;
+      int next_taken_edge;
+      int next_answered_edge;
+      bit next_raised;
+      logic [31:0] value;
+      logic [31:0] data;
+      logic [31:0] next_data;
+      logic [1:0] response;
+      logic [1:0] next_response;
+      what = write ? "TIME_SET_LO write" : "ID read";
+      if (early) begin
+        what = {"early ", what, " raised before the fall of rst_lite_n"};
+      end else begin
+        what = {"late ", what, " raised after the fall of rst_lite_n"};
+      end
+      value = $urandom;
+      release_edge = 2 + length;
+      taken_edge = -100;
+      answered_edge = -100;
+      seen_edge = -100;
+      next_taken_edge = -100;
+      next_answered_edge = -100;
+      next_raised = 1'b0;
+      @(posedge clk_lite);
+      lite_edge = early ? -1 : 0;
+      if (early) begin
+        lite_raise(write, value, 1'b0);
+        @(posedge clk_lite);
+        lite_edge = 0;
+        lite_take(write, lite_edge, taken_edge);
+      end
+      assert_async(2*core_period_ps);
+      drive_rst_lite_n = 1'b0;
+      -> drive_inputs;
+      while (lite_edge < release_edge + 40 && (answered_edge < 0 || (next_raised && next_answered_edge < 0))) begin
+        @(posedge clk_lite);
+        lite_edge++;
+
+        // responses, then addresses, as the slave presents them at this edge
+        if (taken_edge != -100 && answered_edge < 0) begin
+          if (seen_edge < 0 && lite_edge > release_edge + 4 && (write ? s_axil_bvalid : s_axil_rvalid) === 1'b1) begin
+            seen_edge = lite_edge;
+          end
+          if ((write ? (s_axil_bvalid && s_axil_bready) : (s_axil_rvalid && s_axil_rready)) === 1'b1) begin
+            answered_edge = lite_edge;
+            response = write ? s_axil_bresp : s_axil_rresp;
+            data = s_axil_rdata;
+            if (write) begin
+              drive_bready = 1'b0;
+            end else if (!next_raised) begin
+              drive_rready = 1'b0;
+            end
+            -> drive_inputs;
+          end
+        end else if (next_taken_edge >= 0 && next_answered_edge < 0 && (s_axil_rvalid && s_axil_rready) === 1'b1) begin
+          next_answered_edge = lite_edge;
+          next_response = s_axil_rresp;
+          next_data = s_axil_rdata;
+          drive_rready = 1'b0;
+          -> drive_inputs;
+        end
+        if (taken_edge == -100) begin
+          lite_take(write, lite_edge, taken_edge);
+        end else if (next_raised && next_taken_edge < 0 && (s_axil_arvalid && s_axil_arready) === 1'b1) begin
+          next_taken_edge = lite_edge;
+          drive_arvalid = 1'b0;
+          -> drive_inputs;
+        end
+
+        // the late access goes up after edge 1, the release at edge R
+        if (!early && lite_edge == 1) begin
+          lite_raise(write, value, 1'b1);
+        end
+        if (lite_edge == release_edge) begin
+          drive_rst_lite_n = 1'b1;
+          mirror_lite_reset();
+          if (early) begin
+            drive_bready = 1'b1;
+            drive_rready = 1'b1;
+            if (taken_edge != -100 && taken_edge <= 2) begin
+              drive_araddr = REG_ID;
+              drive_arvalid = 1'b1;
+              next_raised = 1'b1;
+            end
+          end
+          -> drive_inputs;
+        end
+      end
+      drive_awvalid = 1'b0;
+      drive_wvalid = 1'b0;
+      drive_arvalid = 1'b0;
+      drive_bready = 1'b0;
+      drive_rready = 1'b0;
+      -> drive_inputs;
+      $display("%0d ps %s: released at clk_lite edge %0d, taken at %s, response raised after the reset at %s and taken at %s",
+               now_ps(), what, release_edge, edge_name(taken_edge), edge_name(seen_edge), edge_name(answered_edge));
+
+      // outcome
+      if (taken_edge == -100) begin
+        fail($sformatf("%s: not taken by clk_lite edge %0d, released at %0d", what, lite_edge, release_edge));
+        return;
+      end
+      if (taken_edge >= 3 && taken_edge <= release_edge + 4) begin
+        fail($sformatf("%s: taken at clk_lite edge %0d after rst_lite_n fell, with the lite reset in force", what,
+                       taken_edge));
+      end
+      if (answered_edge < 0) begin
+        fail($sformatf("%s: taken at clk_lite edge %0d after rst_lite_n fell and never answered", what, taken_edge));
+        return;
+      end
+      if (taken_edge <= 2 && answered_edge > 2) begin
+        if (response !== SLVERR || (!write && data !== 32'd0)) begin
+          fail($sformatf("%s: taken at clk_lite edge %0d and answered %s 0x%08h after the reset, SLVERR with data 0 expected",
+                         what, taken_edge, response_name(response), data));
+        end
+        if (seen_edge != release_edge + 5 && seen_edge != release_edge + 6) begin
+          fail($sformatf("%s: response raised after the reset at clk_lite edge %s, released at edge %0d", what,
+                         edge_name(seen_edge), release_edge));
+        end
+        if (next_raised && (next_taken_edge < seen_edge || next_answered_edge < 0 || next_response !== OKAY ||
+                            next_data !== ID_VALUE)) begin
+          fail($sformatf("%s: the next ID read was taken at clk_lite edge %s with the response raised at %s, and answered %s 0x%08h",
+                         what, edge_name(next_taken_edge), edge_name(seen_edge), response_name(next_response),
+                         next_data));
+        end
+        if (write) begin
+          logic [1:0] read_response;
+          read_reg(REG_TIME_SET_LO, data, read_response);
+          if (data !== 32'd0 && data !== value) begin
+            fail($sformatf("%s: TIME_SET_LO 0x%08h, 0 or 0x%08h expected", what, data, value));
+          end
+          reg_time_set_lo = data;
+        end
+      end else if (response !== OKAY || (!write && data !== ID_VALUE)) begin
+        fail($sformatf("%s: taken at clk_lite edge %0d and answered %s 0x%08h", what, taken_edge,
+                       response_name(response), data));
+      end else if (write) begin
+        note_write(REG_TIME_SET_LO, value, 4'hf, response, 0, 0);
+      end
+    endtask
+
+    function automatic string edge_name(int lite_edge);
+      return (lite_edge == -100) ? "none" : $sformatf("%0d", lite_edge);
+    endfunction
+
+    // an access of lite_reset_access goes up, with its response ready
+    task automatic lite_raise(input bit write, input logic [31:0] value, input bit ready);
+      if (write) begin
+        drive_awaddr = REG_TIME_SET_LO;
+        drive_wdata = value;
+        drive_wstrb = 4'hf;
+        drive_awvalid = 1'b1;
+        drive_wvalid = 1'b1;
+        drive_bready = ready;
+      end else begin
+        drive_araddr = REG_ID;
+        drive_arvalid = 1'b1;
+        drive_rready = ready;
+      end
+      -> drive_inputs;
+    endtask
+
+    // the address of an access of lite_reset_access taken at this edge
+    task automatic lite_take(input bit write, input int lite_edge, inout int taken_edge);
+      if (write && (s_axil_awvalid && s_axil_awready) !== (s_axil_wvalid && s_axil_wready)) begin
+        fail("register write across a lite reset: address and data taken in different cycles");
+      end
+      if ((write ? (s_axil_awvalid && s_axil_awready) : (s_axil_arvalid && s_axil_arready)) === 1'b1) begin
+        taken_edge = lite_edge;
+        drive_awvalid = 1'b0;
+        drive_wvalid = 1'b0;
+        drive_arvalid = 1'b0;
+        -> drive_inputs;
+      end
+    endtask
+
     task automatic test_registers();
       int slot;
       logic [31:0] data;
@@ -3460,6 +4162,7 @@
       checkpoint("counting");
       check_store("program store after refused writes");
       read_expect(REG_PROG_LEN, OKAY, 32'd64, 32'hffff_ffff, "PROG_LEN after refused writes");
+      program_writes_under_traffic(slot);
 
       // a long core reset: core state refuses, CONTROL still answers
       core_reset_begin();
@@ -3518,6 +4221,12 @@
       check_lite_defaults("registers after a lite reset");
       check_store("program store after a lite reset");
 
+      // accesses across a lite reset, raised after its fall or taken before edge 3
+      for (int k = 0; k < 8; k++) begin
+        lite_reset_access(k % 2 == 0, k >= 4, $urandom_range(4, 20));
+        check_mirror("registers after an access across a lite reset");
+      end
+
       // A core reset that lands while a program write or read waits for the
       // core answers SLVERR, or OKAY if the access finished first. After
       // SLVERR the word may hold either value, since the write can reach the
@@ -3746,12 +4455,23 @@
       "limits": watchdog_ps = 40_000_000;
       default: watchdog_ps = 80_000_000;
     endcase
-    seq.power_on();
+    // the lite reset run powers on with every reset port high
+    if (test_name == "reset_lite") begin
+      drive_rst_core_n = 1'b1;
+      drive_rst_lite_n = 1'b1;
+      drive_rst_time_n = 1'b1;
+      rst_core_n = 1'b1;
+      rst_lite_n = 1'b1;
+      rst_time_n = 1'b1;
+      seq.power_on_apart();
+    end else begin
+      seq.power_on();
+    end
     case (test_name)
       "workload": seq.test_workload();
       "headers": seq.test_headers();
       "opcodes": seq.test_opcodes();
-      "proglen": seq.test_case_segments("proglen", 1'b1);
+      "proglen": seq.test_proglen();
       "limits": seq.test_limits();
       "backpressure": seq.test_backpressure();
       "reset_core": seq.test_reset_core();
