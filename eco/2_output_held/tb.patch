diff --git a/tb/keady_ppht_tb.sv b/tb/keady_ppht_tb.sv
index 45e30ec..222e8fe 100644
--- a/tb/keady_ppht_tb.sv
+++ b/tb/keady_ppht_tb.sv
@@ -195,6 +195,19 @@ module keady_ppht_tb;
   int idle_cycles = 0;
   int idle_limit = 200000;
 
+  // STATUS bit 7 as the bench follows it, with its value before each recent clk edge
+  localparam int HELD_EDGES = 128;
+  bit held_expected = 1'b0;
+  longint held_edges = 0;
+  real held_edge_time [0:HELD_EDGES - 1];
+  bit held_edge_before [0:HELD_EDGES - 1];
+  bit held_edge_changes [0:HELD_EDGES - 1];
+  real ack_rise_edge = 0.0;
+  real status_access_time = 0.0;
+  int status_reads = 0;
+  int status_reads_held = 0;
+  int status_reads_at_change = 0;
+
   // reg_clk side port state
   bit reg_reset_window = 1'b0;
   bit reg_rst_low_since_edge = 1'b0;
@@ -896,6 +909,26 @@ module keady_ppht_tb;
     feed_next++;
   endtask
 
+  // Follow STATUS bit 7 at the edge. The register file's reset lasts until the second edge after rst_n rises,
+  // since it comes through the reset synchronizer.
+  task automatic track_output_held();
+    bit previous;
+    bit first_beat;
+    previous = held_expected;
+    first_beat = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && feed_next < input_count
+                 && beat_kind[feed_next] == KIND_START;
+    if (reset_window || edges_since_release <= 2)
+      held_expected = 1'b0;
+    else if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0)
+      held_expected = 1'b1;
+    else if (first_beat)
+      held_expected = 1'b0;
+    held_edge_time[held_edges % HELD_EDGES] = $realtime;
+    held_edge_before[held_edges % HELD_EDGES] = previous;
+    held_edge_changes[held_edges % HELD_EDGES] = previous != held_expected;
+    held_edges++;
+  endtask
+
   // check the end of the reset hold to the edge
   task automatic watch_reset_hold();
     if (!checks_on || reset_window || edges_since_release > READY_EDGE)
@@ -1028,6 +1061,7 @@ module keady_ppht_tb;
     else if (edges_since_release < 1000000)
       edges_since_release++;
 
+    track_output_held();
     watch_reset_hold();
     watch_input_port();
     watch_output_port();
@@ -1103,6 +1137,7 @@ module keady_ppht_tb;
           else if (request_acked)
             fail("reg_ack rose twice for one request");
           request_acked = 1'b1;
+          ack_rise_edge = last_reg_edge;
         end
         if (!reg_ack && ack_before && reg_req && !reset_seen)
           fail("reg_ack fell while reg_req was still high");
@@ -1144,6 +1179,59 @@ module keady_ppht_tb;
     reg_wdata = write ? data : 32'd0;
   endtask
 
