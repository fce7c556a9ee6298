diff --git a/constraints/keady_ppht.func.sdc b/constraints/keady_ppht.func.sdc
index b85a29b..5bee8c9 100644
--- a/constraints/keady_ppht.func.sdc
+++ b/constraints/keady_ppht.func.sdc
@@ -106,9 +106,10 @@ set_false_path -hold -from [get_cells u_register_bridge.hold_*] -to [get_clocks
 # The acknowledge level returns to the reg_clk half through a two-stage synchronizer.
 set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_register_bridge.u_acknowledge_sync.stage1*]
 set_false_path -hold -from [get_clocks clk] -to [get_cells u_register_bridge.u_acknowledge_sync.stage1*]
-# The synchronized clk reset enters the reg_clk half through a two-stage synchronizer of its own.
-set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_register_bridge.u_reset_sync.stage1*]
-set_false_path -hold -from [get_clocks clk] -to [get_cells u_register_bridge.u_reset_sync.stage1*]
+# The synchronized clk reset clears both stages of the reg_clk half's reset synchronizer at once, and
+# its release passes their two edges.
+set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_register_bridge.u_reset_sync.stage*]
+set_false_path -hold -from [get_clocks clk] -to [get_cells u_register_bridge.u_reset_sync.stage*]
 # The read data are held by the clk half from before the acknowledge rises until the request drops,
 # and the reg_clk half loads them only once the acknowledge has passed its synchronizer.
 set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_register_bridge.rdata_q*]
diff --git a/constraints/keady_ppht.shift.sdc b/constraints/keady_ppht.shift.sdc
index a415e36..3575abd 100644
--- a/constraints/keady_ppht.shift.sdc
+++ b/constraints/keady_ppht.shift.sdc
@@ -76,8 +76,8 @@ set_false_path -hold -from [get_cells u_register_bridge.hold_*] -to [get_clocks
 # The acknowledge level returns to the reg_clk half through a two-stage synchronizer.
 set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_register_bridge.u_acknowledge_sync.stage1*]
 set_false_path -hold -from [get_clocks clk] -to [get_cells u_register_bridge.u_acknowledge_sync.stage1*]
-# The clk reset that crosses into the reg_clk half is held released by scan enable here, so that
-# crossing carries no path in this mode.
+# The clk reset that crosses into the reg_clk half, and the output of that half's reset
+# synchronizer, are held released by scan enable here, so that crossing carries no path in this mode.
 # The read data are held by the clk half from before the acknowledge rises until the request drops,
 # and the reg_clk half loads them only once the acknowledge has passed its synchronizer.
 set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_register_bridge.rdata_q*]
