diff -ru a/rtl/apb_core_regs.sv b/rtl/apb_core_regs.sv
--- a/rtl/apb_core_regs.sv
+++ b/rtl/apb_core_regs.sv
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
--- a/rtl/apb_counter.sv
+++ b/rtl/apb_counter.sv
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
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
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
--- a/rtl/lane_reader.sv
+++ b/rtl/lane_reader.sv
@@ -17,7 +17,8 @@
   output logic [63:0]              read_data,
   output logic                     read_mark,
   output logic                     lane_up,
-  output logic                     overflow
+  output logic                     overflow,
+  output logic                     overflowing
 );
 
   localparam int INDEX_WIDTH = $clog2(DEPTH);
@@ -69,9 +70,12 @@
       write_count[b] = write_count[b + 1] ^ write_gray_sync[b];
   end
 
+  // The synchronized pointer lags the writer by up to two entries, so a
+  // lane holding DEPTH - 1 words may already have lost its oldest one
   assign occupancy    = write_count - read_count;
   assign available    = (occupancy != '0);
-  assign overflow_now = (occupancy > POINTER_WIDTH'(DEPTH));
+  assign overflow_now = (occupancy >= POINTER_WIDTH'(DEPTH - 1));
+  assign overflowing  = overflow_now;
 
   assign read_index_next = (read_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : read_index + 1'b1;
   assign skip_index      = INDEX_WIDTH'((32'(read_index) + 32'(occupancy)) % DEPTH);
@@ -129,7 +133,9 @@
       hold_entry <= head;
   end
 
-  assign read_valid = hold_valid | available;
+  // An emptying lane shows no word, so that the merge never completes a
+  // set with it
+  assign read_valid = (hold_valid | available) & ~overflow_now;
   assign read_data  = hold_valid ? hold_entry[63:0] : head[63:0];
   assign read_mark  = hold_valid ? hold_entry[64] : head[64];
 
diff -ru a/rtl/lane_rx.sv b/rtl/lane_rx.sv
--- a/rtl/lane_rx.sv
+++ b/rtl/lane_rx.sv
@@ -17,7 +17,8 @@
   output logic [63:0] read_data,
   output logic        read_mark,
   output logic        lane_up,
-  output logic        overflow
+  output logic        overflow,
+  output logic        overflowing
 );
 
   localparam int POINTER_WIDTH = $clog2(DEPTH) + 2;
@@ -78,7 +79,8 @@
     .read_data   (read_data),
     .read_mark   (read_mark),
     .lane_up     (lane_up),
-    .overflow    (overflow)
+    .overflow    (overflow),
+    .overflowing (overflowing)
   );
 
 endmodule
diff -ru a/rtl/lle_port.sv b/rtl/lle_port.sv
--- a/rtl/lle_port.sv
+++ b/rtl/lle_port.sv
@@ -144,6 +144,7 @@
   logic [3:0]   lane_read_mark;
   logic [3:0]   lane_up;
   logic [3:0]   lane_overflow;
+  logic [3:0]   lane_overflowing;
 
   assign pipe_rx_data[0] = pipe_rx_data0;
   assign pipe_rx_data[1] = pipe_rx_data1;
@@ -166,7 +167,8 @@
       .read_data     (lane_read_data[64*lane +: 64]),
       .read_mark     (lane_read_mark[lane]),
       .lane_up       (lane_up[lane]),
-      .overflow      (lane_overflow[lane])
+      .overflow      (lane_overflow[lane]),
+      .overflowing   (lane_overflowing[lane])
     );
   end
 
@@ -187,6 +189,7 @@
     .lane_read_valid  (lane_read_valid),
     .lane_read_data   (lane_read_data),
     .lane_read_mark   (lane_read_mark),
+    .lane_overflowing (lane_overflowing),
     .lane_read_enable (lane_read_enable),
     .beat_valid       (beat_valid),
     .beat_data        (beat_data),
@@ -480,7 +483,7 @@
     .count_rx_nak          (rx_nak_received),
     .count_tx_nak          (nak_sent),
     .count_rx_duplicate    (verdict_valid & rx_duplicate),
-    .count_lane_overflow   (|lane_overflow),
+    .count_lane_overflow   (lane_overflow),
     .count_align_loss      (deskew_loss | flit_align_loss),
     .count_replay_timeout  (replay_timeout)
   );
diff -ru a/rtl/rx_merge.sv b/rtl/rx_merge.sv
--- a/rtl/rx_merge.sv
+++ b/rtl/rx_merge.sv
@@ -10,6 +10,7 @@
   input  logic [3:0]   lane_read_valid,
   input  logic [255:0] lane_read_data,
   input  logic [3:0]   lane_read_mark,
+  input  logic [3:0]   lane_overflowing,
   output logic [3:0]   lane_read_enable,
   output logic         beat_valid,
   output logic [255:0] beat_data,
@@ -53,8 +54,8 @@
     end else begin
       beat_valid  <= take_set;
       beat_mark   <= take_set & all_marked;
-      deskew_loss <= aligned & (~all_up | mark_split);
-      if (~all_up | mark_split)
+      deskew_loss <= aligned & (~all_up | mark_split | (|lane_overflowing));
+      if (~all_up | mark_split | (|lane_overflowing))
         aligned <= 1'b0;
       else if (take_set)
         aligned <= 1'b1;
