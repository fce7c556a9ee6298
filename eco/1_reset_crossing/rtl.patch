diff --git a/rtl/top/keady_ppht.v b/rtl/top/keady_ppht.v
index 48b5580..6fdee88 100644
--- a/rtl/top/keady_ppht.v
+++ b/rtl/top/keady_ppht.v
@@ -83,6 +83,7 @@ module keady_ppht (
     .reg_clk(reg_clk),
     .reg_reset_n(reg_reset_n),
     .clk_reset_n(clk_reset_n),
+    .test_mode(scan_en),
     .reg_req(reg_req),
     .reg_we(reg_we),
     .reg_addr(reg_addr),
diff --git a/rtl/top/ppht_register_bridge.v b/rtl/top/ppht_register_bridge.v
index 8a9b9c9..b153862 100644
--- a/rtl/top/ppht_register_bridge.v
+++ b/rtl/top/ppht_register_bridge.v
@@ -3,6 +3,7 @@ module ppht_register_bridge (
   input wire reg_clk,
   input wire reg_reset_n,
   input wire clk_reset_n,
+  input wire test_mode,
   input wire reg_req,
   input wire reg_we,
   input wire [11:0] reg_addr,
@@ -28,14 +29,14 @@ module ppht_register_bridge (
   reg ack_q;
   reg [31:0] rdata_q;
 
-  // synchronize the clk reset
-  // This synchronizer has no reset of its own, because reg_rst_n must never
-  // clear the request level or the hold registers.
-  ppht_sync2 u_reset_sync (
+  // Take the clk reset into reg_clk: it asserts at once, so that a pulse of any
+  // length clears the request level and the hold registers, and is released after
+  // two reg_clk edges. reg_rst_n must never clear them, so it does not enter here.
+  ppht_reset_sync u_reset_sync (
     .clk(reg_clk),
-    .rst_n(1'b1),
-    .d(clk_reset_n),
-    .q(handshake_reset_n)
+    .arst_n(clk_reset_n),
+    .test_mode(test_mode),
+    .rst_n_out(handshake_reset_n)
   );
 
   // synchronize the acknowledge
@@ -94,7 +95,9 @@ module ppht_register_bridge (
 
   assign reg_ack = ack_q;
   assign reg_rdata = rdata_q;
-  assign request_level = request_q;
+  // Drop the request level as soon as the handshake reset asserts. The request level itself clears only
+  // at the next reg_clk edge, by which time the clk half can have left a short reset and taken it again.
+  assign request_level = request_q & handshake_reset_n;
   assign hold_we = hold_we_q;
   assign hold_addr = hold_addr_q;
   assign hold_wdata = hold_wdata_q;
