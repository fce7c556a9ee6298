diff --git a/model/ppht_model.py b/model/ppht_model.py
index 5340118..9f9a7a9 100644
--- a/model/ppht_model.py
+++ b/model/ppht_model.py
@@ -586,6 +586,40 @@ def end_of_frame_beat(segment_count, frames, overflow, short_frame, long_frame):
     return 1, data
 
 
+# STATUS register
+
+def status_value(loading=False, voting=False, walking=False, idle=False, overflow=False,
+                 short_frame=False, long_frame=False, output_held=False):
+    bits = (loading, voting, walking, idle, overflow, short_frame, long_frame, output_held)
+    return sum(int(bool(bit)) << index for index, bit in enumerate(bits))
+
+
+@dataclasses.dataclass
+class PortEdge:
+    # what the register file sees at one clk edge
+    reset: bool = False
+    tvalid: bool = False
+    tready: bool = True
+    first_beat: bool = False
+
+
+def output_held(edges):
+    # STATUS bit 7 from release 1.5. A read returns the flag as it stood before
+    # its access edge, so the list gives what a read at each edge returns. A
+    # stall wins over a first beat at the same edge, and a reset over both.
+    held = False
+    before = []
+    for edge in edges:
+        before.append(held)
+        if edge.reset:
+            held = False
+        elif edge.tvalid and not edge.tready:
+            held = True
+        elif edge.first_beat:
+            held = False
+    return before, held
+
+
 @dataclasses.dataclass
 class StreamResult:
     frames: list
diff --git a/model/selftest.py b/model/selftest.py
index d20e0b4..8c8aabf 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -346,6 +346,37 @@ def test_output_beats():
           "end-of-frame beat")
 
 
+# STATUS bit 7
+
+def test_output_held():
+    idle = model.PortEdge()
+    taken = model.PortEdge(tvalid=True)
+    stall = model.PortEdge(tvalid=True, tready=False)
+    first = model.PortEdge(first_beat=True)
+    before, after = model.output_held([idle, taken, stall, taken, idle, first, idle])
+    equal(before, [False, False, False, True, True, True, False], "set by a stall, cleared by a first beat")
+    equal(after, False, "flag after the first beat")
+
+    # the edges that set and clear it read the old value
+    before, _ = model.output_held([idle, stall, idle, first, idle])
+    equal((before[1], before[2], before[3], before[4]), (False, True, True, False), "reads at the edges that change it")
+
+    # a stall at the first beat's edge sets it, and a reset clears it
+    both = model.PortEdge(tvalid=True, tready=False, first_beat=True)
+    equal(model.output_held([idle, both])[1], True, "stall and first beat at one edge")
+    equal(model.output_held([stall, both])[1], True, "stall and first beat after a stall")
+    reset_in_stall = model.PortEdge(reset=True, tvalid=True, tready=False)
+    equal(model.output_held([stall, stall, reset_in_stall]), ([False, True, True], False), "reset during a stall")
+    equal(model.output_held([stall, model.PortEdge(reset=True), idle])[0], [False, True, False],
+          "read in the first cycle after a reset")
+
+    # bit positions
+    equal(model.status_value(idle=True), 0x08, "STATUS when idle")
+    equal(model.status_value(idle=True, output_held=True), 0x88, "STATUS with the output held")
+    equal(model.status_value(voting=True, overflow=True, short_frame=True, long_frame=True, output_held=True), 0xF2,
+          "STATUS with every flag")
+
+
 def test_history_layout():
     # The image centre falls in bin 256 at every angle: word 128 of each lane SRAM, low bin, so
     # byte j of each word holds the count (specification, section Memory layout).
@@ -390,6 +421,7 @@ TESTS = [
     test_pool_overflow,
     test_saturation,
     test_output_beats,
+    test_output_held,
     test_history_layout,
 ]
 
