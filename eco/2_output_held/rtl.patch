diff --git a/rtl/top/keady_ppht.v b/rtl/top/keady_ppht.v
index c9dcaa7..992d834 100644
--- a/rtl/top/keady_ppht.v
+++ b/rtl/top/keady_ppht.v
@@ -106,6 +106,7 @@ module keady_ppht (
   wire [15:0] frame_count;
 
   wire frame_start;
+  wire frame_accepted;
   wire eof_push;
   wire eof_sent;
   wire edgel_found;
@@ -152,6 +153,8 @@ module keady_ppht (
     .status_overflow(overflow),
     .status_short(short_frame),
     .status_long(long_frame),
+    .frame_accepted(frame_accepted),
+    .output_stall(m_axis_tvalid & ~m_axis_tready),
     .seed(seed),
     .threshold_shadow(threshold_shadow),
     .min_length_shadow(min_length_shadow),
@@ -194,6 +197,7 @@ module keady_ppht (
     .load_done(load_done),
     .load_count(load_count),
     .frame_start(frame_start),
+    .frame_accepted(frame_accepted),
     .waiting(waiting),
     .edgel_found(edgel_found),
     .edgel_overflow(edgel_overflow),
diff --git a/rtl/top/ppht_loader.v b/rtl/top/ppht_loader.v
index ea3736d..c91544d 100644
--- a/rtl/top/ppht_loader.v
+++ b/rtl/top/ppht_loader.v
@@ -21,6 +21,7 @@ module ppht_loader (
   output wire load_done,
   output wire [13:0] load_count,
   output wire frame_start,
+  output wire frame_accepted,
   output wire waiting,
   output wire edgel_found,
   output wire edgel_overflow,
@@ -323,6 +324,8 @@ module ppht_loader (
   assign loading = active_q;
   assign load_count = count_q;
   assign frame_start = frame_start_q;
+  // release 1.5: the accepted first beat, at whose edge the frame flags clear
+  assign frame_accepted = starting;
   assign waiting = (in_state_q == IN_IDLE);
   assign edgel_found = edgel_valid_q;
   assign edgel_overflow = edgel_valid_q & pool_full;
diff --git a/rtl/top/ppht_register_file.v b/rtl/top/ppht_register_file.v
index 1e52c5a..85c6ec9 100644
--- a/rtl/top/ppht_register_file.v
+++ b/rtl/top/ppht_register_file.v
@@ -26,6 +26,8 @@ module ppht_register_file (
   input wire status_overflow,
   input wire status_short,
   input wire status_long,
+  input wire frame_accepted,
+  input wire output_stall,
   output wire [31:0] seed,
   output wire [7:0] threshold_shadow,
   output wire [9:0] min_length_shadow,
@@ -46,6 +48,7 @@ module ppht_register_file (
   reg [9:0] min_length_shadow_q;
   reg [7:0] max_gap_shadow_q;
   reg counting_q;
+  reg output_held_q;
   reg [31:0] read_value;
 
   wire request_seen;
@@ -81,7 +84,7 @@ module ppht_register_file (
   end
 
   // select the read data
-  wire [31:0] status_value = {25'd0, status_long, status_short, status_overflow, status_idle, status_walking, status_voting, status_loading};
+  wire [31:0] status_value = {24'd0, output_held_q, status_long, status_short, status_overflow, status_idle, status_walking, status_voting, status_loading};
 
   always @(*) begin
     case (hold_addr)
@@ -143,6 +146,18 @@ module ppht_register_file (
     end
   end
 
+  // Release 1.5: STATUS bit 7, output held. It is set at every edge at which
+  // m_axis_tvalid is high and m_axis_tready low, and cleared at a frame's
+  // accepted first beat, as bits 4 to 6 are. A stall at that same edge sets it.
+  always @(posedge clk) begin
+    if (!rst_n)
+      output_held_q <= 1'b0;
+    else if (output_stall)
+      output_held_q <= 1'b1;
+    else if (frame_accepted)
+      output_held_q <= 1'b0;
+  end
+
   // open the counting window
   always @(posedge clk) begin
     if (!rst_n)
