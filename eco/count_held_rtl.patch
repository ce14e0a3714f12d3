--- a/rtl/pcf_ingress.sv
+++ b/rtl/pcf_ingress.sv
@@ -38,6 +38,7 @@
   output logic                   count_admitted,
   output logic                   count_discarded,
   output logic                   count_cut,
+  output logic                   count_held,
   output logic                   front_busy
 );
 
@@ -204,11 +205,13 @@
       meta_close_valid <= 1'b0;
       count_discarded <= 1'b0;
       count_cut <= 1'b0;
+      count_held <= 1'b0;
     end else begin
       meta_open_valid <= beat_valid & admit;
       meta_close_valid <= close;
       count_discarded <= beat_valid & start & !admit;
       count_cut <= cut;
+      count_held <= s_axis_tvalid & !s_axis_tready;
     end
   end
 
--- a/rtl/pcf_regs.sv
+++ b/rtl/pcf_regs.sv
@@ -37,6 +37,7 @@
   input  logic                  count_captured,
   input  logic                  count_dropped,
   input  logic                  count_cut,
+  input  logic                  count_held,
 
   output logic                  program_request,
   output logic                  program_write,
@@ -57,7 +58,10 @@
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
-  localparam int COUNTERS = 5;
+  localparam int COUNTERS = 6;
+
+  // kept out of pcf_pkg, which is also a source of the hardened tile
+  localparam logic [11:0] REG_COUNT_HELD = 12'h044;
 
   // transaction state, one flag a phase
   logic write_take;
@@ -141,7 +145,7 @@
   assign hit_time_set_high = address == REG_TIME_SET_HI;
   assign hit_time_low = address == REG_TIME_LO;
   assign hit_time_high = address == REG_TIME_HI;
-  assign hit_count = address >= REG_COUNT_ADMITTED && address <= REG_COUNT_CUT;
+  assign hit_count = address >= REG_COUNT_ADMITTED && address <= REG_COUNT_HELD;
   assign hit_program = address[11:9] == REG_PROGRAM[11:9];
   assign program_high = address[2];
 
@@ -151,6 +155,7 @@
       REG_COUNT_CAPTURED: count_value = counter[2];
       REG_COUNT_DROPPED: count_value = counter[3];
       REG_COUNT_CUT: count_value = counter[4];
+      REG_COUNT_HELD: count_value = counter[5];
       default: count_value = counter[0];
     endcase
   end
@@ -389,7 +394,7 @@
   // event counters, cleared by the core reset alone
   logic [COUNTERS-1:0] count_event;
 
-  assign count_event = {count_cut, count_dropped, count_captured, count_discarded, count_admitted};
+  assign count_event = {count_held, count_cut, count_dropped, count_captured, count_discarded, count_admitted};
 
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
     logic        counter_clk;
--- a/rtl/pcf_top.sv
+++ b/rtl/pcf_top.sv
@@ -166,6 +166,7 @@
   logic                    count_admitted;
   logic                    count_discarded;
   logic                    count_cut;
+  logic                    count_held;
   logic                    front_busy;
 
   pcf_ingress u_ingress (
@@ -201,6 +202,7 @@
     .count_admitted  (count_admitted),
     .count_discarded (count_discarded),
     .count_cut       (count_cut),
+    .count_held      (count_held),
     .front_busy      (front_busy)
   );
 
@@ -383,6 +385,7 @@
     .count_captured     (count_captured),
     .count_dropped      (count_dropped),
     .count_cut          (count_cut),
+    .count_held         (count_held),
     .program_request    (program_request),
     .program_write      (program_write),
     .program_index      (program_index),
