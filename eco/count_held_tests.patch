--- a/model/pcf_model.py
+++ b/model/pcf_model.py
@@ -363,3 +363,36 @@
               + (sequence & WORD_MASK).to_bytes(4, "little")
               + (stamp & ((1 << 64) - 1)).to_bytes(8, "little"))
     return header + body
+
+
+# COUNT_HELD
+
+def core_in_reset(port_low, test_mode=False):
+    """Whether the core's own reset is asserted in each clk_core cycle.
+
+    port_low[k] is true when rst_core_n was low at any time in cycle k, the
+    edge that ends it included. The synchronizer and its two further
+    flip-flops assert the core's reset two cycles after the port and release
+    it four cycles after, so cycle k is in reset when the port was low in any
+    of cycles k - 4 to k - 2. With test_mode the port drives the reset directly.
+    """
+    if test_mode:
+        return [bool(low) for low in port_low]
+    return [any(port_low[max(0, k - 4):max(0, k - 1)]) for k in range(len(port_low))]
+
+
+def held_count(valid, ready, in_reset, count=0):
+    """COUNT_HELD after each clk_core cycle, from the count before the first.
+
+    A cycle in which the core is in reset clears the count. Any other cycle
+    with tvalid high and tready low adds one, and the count wraps at 32 bits.
+    The register shows the count after cycle k in cycle k + 2.
+    """
+    counts = []
+    for held_valid, held_ready, reset in zip(valid, ready, in_reset):
+        if reset:
+            count = 0
+        elif held_valid and not held_ready:
+            count = (count + 1) & WORD_MASK
+        counts.append(count)
+    return counts
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -600,6 +600,31 @@
         assemble("top: ld #0\nja top")
 
 
+# COUNT_HELD
+
+def test_held_counts_valid_without_ready():
+    valid = [1, 1, 0, 1, 1, 0]
+    ready = [0, 1, 0, 0, 0, 1]
+    assert model.held_count(valid, ready, [False] * 6) == [1, 1, 1, 2, 3, 3]
+
+
+def test_held_cleared_through_the_reset_synchronizer():
+    port_low = [False, False, True, False, False, False, False, False, False]
+    in_reset = model.core_in_reset(port_low)
+    assert in_reset == [False, False, False, False, True, True, True, False, False]
+    assert model.held_count([1] * 9, [0] * 9, in_reset) == [1, 2, 3, 4, 0, 0, 0, 1, 2]
+
+
+def test_held_reset_follows_the_port_in_test_mode():
+    port_low = [False, True, True, False, False]
+    assert model.core_in_reset(port_low, test_mode=True) == [False, True, True, False, False]
+    assert model.held_count([1] * 5, [0] * 5, model.core_in_reset(port_low, test_mode=True), count=7) == [8, 0, 0, 1, 2]
+
+
+def test_held_wraps_at_32_bits():
+    assert model.held_count([1, 1], [0, 0], [False, False], count=0xFFFFFFFF) == [0, 1]
+
+
 # generated cases
 
 def test_committed_cases_match_the_generator(tmp_path):
--- a/tb/pcf_tb_pkg.sv
+++ b/tb/pcf_tb_pkg.sv
@@ -26,6 +26,10 @@
   localparam int WALK_BYTES = 128;
   localparam logic [31:0] IFINDEX_OFFSET = 32'hffff_f008;
 
+  // COUNT_HELD of release 1.1, whose offset pcf_pkg does not hold
+  localparam logic [11:0] REG_COUNT_HELD = 12'h044;
+  localparam int HELD_HISTORY = 1024;
+
   // response codes
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
--- a/tb/pcf_tb.sv
+++ b/tb/pcf_tb.sv
@@ -274,6 +274,14 @@
   int traffic_slot;
   int traffic_next = 0;
 
+  // COUNT_HELD as the model counts it, with its value in each recent core cycle
+  bit core_port_fell = 1'b0;
+  bit [4:1] core_port_low_past = '1;
+  logic [31:0] held_count = '0;
+  logic [31:0] held_history [HELD_HISTORY];
+  int core_first_reads = 0;
+  int lite_first_reads = 0;
+
   function automatic longint now_ps();
     return longint'($realtime * 1000.0);
   endfunction
@@ -1447,6 +1455,33 @@
     end
   endfunction
 
