diff --git a/rtl/top/keady_ppht.v b/rtl/top/keady_ppht.v
--- a/rtl/top/keady_ppht.v
+++ b/rtl/top/keady_ppht.v
@@ -122,10 +122,21 @@
   wire voting;
   wire walking;
   wire waiting;
+  wire frame_busy;
+  wire resting;
   wire overflow;
   wire short_frame;
   wire long_frame;
 
+  // STATUS phases idle and loading, while the dispatcher rests. Loading runs from the edge that accepts a
+  // frame's first beat to the end of the load; idle runs from the end of the reset hold, or from the edge
+  // that accepts an end-of-frame beat (eof_sent, while the dispatcher still ends the frame), to the next
+  // accepted first beat. With voting and walking from the dispatcher, exactly one phase bit is set at
+  // every edge outside a clk reset and its hold, and none from the first edge of the reset to the end
+  // of the hold, since these registers reset at an edge.
+  wire phase_loading = resting & frame_busy;
+  wire phase_idle = eof_sent | (resting & ~frame_busy & hold_done_q);
+
   ppht_register_file u_register_file (
     .clk(clk),
     .rst_n(clk_reset_n),
@@ -146,10 +157,10 @@
     .update_cycle(update_cycle),
     .beat_dropped(beat_dropped),
     .max_latency(max_latency),
-    .status_loading(loading),
+    .status_loading(phase_loading),
     .status_voting(voting),
     .status_walking(walking),
-    .status_idle(waiting),
+    .status_idle(phase_idle),
     .status_overflow(overflow),
     .status_short(short_frame),
     .status_long(long_frame),
@@ -199,6 +210,7 @@
     .frame_start(frame_start),
     .frame_accepted(frame_accepted),
     .waiting(waiting),
+    .frame_busy(frame_busy),
     .edgel_found(edgel_found),
     .edgel_overflow(edgel_overflow),
     .beat_dropped(beat_dropped),
@@ -306,6 +318,7 @@
     .eof_sent(eof_sent),
     .voting(voting),
     .walking(walking),
+    .resting(resting),
     .hit_taken(hit_taken),
     .update_cycle(update_cycle)
   );
diff --git a/rtl/top/ppht_dispatcher.v b/rtl/top/ppht_dispatcher.v
--- a/rtl/top/ppht_dispatcher.v
+++ b/rtl/top/ppht_dispatcher.v
@@ -46,6 +46,7 @@
   input wire eof_sent,
   output wire voting,
   output wire walking,
+  output wire resting,
   output wire hit_taken,
   output wire update_cycle
 );
@@ -582,8 +583,13 @@
   assign wk_y = wk_y_q;
   assign wk_angle = wk_angle_q;
   assign uv_ready = uv_ready_q;
-  assign voting = (mode_q == M_VOTE) | (mode_q == M_HIT) | (mode_q == M_WALK) | (mode_q == M_RETURN) | (mode_q == M_RESUME);
-  assign walking = (mode_q == M_WALK);
+  // STATUS phases (specification, Register port, STATUS). Voting runs from the end of the load, through
+  // the settle and end modes, until the end-of-frame beat is accepted, at whose edge eof_sent rises;
+  // walking runs from the start of a walk through the return step until voting resumes; resting is the
+  // idle mode, in which the loader tells idle from loading.
+  assign voting = ((mode_q == M_SETTLE) | (mode_q == M_VOTE) | (mode_q == M_HIT) | (mode_q == M_END)) & ~eof_sent;
+  assign walking = (mode_q == M_WALK) | (mode_q == M_RETURN) | (mode_q == M_RESUME);
+  assign resting = (mode_q == M_IDLE);
   assign hit_taken = hit_now;
   assign update_cycle = ((gap_q != 5'd0) & window_update_q) | stall_q;
 endmodule
diff --git a/rtl/top/ppht_loader.v b/rtl/top/ppht_loader.v
--- a/rtl/top/ppht_loader.v
+++ b/rtl/top/ppht_loader.v
@@ -23,6 +23,7 @@
   output wire frame_start,
   output wire frame_accepted,
   output wire waiting,
+  output wire frame_busy,
   output wire edgel_found,
   output wire edgel_overflow,
   output wire beat_dropped,
@@ -327,6 +328,8 @@
   // release 1.5: the accepted first beat, at whose edge the frame flags clear
   assign frame_accepted = starting;
   assign waiting = (in_state_q == IN_IDLE);
+  // from the edge that accepts a frame's first beat to the edge after its end-of-frame beat is accepted
+  assign frame_busy = frame_busy_q;
   assign edgel_found = edgel_valid_q;
   assign edgel_overflow = edgel_valid_q & pool_full;
   assign beat_dropped = dropped_q;
diff --git a/rtl/top/ppht_register_bridge.v b/rtl/top/ppht_register_bridge.v
--- a/rtl/top/ppht_register_bridge.v
+++ b/rtl/top/ppht_register_bridge.v
@@ -28,6 +28,7 @@
   reg owner_q;
   reg ack_q;
   reg [31:0] rdata_q;
+  reg port_open_q;
 
   // Take the clk reset into reg_clk: it asserts at once, so that a pulse of any
   // length clears the request level and the hold registers, and is released after
@@ -47,9 +48,19 @@
     .q(acknowledge_seen)
   );
 
+  // reg_rst_n clears reg_reset_n at any time, but neither the request level nor the hold registers, so
+  // the capture takes reg_reset_n through a flop of its own. The enable then changes only at reg_clk
+  // edges, and every flop of one capture loads at the same edge or none does. The port accepts requests one
+  // edge after reg_reset_n rises, and captures for the last time at the first edge after reg_reset_n falls,
+  // up to one clk period after reg_rst_n. A request captured there is performed once without reg_ack. At that
+  // edge the flop samples a reset that falls asynchronously, and may resolve late, as a synchronizer stage can.
+  always @(posedge reg_clk) begin
+    port_open_q <= reg_reset_n;
+  end
+
   // accept a new request
   wire handshake_idle = ~request_q & ~acknowledge_seen;
-  wire accept = reg_req & ~ack_q & handshake_idle & reg_reset_n & handshake_reset_n;
+  wire accept = reg_req & ~ack_q & handshake_idle & port_open_q & handshake_reset_n;
   wire complete = request_q & acknowledge_seen;
 
   // capture the request
