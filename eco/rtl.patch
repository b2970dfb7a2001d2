diff -ru a/rtl/apb_core_regs.sv b/rtl/apb_core_regs.sv
--- a/rtl/apb_core_regs.sv	2026-12-21 09:21:35.082257525 +0000
+++ b/rtl/apb_core_regs.sv	2026-12-21 09:21:40.697329422 +0000
@@ -38,7 +38,8 @@
   input  logic [9:0]   tx_next_seq,
   input  logic [9:0]   rx_expected_seq,
 
-  input  logic [11:0]  count_events
+  input  logic [11:0]  count_events,
+  input  logic [3:0]   lane_overflow
 );
 
   // --------------------------------------------------------------------------
@@ -52,7 +53,8 @@
   localparam logic [4:0] OFFSET_SEQUENCE     = 5'd5;
   localparam logic [4:0] OFFSET_COUNTERS     = 5'd8;
 
-  localparam int COUNTERS = 12;
+  localparam int COUNTERS               = 12;
+  localparam int COUNTER_LANE_OVERFLOWS = 9;
 
   // --------------------------------------------------------------------------
   // Bridge handshake
@@ -227,12 +229,30 @@
       count_pulse <= count_events;
   end
 
+  // LANE_OVERFLOWS counts every lane that overflows, several in one cycle
+  logic [2:0] overflow_step;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      overflow_step <= '0;
+    else
+      overflow_step <= 3'(lane_overflow[0]) + 3'(lane_overflow[1]) + 3'(lane_overflow[2]) + 3'(lane_overflow[3]);
+  end
+
   for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
-    apb_counter u_counter (
+    localparam int STEP_WIDTH = (index == COUNTER_LANE_OVERFLOWS) ? 3 : 1;
+
+    logic [STEP_WIDTH-1:0] step;
+
+    assign step = STEP_WIDTH'((index == COUNTER_LANE_OVERFLOWS) ? overflow_step : 3'(count_pulse[index]));
+
+    apb_counter #(
+      .STEP_WIDTH (STEP_WIDTH)
+    ) u_counter (
       .clk       (clk),
       .rst_n     (rst_n),
       .clear     (counter_clear),
-      .increment (count_pulse[index]),
+      .increment (step),
       .value     (counter_value[index])
     );
   end
diff -ru a/rtl/apb_counter.sv b/rtl/apb_counter.sv
--- a/rtl/apb_counter.sv	2026-12-21 09:21:35.082373068 +0000
+++ b/rtl/apb_counter.sv	2026-12-21 09:21:35.409457740 +0000
@@ -3,20 +3,22 @@
 // 32-bit wrapping event counter with clear
 // ============================================================================
 
-module apb_counter (
-  input  logic        clk,
-  input  logic        rst_n,
-  input  logic        clear,
-  input  logic        increment,
-  output logic [31:0] value
+module apb_counter #(
+  parameter int STEP_WIDTH = 1
+) (
+  input  logic                  clk,
+  input  logic                  rst_n,
+  input  logic                  clear,
+  input  logic [STEP_WIDTH-1:0] increment,
+  output logic [31:0]           value
 );
 
   // Clear wins over an increment in the same cycle
   always_ff @(posedge clk) begin
     if (!rst_n || clear)
       value <= '0;
-    else if (increment)
-      value <= value + 32'd1;
+    else if (|increment)
+      value <= value + 32'(increment);
   end
 
 endmodule
diff -ru a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv	2026-12-21 09:21:35.082416048 +0000
+++ b/rtl/apb_regs.sv	2026-12-21 09:21:35.411592467 +0000
@@ -51,7 +51,7 @@
   input  logic         count_rx_nak,
   input  logic         count_tx_nak,
   input  logic         count_rx_duplicate,
-  input  logic         count_lane_overflow,
+  input  logic [3:0]   count_lane_overflow,
   input  logic         count_align_loss,
   input  logic         count_replay_timeout
 );
@@ -115,7 +115,7 @@
 
   assign count_events = {count_replay_timeout,
                          count_align_loss,
-                         count_lane_overflow,
+                         |count_lane_overflow,
                          count_rx_duplicate,
                          count_tx_nak,
                          count_rx_nak,
@@ -156,7 +156,8 @@
     .credits_owed         (credits_owed),
     .tx_next_seq          (tx_next_seq),
     .rx_expected_seq      (rx_expected_seq),
-    .count_events         (count_events)
+    .count_events         (count_events),
+    .lane_overflow        (count_lane_overflow)
   );
 
 endmodule
diff -ru a/rtl/lane_reader.sv b/rtl/lane_reader.sv
--- a/rtl/lane_reader.sv	2026-12-21 09:21:35.082978792 +0000
+++ b/rtl/lane_reader.sv	2026-12-21 09:21:35.408057708 +0000
@@ -69,9 +69,11 @@
       write_count[b] = write_count[b + 1] ^ write_gray_sync[b];
   end
 
+  // The synchronized pointer lags the writer by up to two entries, so a
+  // lane holding DEPTH - 1 words may already have lost its oldest one
   assign occupancy    = write_count - read_count;
-  assign available    = (occupancy != '0);
-  assign overflow_now = (occupancy > POINTER_WIDTH'(DEPTH));
+  assign overflow_now = (occupancy >= POINTER_WIDTH'(DEPTH - 1));
+  assign available    = (occupancy != '0) & ~overflow_now;
 
   assign read_index_next = (read_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : read_index + 1'b1;
   assign skip_index      = INDEX_WIDTH'((32'(read_index) + 32'(occupancy)) % DEPTH);
diff -ru a/rtl/lle_port.sv b/rtl/lle_port.sv
--- a/rtl/lle_port.sv	2026-12-21 09:21:35.083292828 +0000
+++ b/rtl/lle_port.sv	2026-12-21 09:21:35.414088768 +0000
@@ -480,7 +480,7 @@
     .count_rx_nak          (rx_nak_received),
     .count_tx_nak          (nak_sent),
     .count_rx_duplicate    (verdict_valid & rx_duplicate),
-    .count_lane_overflow   (|lane_overflow),
+    .count_lane_overflow   (lane_overflow),
     .count_align_loss      (deskew_loss | flit_align_loss),
     .count_replay_timeout  (replay_timeout)
   );