+  // The core's reset is asserted in a cycle when the port was low in any of
+  // the cycles two to four before it, the reach of the synchronizer and its
+  // two further flip-flops, or with test_mode high when the port is low at
+  // the cycle's end. A cycle in reset clears the count, and any other with
+  // tvalid high and tready low adds one.
+  always @(negedge rst_core_n) begin
+    core_port_fell = 1'b1;
+  end
+
+  always @(posedge clk_core) begin : held_model
+    bit port_low;
+    bit in_reset;
+    logic [31:0] next;
+    port_low = !rst_core_n || core_port_fell;
+    core_port_fell = 1'b0;
+    in_reset = test_mode ? !rst_core_n : |core_port_low_past[4:2];
+    next = held_count;
+    if (in_reset) begin
+      next = '0;
+    end else if (s_axis_tvalid && !s_axis_tready) begin
+      next = held_count + 32'd1;
+    end
+    held_count <= next;
+    held_history[(core_cycle + 1) % HELD_HISTORY] <= next;
+    core_port_low_past <= {core_port_low_past[3:1], port_low};
+  end
+
   // the bench's own packets, kept in their own slot with the windows of the
   // bench's walk and the verdicts of the bench's lane for the program loaded
   int built_count = 0;
@@ -2123,6 +2158,49 @@
       value = int'(data);
     endtask
 