+  // Check STATUS bits 31 to 7 against the bench's flag. The read data loads at the third clk edge after the reg_clk
+  // edge that captured the request, and reg_ack rises at the third reg_clk edge after that access edge, so the
+  // access edge is the third clk edge after the reg_clk edge three periods before reg_ack. A clk edge at the same
+  // time as the capturing edge may or may not see the request, so then the edge before is taken as well.
+  task automatic check_status_read(logic [31:0] status);
+    real captured;
+    longint first;
+    longint access;
+    int found;
+    bit tie;
+    bit expected;
+    bit other;
+    captured = ack_rise_edge - 3.0 * reg_period_ns;
+    first = held_edges > HELD_EDGES ? held_edges - HELD_EDGES : 0;
+    found = 0;
+    tie = 1'b0;
+    access = -1;
+    for (longint k = first; k < held_edges && access < 0; k++) begin
+      if (held_edge_time[k % HELD_EDGES] > captured + 0.0005) begin
+        found++;
+        if (found == 3)
+          access = k;
+      end else if (held_edge_time[k % HELD_EDGES] > captured - 0.0005) begin
+        tie = 1'b1;
+      end
+    end
+    if (access < 0 || held_edges == 0 || held_edge_time[first % HELD_EDGES] > captured
+        || held_edge_time[access % HELD_EDGES] > captured + reg_period_ns) begin
+      fail($sformatf("STATUS bit 7: no clk edge fits the access of the read acknowledged at %0.3f ns", ack_rise_edge));
+      return;
+    end
+    expected = held_edge_before[access % HELD_EDGES];
+    other = tie ? held_edge_before[(access - 1) % HELD_EDGES] : expected;
+    status_access_time = held_edge_time[access % HELD_EDGES];
+    status_reads++;
+    if (expected)
+      status_reads_held++;
+    if (held_edge_changes[access % HELD_EDGES])
+      status_reads_at_change++;
+    if (status[7] !== expected && status[7] !== other)
+      fail($sformatf("STATUS bit 7 (output held) reads %b, expected %b as it stood before the access edge at %0.3f ns",
+                     status[7], expected, status_access_time));
+    if (status[31:8] !== 24'd0)
+      fail($sformatf("STATUS reads 0x%08h, with bits 31 to 8 set", status));
+  endtask
+
+  task automatic expect_output_held(bit expected, string what);
+    logic [31:0] status;
+    read_register(ADDR_STATUS, status);
+    if (status[7] !== expected)
+      fail($sformatf("STATUS bit 7 (output held) reads %b %s, expected %b", status[7], what, expected));
+  endtask
+
   task automatic finish_request(bit write, logic [11:0] address, output logic [31:0] data);
     int waited;
     waited = 0;
@@ -1153,6 +1241,8 @@ module keady_ppht_tb;
       reg_step();
     end
     data = reg_rdata;
+    if (!write && address[11:2] == ADDR_STATUS[11:2] && reg_ack)
+      check_status_read(data);
     repeat (random_range(STREAM_REGISTER, 0, 2))
       if (reg_ack)
         reg_step();
@@ -1492,6 +1582,8 @@ module keady_ppht_tb;
       launches = int'(expected_counter(0, 2) + expected_counter(0, 3));
       wait_cycles(random_range(STREAM_MAIN, 0, launches > 8 ? 4 * launches : 16));
     end
+    if (hold_output)
+      expect_output_held(1'b1, "with a segment waiting and m_axis_tready held low");
     if (frames_ended != 0) begin
       fail($sformatf("%s: the frame ended before the reset could be placed inside it", case_name));
       return;
@@ -1504,12 +1596,159 @@ module keady_ppht_tb;
     assert_rst_n();
     wait_cycles(random_range(STREAM_MAIN, 2, 6));
     release_rst_n();
+    if (hold_output)
+      read_status_after_reset();
     ready_mode = READY_MOSTLY;
     wait_frame_end(0);
     check_frame(0);
     check_dropped();
   endtask
 
+  // read STATUS from the first reg_clk cycle after rst_n
+  task automatic read_status_after_reset();
+    logic [31:0] status;
+    #(0.05);
+    note("reading STATUS from the first reg_clk cycle after rst_n");
+    take_register_port();
+    raise_request(1'b0, ADDR_STATUS, 32'd0, 1'b1);
+    finish_request(1'b0, ADDR_STATUS, status);
+    give_register_port();
+    if (status[7] !== 1'b0)
+      fail($sformatf("STATUS bit 7 (output held) reads %b in the first reg_clk cycle after an rst_n that cut a held segment, expected 0",
+                     status[7]));
+  endtask
+
+  // Raise a STATUS read whose access edge is the edge that accepts the next first beat, which clears bit 7. The
+  // request is raised only where no clk edge lies near the reg_clk edge that captures it, so that the bench knows
+  // the access edge.
+  task automatic read_status_at_first_beat();
+    logic [31:0] status;
+    real captured;
+    real first_beat_time;
+    bit waiting;
+    take_register_port();
+    repeat (4)
+      @(posedge reg_clk);
+    do begin
+      @(negedge reg_clk);
+      captured = $realtime + reg_period_ns / 2.0;
+    end while (edge_phase(captured, last_clk_edge, clk_period_ns) < EDGE_CLEARANCE_NS
+               || edge_phase(captured, last_clk_edge, clk_period_ns) > clk_period_ns - EDGE_CLEARANCE_NS);
+    #(0.1);
+    if (s_axis_tready !== 1'b1 || frames_started != 0)
+      fail("the block is not waiting for a first beat");
+    raise_request(1'b0, ADDR_STATUS, 32'd0, 1'b1);
+    @(posedge reg_clk);
+
+    // offer the first beat at the second clk edge, so that it is accepted at the third
+    @(posedge clk);
+    #(clk_period_ns / 4.0);
+    feed_stop = frame_first_beat[1];
+    @(posedge clk);
+    #(clk_period_ns / 4.0);
+    waiting = frames_started == 0;
+    @(posedge clk);
+    first_beat_time = $realtime;
+    #(clk_period_ns / 4.0);
+    if (!waiting || frames_started != 1)
+      fail("the first beat was not accepted at the third clk edge after the request was captured");
+    finish_request(1'b0, ADDR_STATUS, status);
+    give_register_port();
+    note($sformatf("STATUS read with its access edge at %0.3f ns, the first beat accepted at %0.3f ns",
+                   status_access_time, first_beat_time));
+    if (status_access_time != first_beat_time)
+      fail($sformatf("the bench placed the STATUS read at %0.3f ns, not at the first beat's edge at %0.3f ns",
+                     status_access_time, first_beat_time));
+    if (status[7] !== 1'b1)
+      fail($sformatf("STATUS bit 7 (output held) reads %b at the edge of the first beat, expected the 1 from before it",
+                     status[7]));
+    expect_output_held(1'b0, "after the first beat");
+  endtask
+
+  // STATUS bit 7 in three frames of the small case: with m_axis_tready always high, held low from the first beat,
+  // and with a read at the next first beat
+  task automatic run_output_held();
+    string name;
+    name = case_choice == "" ? "small" : case_choice;
+    note("output held: a frame with m_axis_tready always high");
+    ready_mode = READY_ALWAYS;
+    play_case(name, 1'b0, 1'b0);
+    if (stopping)
+      return;
+    expect_output_held(1'b0, "after a frame with m_axis_tready always high");
+
+    note("output held: a frame with m_axis_tready held low from its first beat");
+    begin_case();
+    write_config(0);
+    ready_mode = READY_NEVER;
+    feed_stop = frame_first_beat[1];
+    while (frames_started == 0)
+      @(posedge clk);
+    wait_cycles(random_range(STREAM_MAIN, 8, 400));
+    if (m_axis_tvalid !== 1'b0)
+      fail("m_axis_tvalid is high during the load");
+    expect_output_held(1'b0, "with m_axis_tready low and no segment waiting");
+    while (m_axis_tvalid !== 1'b1)
+      @(posedge clk);
+    wait_cycles(random_range(STREAM_MAIN, 0, 20));
+    expect_output_held(1'b1, "with a segment waiting and m_axis_tready low");
+    ready_mode = READY_ALWAYS;
+    wait_frame_end(0);
+    check_frame(0);
+    wait_feed(input_count);
+    check_dropped();
+    wait_cycles(random_range(STREAM_MAIN, 20, 200));
+    expect_output_held(1'b1, "between frames, after a held segment");
+
+    note("output held: a STATUS read at the next first beat");
+    begin_case();
+    write_config(0);
+    feed_stop = 0;
+    read_status_at_first_beat();
+    note("writing THRESHOLD, MIN_LENGTH and MAX_GAP inside the frame, which keeps its shadow copies");
+    write_register(ADDR_THRESHOLD, 32'd255);
+    write_register(ADDR_MIN_LENGTH, 32'd1023);
+    write_register(ADDR_MAX_GAP, 32'd0);
+    wait_frame_end(0);
+    check_frame(0);
+    wait_feed(input_count);
+    check_dropped();
+    expect_output_held(1'b0, "after a frame with m_axis_tready always high");
+    check_register_aliases();
+  endtask
+
+  // With the block idle, read every register, then every address one word-address bit away from each
+  task automatic check_register_aliases();
+    logic [31:0] values [0:18];
+    logic [31:0] value;
+    logic [31:0] expected;
+    int word;
+    int differ;
+    for (int k = 0; k < 19; k++)
+      read_register(12'(4 * k), values[k]);
+    differ = 0;
+    for (int k = 0; k < 19; k++)
+      for (int b = 0; b < 10; b++) begin
+        word = k ^ (1 << b);
+        expected = word < 19 ? values[word] : 32'd0;
+        read_register(12'(4 * word), value);
+        if (value !== expected) begin
+          if (differ < 3)
+            fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h, after 0x%03h read 0x%08h", 4 * word, value,
+                           expected, 4 * k, values[k]));
+          differ++;
+        end
+      end
+    note($sformatf("read 190 addresses one bit away from the 19 registers, %0d differ", differ));
+  endtask
+
+  task automatic finish_output_held();
+    note($sformatf("STATUS bit 7: %0d reads checked, %0d with the bit set, %0d at an edge that set or cleared it",
+                   status_reads, status_reads_held, status_reads_at_change));
+    if (status_reads == 0)
+      fail("STATUS bit 7: no STATUS read was checked");
+  endtask
+
   task automatic run_resets();
     int offsets [0:4];
     offsets[0] = 60;
@@ -2084,6 +2323,12 @@ module keady_ppht_tb;
       end
       "resets": begin
         run_resets();
+        if (!stopping)
+          run_output_held();
+        print_figures(1'b0);
+      end
+      "output_held": begin
+        run_output_held();
         print_figures(1'b0);
       end
       "reg_resets": begin
@@ -2098,6 +2343,7 @@ module keady_ppht_tb;
     endcase
 
     wait_cycles(MAP_WAIT + 4);
+    finish_output_held();
     sb_finish();
     finish_run();
   end