+    // A COUNT_HELD read must give the model's count of a cycle from the one
+    // before the address is taken to the data, since the count is two cycles
+    // behind the port. A refusal with data 0 is taken where the core may
+    // still be in reset.
+    task automatic read_held(input string what, input bit may_refuse, output int value);
+      logic [31:0] data;
+      logic [1:0] response;
+      longint ar_ps;
+      longint r_ps;
+      longint last;
+      longint first;
+      logic [31:0] low;
+      logic [31:0] high;
+      lite_read_raw(REG_COUNT_HELD, data, response, ar_ps, r_ps);
+      last = core_cycle;
+      first = last - (r_ps - ar_ps + core_period_ps / 2) / core_period_ps - 1;
+      value = int'(data);
+      if (may_refuse && response === SLVERR && data === 32'd0) begin
+        return;
+      end
+      if (response !== OKAY) begin
+        fail($sformatf("%s: COUNT_HELD read answered %s", what, response_name(response)));
+        return;
+      end
+      if (last - first >= HELD_HISTORY) begin
+        fail($sformatf("%s: COUNT_HELD read took %0d cycles", what, last - first));
+        return;
+      end
+      low = held_history[first % HELD_HISTORY];
+      high = low;
+      for (longint c = first + 1; c <= last; c++) begin
+        if (held_history[c % HELD_HISTORY] < low) begin
+          low = held_history[c % HELD_HISTORY];
+        end
+        if (held_history[c % HELD_HISTORY] > high) begin
+          high = held_history[c % HELD_HISTORY];
+        end
+      end
+      if (data < low || data > high) begin
+        fail($sformatf("%s: COUNT_HELD %0d, expected %0d to %0d", what, data, low, high));
+      end
+    endtask
+
     // idle point: traffic stopped, pipeline idle, every expected record arrived whole
     task automatic settle(input string what);
       if (mac_sent >= 0 || (mac_queue.size() != 0 && !mac_pause)) begin
@@ -2148,6 +2226,7 @@
       int count_captured;
       int count_dropped;
       int count_cut;
+      int count_held;
       int certain;
       int admitted;
       int discarded;
@@ -2168,6 +2247,7 @@
       read_counter(REG_COUNT_CAPTURED, count_captured);
       read_counter(REG_COUNT_DROPPED, count_dropped);
       read_counter(REG_COUNT_CUT, count_cut);
+      read_held(what, 1'b0, count_held);
 
       // resolve the open window of this epoch
       open = -1;
@@ -2218,8 +2298,9 @@
         fail($sformatf("%s: COUNT_CUT %0d, expected %0d", what, count_cut, cut));
       end
       check_records(what);
-      $display("%0d ps %s: admitted %0d discarded %0d captured %0d dropped %0d cut %0d, %0d records checked", now_ps(),
-               what, count_admitted, count_discarded, count_captured, count_dropped, count_cut, records_checked);
+      $display("%0d ps %s: admitted %0d discarded %0d captured %0d dropped %0d cut %0d held %0d, %0d records checked",
+               now_ps(), what, count_admitted, count_discarded, count_captured, count_dropped, count_cut, count_held,
+               records_checked);
     endtask
 
     // capture control
@@ -2276,20 +2357,29 @@
     task automatic pulse_core_reset(input int length, input bit enabled);
       logic [31:0] data;
       logic [1:0] response;
+      int value;
       assert_async(core_period_ps);
       core_reset_begin();
       if (length == 0) begin
         core_state_refused("in a core reset");
       end
       repeat (length) @(posedge clk_core);
-      fork
-        core_reset_end();
-        read_reg(REG_COUNT_ADMITTED, data, response);
-      join
-      if (!((response === SLVERR && data === 32'd0) || (response === OKAY && data === 32'd0))) begin
-        fail($sformatf("COUNT_ADMITTED in the first cycle after a core reset: %s 0x%08h",
-                       response_name(response), data));
+      if (core_first_reads % 2 == 0) begin
+        fork
+          core_reset_end();
+          read_reg(REG_COUNT_ADMITTED, data, response);
+        join
+        if (!((response === SLVERR && data === 32'd0) || (response === OKAY && data === 32'd0))) begin
+          fail($sformatf("COUNT_ADMITTED in the first cycle after a core reset: %s 0x%08h",
+                         response_name(response), data));
+        end
+      end else begin
+        fork
+          core_reset_end();
+          read_held("COUNT_HELD in the first cycle after a core reset", 1'b1, value);
+        join
       end
+      core_first_reads++;
       if (enabled) begin
         wait_status(1, 1'b1, 20_000, "admission after a core reset");
         repeat (ADMISSION_SLACK) @(posedge clk_core);
@@ -2305,6 +2395,7 @@
       wait_status(2, 1'b1, 200, {"STATUS ", what});
       read_expect(REG_COUNT_ADMITTED, SLVERR, 32'd0, 32'hffff_ffff, {"counter read ", what});
       read_expect(REG_COUNT_CAPTURED, SLVERR, 32'd0, 32'hffff_ffff, {"counter read ", what});
+      read_expect(REG_COUNT_HELD, SLVERR, 32'd0, 32'hffff_ffff, {"counter read ", what});
       read_expect(REG_TIME_LO, SLVERR, 32'd0, 32'hffff_ffff, {"TIME_LO read ", what});
       read_expect(REG_TIME_HI, SLVERR, 32'd0, 32'hffff_ffff, {"TIME_HI read ", what});
       read_expect(prog_lo(4), SLVERR, 32'd0, 32'hffff_ffff, {"program read ", what});
@@ -2317,6 +2408,7 @@
     task automatic pulse_lite_reset(input int length, input bit traffic);
       logic [31:0] data;
       logic [1:0] response;
+      int value;
       if (traffic) begin
         set_admission(ADMISSION_UNSURE, open_group(GROUP_PREFIX));
       end
@@ -2324,18 +2416,31 @@
       drive_rst_lite_n = 1'b0;
       -> drive_inputs;
       repeat (length) @(posedge clk_lite);
-      fork
-        begin
-          @(posedge clk_lite);
-          drive_rst_lite_n = 1'b1;
-          -> drive_inputs;
-          mirror_lite_reset();
+      if (lite_first_reads % 2 == 0) begin
+        fork
+          begin
+            @(posedge clk_lite);
+            drive_rst_lite_n = 1'b1;
+            -> drive_inputs;
+            mirror_lite_reset();
+          end
+          read_reg(REG_CONTROL, data, response);
+        join
+        if (response !== OKAY || data !== 32'd0) begin
+          fail($sformatf("CONTROL in the first cycle after a lite reset: %s 0x%08h", response_name(response), data));
         end
-        read_reg(REG_CONTROL, data, response);
-      join
-      if (response !== OKAY || data !== 32'd0) begin
-        fail($sformatf("CONTROL in the first cycle after a lite reset: %s 0x%08h", response_name(response), data));
+      end else begin
+        fork
+          begin
+            @(posedge clk_lite);
+            drive_rst_lite_n = 1'b1;
+            -> drive_inputs;
+            mirror_lite_reset();
+          end
+          read_held("COUNT_HELD in the first cycle after a lite reset", 1'b0, value);
+        join
       end
+      lite_first_reads++;
       repeat (ADMISSION_SLACK) @(posedge clk_core);
       set_admission(ADMISSION_OFF, -1);
     endtask
@@ -2742,6 +2847,7 @@
       int first_sent;
       int beats;
       int held_packets;
+      int value;
       bit queue_fill;
       load_program(slot, 0, segment_prog_len(slot, 0));
       start_capture(1'b0);
@@ -2756,6 +2862,12 @@
           break;
         end
       end
+      if (ingress_stall_run >= 400) begin
+        read_held({what, ": ingress held"}, 1'b0, value);
+        if (value < 400) begin
+          fail($sformatf("%s: COUNT_HELD %0d after 400 held cycles", what, value));
+        end
+      end
       held_packets = 0;
       beats = 0;
       for (int i = first_sent; i < sent_count; i++) begin
@@ -2789,7 +2901,11 @@
       longint low_before;
       longint low;
       int first_sent;
+      int held_before;
+      int held_stall;
+      int held_after;
       start_capture(1'b0);
+      read_held({what, ": before the burst"}, 1'b0, held_before);
       first_sent = sent_count;
       queue_cyclic(segment_first(slot, 0), segment_count(slot, 0), 0, leading + 400);
       while (sent_count - first_sent < leading) begin
@@ -2798,15 +2914,24 @@
       low_before = ingress_ready_low;
       @(posedge clk_core);
       dma_hold_cycles = cycles;
+      read_held({what, ": at the stall"}, 1'b0, held_stall);
       wait_sent();
       low = ingress_ready_low - low_before;
-      $display("%0d ps %s: ingress not ready in %0d cycles from the stall to the end of the burst", now_ps(), what, low);
+      read_held({what, ": after the burst"}, 1'b0, held_after);
+      $display("%0d ps %s: ingress not ready in %0d cycles from the stall to the end of the burst, COUNT_HELD %0d, %0d and %0d",
+               now_ps(), what, low, held_before, held_stall, held_after);
       if (!held && low != 0) begin
         fail($sformatf("%s: ingress held for %0d cycles by a %0d-cycle egress stall at line rate", what, low, cycles));
       end
       if (held && low == 0) begin
         fail($sformatf("%s: ingress never held by a %0d-cycle egress stall at line rate", what, cycles));
       end
+      if (!held && held_after != held_stall) begin
+        fail($sformatf("%s: COUNT_HELD rose by %0d with ingress never held", what, held_after - held_stall));
+      end
+      if (held && held_after == held_stall) begin
+        fail($sformatf("%s: COUNT_HELD did not rise with ingress held", what));
+      end
       stop_capture(1'b0);
       checkpoint(what);
     endtask
@@ -2853,6 +2978,8 @@
     endtask
 
     task automatic test_reset_core();
+      int value;
+      int held_before;
       traffic_slot = load_case("mixed");
       settle_parser();
       load_program(traffic_slot, 0, 64);
@@ -2868,6 +2995,42 @@
         checkpoint($sformatf("core reset %0d", round));
         check_mirror("registers after a core reset");
       end
+
+      // Ingress held by an egress stall, then a core reset with records in
+      // flight and the MAC between packets: COUNT_HELD starts again from 0.
+      dma_mode = DMA_HOLD;
+      resume_traffic(3000);
+      while (ingress_stall_run < 200) begin
+        @(posedge clk_core);
+      end
+      read_held("ingress held before a core reset", 1'b0, held_before);
+      if (held_before < 200) begin
+        fail($sformatf("COUNT_HELD %0d after 200 held cycles", held_before));
+      end
+      dma_mode = DMA_RANDOM;
+      pause_mac();
+      pulse_core_reset($urandom_range(1, 20), 1'b1);
+      read_held("after a core reset in mid-traffic", 1'b0, value);
+      $display("%0d ps COUNT_HELD %0d with ingress held, %0d after a core reset with records in flight", now_ps(),
+               held_before, value);
+      if (value != 0) begin
+        fail($sformatf("COUNT_HELD %0d after a core reset with ingress idle", value));
+      end
+      stop_traffic();
+      checkpoint("core reset after ingress held");
+
+      // The core reset comes while ingress is held and the MAC is in mid-packet,
+      // so the cycle before the reset sets the held pulse, which the reset must clear.
+      dma_mode = DMA_HOLD;
+      resume_traffic(3000);
+      while (ingress_stall_run < 200) begin
+        @(posedge clk_core);
+      end
+      pulse_core_reset($urandom_range(1, 20), 1'b1);
+      dma_mode = DMA_RANDOM;
+      stop_traffic();
+      checkpoint("core reset with ingress held");
+
       stop_capture(1'b0);
       checkpoint("end of core resets");
       check_store("program store after core resets");
@@ -2923,8 +3086,9 @@
       start_capture(1'b0);
       dma_mode = DMA_RANDOM;
       dma_ready_percent = 85;
-      for (int round = 0; round < 4; round++) begin
+      for (int round = 0; round < 5; round++) begin
         int pairs;
+        int value;
         logic [31:0] data;
         logic [1:0] response;
         longint a_ps;
@@ -2980,7 +3144,9 @@
         end
 
         // an access in the first lite cycle after the release
-        if (round % 2 == 0) begin
+        if (round == 4) begin
+          read_held("COUNT_HELD in the first cycle after a time reset", 1'b0, value);
+        end else if (round % 2 == 0) begin
           lite_write_raw(REG_TIME_SET_HI, 32'h0000_0100, 4'hf, 0, response, a_ps, b_ps);
           if (response !== OKAY && response !== SLVERR) begin
             fail("TIME_SET_HI write after a time reset gave no valid response");
@@ -3100,7 +3266,8 @@
       longint a_ps;
       longint b_ps;
       logic [11:0] unmapped [8];
-      logic [11:0] read_only [10];
+      logic [11:0] read_only [11];
+      int value;
       slot = load_case("workload");
       wait_idle("power-on");
 
@@ -3112,7 +3279,7 @@
       read_expect(REG_TIME_INC, OKAY, TIME_INC_RESET, 32'hffff_ffff, "TIME_INC reset value");
       read_expect(REG_TIME_SET_LO, OKAY, 32'd0, 32'hffff_ffff, "TIME_SET_LO reset value");
       read_expect(REG_TIME_SET_HI, OKAY, 32'd0, 32'hffff_ffff, "TIME_SET_HI reset value");
-      for (int c = 0; c < 5; c++) begin
+      for (int c = 0; c < 6; c++) begin
         read_expect(REG_COUNT_ADMITTED + 12'(4*c), OKAY, 32'd0, 32'hffff_ffff, "counter reset value");
       end
       check_time_read("time after power-on");
@@ -3123,14 +3290,14 @@
       read_expect(REG_PROG_LEN | 12'h001, OKAY, 32'd9, 32'hffff_ffff, "PROG_LEN at offset 0x00d");
 
       // unmapped offsets and read-only registers
-      unmapped = '{12'h01c, 12'h028, 12'h02c, 12'h044, 12'h100, 12'h3fc, 12'h600, 12'hffc};
+      unmapped = '{12'h01c, 12'h028, 12'h02c, 12'h048, 12'h100, 12'h3fc, 12'h600, 12'hffc};
       for (int k = 0; k < 8; k++) begin
         read_expect(unmapped[k], SLVERR, 32'd0, 32'hffff_ffff, "unmapped read");
         write_expect(unmapped[k], 32'hffff_ffff, 4'hf, SLVERR, "unmapped write");
       end
       read_only = '{REG_ID, REG_STATUS, REG_TIME_LO, REG_TIME_HI, REG_COUNT_ADMITTED, REG_COUNT_DISCARDED,
-                    REG_COUNT_CAPTURED, REG_COUNT_DROPPED, REG_COUNT_CUT, REG_ID};
-      for (int k = 0; k < 9; k++) begin
+                    REG_COUNT_CAPTURED, REG_COUNT_DROPPED, REG_COUNT_CUT, REG_COUNT_HELD, REG_ID};
+      for (int k = 0; k < 10; k++) begin
         write_expect(read_only[k], 32'h1234_5678, 4'hf, SLVERR, "write to a read-only register");
       end
       read_expect(REG_ID, OKAY, ID_VALUE, 32'hffff_ffff, "ID after writes");
@@ -3321,7 +3488,13 @@
         fail($sformatf("TIME_SET_LO read in a time reset answered %s", response_name(response)));
       end
       read_expect(REG_ID, OKAY, ID_VALUE, 32'hffff_ffff, "ID in a time reset");
-      time_reset_end();
+      fork
+        time_reset_end();
+        begin
+          @(posedge rst_time_n);
+          read_held("COUNT_HELD in the first cycle after a time reset", 1'b0, value);
+        end
+      join
       wait_status(3, 1'b0, 2_000, "end of the time reset");
       check_mirror("registers after a time reset");
       check_time_read("time after a time reset");
