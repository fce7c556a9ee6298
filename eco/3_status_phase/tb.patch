diff --git a/tb/keady_ppht_tb.sv b/tb/keady_ppht_tb.sv
--- a/tb/keady_ppht_tb.sv
+++ b/tb/keady_ppht_tb.sv
@@ -67,6 +67,7 @@
   localparam int READY_RANDOM = 2;
   localparam int READY_LONG_STALLS = 3;
   localparam int READY_NEVER = 4;
+  localparam int READY_HOLD_END = 5;
 
   // random streams
   localparam int STREAM_MAIN = 0;
@@ -208,6 +209,35 @@
   int status_reads_held = 0;
   int status_reads_at_change = 0;
 
+  // STATUS bits 3 to 0 as the bench follows them, with the readings allowed before each recent clk edge
+  localparam int PHASE_RESET = 0;
+  localparam int PHASE_IDLE = 1;
+  localparam int PHASE_LOADING = 2;
+  localparam int PHASE_RUNNING = 3;
+  // The reset hold ends at the tenth edge after rst_n rises, two edges before s_axis_tready is seen high.
+  localparam int HOLD_END_EDGE = READY_EDGE - 2;
+  localparam int READ_NONE = 0;
+  localparam int READ_LOADING = 1;
+  localparam int READ_VOTING = 2;
+  localparam int READ_WALKING = 3;
+  localparam int READ_IDLE = 4;
+  localparam int READ_MIXED = 5;
+  int phase_state = PHASE_RESET;
+  int phase_beats = 0;
+  int phase_frame = 0;
+  bit phase_past_load = 1'b0;
+  logic [4:0] phase_edge_allowed [0:HELD_EDGES - 1];
+  bit phase_edge_running [0:HELD_EDGES - 1];
+  int phase_edge_frame [0:HELD_EDGES - 1];
+  int phase_frame_voted = -1;
+  logic [4:0] status_access_allowed = 5'd0;
+  int phase_reads [0:READ_MIXED];
+  int phase_reads_known [0:READ_MIXED];
+  int phase_reads_at_change = 0;
+  bit status_watch_on = 1'b0;
+  int status_watch_reads = 0;
+  int register_queue = 0;
+
   // reg_clk side port state
   bit reg_reset_window = 1'b0;
   bit reg_rst_low_since_edge = 1'b0;
@@ -929,6 +959,85 @@
     held_edges++;
   endtask
 
+  function automatic logic [4:0] phase_allowed(int state);
+    case (state)
+      PHASE_RESET: return 5'b00001 << READ_NONE;
+      PHASE_IDLE: return 5'b00001 << READ_IDLE;
+      PHASE_LOADING: return 5'b00001 << READ_LOADING;
+      default: return (5'b00001 << READ_VOTING) | (5'b00001 << READ_WALKING)
+                      | (phase_past_load ? 5'b00000 : 5'b00001 << READ_LOADING);
+    endcase
+  endfunction
+
+  function automatic string reading_name(int reading);
+    case (reading)
+      READ_NONE: return "no phase";
+      READ_LOADING: return "loading";
+      READ_VOTING: return "voting";
+      READ_WALKING: return "walking";
+      READ_IDLE: return "idle";
+      default: return "more than one phase";
+    endcase
+  endfunction
+
+  function automatic string allowed_names(logic [4:0] allowed);
+    string names;
+    names = "";
+    for (int reading = READ_NONE; reading <= READ_IDLE; reading++)
+      if (allowed[reading])
+        names = names == "" ? reading_name(reading) : {names, " or ", reading_name(reading)};
+    return names;
+  endfunction
+
+  function automatic int phase_reading(logic [3:0] bits);
+    case (bits)
+      4'b0000: return READ_NONE;
+      4'b0001: return READ_LOADING;
+      4'b0010: return READ_VOTING;
+      4'b0100: return READ_WALKING;
+      4'b1000: return READ_IDLE;
+      default: return READ_MIXED;
+    endcase
+  endfunction
+
+  // Follow STATUS bits 3 to 0 at the edge. The ports show the reset and its hold, the first beat, the end of the
+  // load's beats and the end-of-frame beat, but not where the load ends after its last beat or where a walk runs.
+  task automatic track_status_phase();
+    logic [4:0] allowed;
+    bit accepted;
+    int slot;
+    allowed = phase_allowed(phase_state);
+    if (phase_state == PHASE_RUNNING && m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1)
+      allowed = 5'b00001 << READ_VOTING;
+    if (reset_window)
+      allowed = allowed | (5'b00001 << READ_NONE);
+    slot = int'(held_edges % HELD_EDGES);
+    phase_edge_allowed[slot] = allowed;
+    phase_edge_running[slot] = phase_state == PHASE_RUNNING;
+    phase_edge_frame[slot] = phase_frame;
+
+    // step the phase
+    accepted = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && feed_next < input_count;
+    if (reset_window || edges_since_release < HOLD_END_EDGE) begin
+      phase_state = PHASE_RESET;
+    end else if (edges_since_release == HOLD_END_EDGE) begin
+      phase_state = PHASE_IDLE;
+    end else if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tlast === 1'b1) begin
+      phase_state = PHASE_IDLE;
+    end else if (accepted && beat_kind[feed_next] == KIND_START) begin
+      phase_frame++;
+      phase_beats = 1;
+      phase_past_load = 1'b0;
+      phase_state = s_axis_tlast === 1'b1 ? PHASE_RUNNING : PHASE_LOADING;
+    end else if (accepted && phase_state == PHASE_LOADING && beat_kind[feed_next] == KIND_DATA) begin
+      phase_beats++;
+      if (s_axis_tlast === 1'b1 || phase_beats == FRAME_BEATS)
+        phase_state = PHASE_RUNNING;
+    end else if (phase_state == PHASE_RUNNING && m_axis_tvalid === 1'b1) begin
+      phase_past_load = 1'b1;
+    end
+  endtask
+
   // check the end of the reset hold to the edge
   task automatic watch_reset_hold();
     if (!checks_on || reset_window || edges_since_release > READY_EDGE)
@@ -1032,6 +1141,7 @@
       READY_MOSTLY: ready = random_range(STREAM_OUTPUT, 0, 15) != 0;
       READY_RANDOM: ready = random_range(STREAM_OUTPUT, 0, 1) != 0;
       READY_NEVER: ready = 1'b0;
+      READY_HOLD_END: ready = !(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1);
       default: begin
         // Hold the first beat of every frame long enough for the output queue to fill and the walker to wait.
         if (stall_left == 0 && m_axis_tvalid && !frame_stalled) begin
@@ -1052,6 +1162,11 @@
     m_axis_tready <= ready;
   endtask
 
+  // Drop m_axis_tready in the cycle in which the end-of-frame beat appears, so that it waits from its first edge.
+  always @(negedge clk)
+    if (ready_mode == READY_HOLD_END && m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1)
+      m_axis_tready = 1'b0;
+
   always @(posedge clk) begin : clk_ports
     cycle++;
     reset_window = rst_low_since_edge || !rst_n;
@@ -1061,6 +1176,7 @@
     else if (edges_since_release < 1000000)
       edges_since_release++;
 
+    track_status_phase();
     track_output_held();
     watch_reset_hold();
     watch_input_port();
@@ -1147,9 +1263,11 @@
   end
 
   task automatic take_register_port();
+    register_queue++;
     while (register_busy)
       @(posedge reg_clk);
     register_busy = 1'b1;
+    register_queue--;
   endtask
 
   task automatic give_register_port();
@@ -1191,6 +1309,9 @@
     bit tie;
     bit expected;
     bit other;
+    logic [4:0] allowed;
+    int reading;
+    int slot;
     captured = ack_rise_edge - 3.0 * reg_period_ns;
     first = held_edges > HELD_EDGES ? held_edges - HELD_EDGES : 0;
     found = 0;
@@ -1223,6 +1344,30 @@
                      status[7], expected, status_access_time));
     if (status[31:8] !== 24'd0)
       fail($sformatf("STATUS reads 0x%08h, with bits 31 to 8 set", status));
+
+    // Check bits 3 to 0 against the phases allowed at the access edge. Once a read past a frame's last beat shows
+    // voting or walking, the load has ended.
+    slot = int'(access % HELD_EDGES);
+    allowed = phase_edge_allowed[slot];
+    if (tie)
+      allowed = allowed | phase_edge_allowed[(access - 1) % HELD_EDGES];
+    if (phase_edge_running[slot] && phase_edge_frame[slot] == phase_frame_voted)
+      allowed[READ_LOADING] = 1'b0;
+    reading = phase_reading(status[3:0]);
+    status_access_allowed = allowed;
+    phase_reads[reading]++;
+    if ($countones(allowed) == 1)
+      phase_reads_known[reading]++;
+    if (tie || phase_edge_allowed[slot] != phase_edge_allowed[(access + 1) % HELD_EDGES])
+      phase_reads_at_change++;
+    if (reading == READ_MIXED)
+      fail($sformatf("STATUS bits 3 to 0 read %04b, more than one phase, before the access edge at %0.3f ns, expected %s",
+                     status[3:0], status_access_time, allowed_names(allowed)));
+    else if (!allowed[reading])
+      fail($sformatf("STATUS bits 3 to 0 read %04b (%s) before the access edge at %0.3f ns, expected %s", status[3:0],
+                     reading_name(reading), status_access_time, allowed_names(allowed)));
+    if (phase_edge_running[slot] && (reading == READ_VOTING || reading == READ_WALKING))
+      phase_frame_voted = phase_edge_frame[slot];
   endtask
 
   task automatic expect_output_held(bit expected, string what);
@@ -1618,14 +1763,10 @@
                      status[7]));
   endtask
 
-  // Raise a STATUS read whose access edge is the edge that accepts the next first beat, which clears bit 7. The
-  // request is raised only where no clk edge lies near the reg_clk edge that captures it, so that the bench knows
-  // the access edge.
-  task automatic read_status_at_first_beat();
-    logic [31:0] status;
+  // Raise a STATUS read where no clk edge lies near the reg_clk edge that captures it, so that the bench knows the
+  // access edge, the third clk edge after the capture
+  task automatic raise_placed_status_read();
     real captured;
-    real first_beat_time;
-    bit waiting;
     take_register_port();
     repeat (4)
       @(posedge reg_clk);
@@ -1635,36 +1776,176 @@
     end while (edge_phase(captured, last_clk_edge, clk_period_ns) < EDGE_CLEARANCE_NS
                || edge_phase(captured, last_clk_edge, clk_period_ns) > clk_period_ns - EDGE_CLEARANCE_NS);
     #(0.1);
-    if (s_axis_tready !== 1'b1 || frames_started != 0)
-      fail("the block is not waiting for a first beat");
     raise_request(1'b0, ADDR_STATUS, 32'd0, 1'b1);
-    @(posedge reg_clk);
+  endtask
 
-    // offer the first beat at the second clk edge, so that it is accepted at the third
-    @(posedge clk);
-    #(clk_period_ns / 4.0);
-    feed_stop = frame_first_beat[1];
-    @(posedge clk);
-    #(clk_period_ns / 4.0);
-    waiting = frames_started == 0;
-    @(posedge clk);
-    first_beat_time = $realtime;
-    #(clk_period_ns / 4.0);
-    if (!waiting || frames_started != 1)
-      fail("the first beat was not accepted at the third clk edge after the request was captured");
+  // Perform a placed STATUS read and check that the bench's phase at its access edge is the one intended
+  task automatic finish_placed_status_read(real access_time, int intended, string what, output logic [31:0] status);
     finish_request(1'b0, ADDR_STATUS, status);
     give_register_port();
-    note($sformatf("STATUS read with its access edge at %0.3f ns, the first beat accepted at %0.3f ns",
-                   status_access_time, first_beat_time));
-    if (status_access_time != first_beat_time)
-      fail($sformatf("the bench placed the STATUS read at %0.3f ns, not at the first beat's edge at %0.3f ns",
-                     status_access_time, first_beat_time));
-    if (status[7] !== 1'b1)
-      fail($sformatf("STATUS bit 7 (output held) reads %b at the edge of the first beat, expected the 1 from before it",
-                     status[7]));
+    note($sformatf("STATUS read 0x%02h at the access edge %0.3f ns, %s", status[7:0], status_access_time, what));
+    if (status_access_time != access_time)
+      fail($sformatf("the bench placed the STATUS read at %0.3f ns, not at %0.3f ns, %s", status_access_time,
+                     access_time, what));
+    if (status_access_allowed != 5'b00001 << intended)
+      fail($sformatf("the bench allows %s at the access edge %s, not %s alone", allowed_names(status_access_allowed),
+                     what, reading_name(intended)));
+  endtask
+
+  // Raise a STATUS read whose access edge is the edge that accepts the next first beat, which clears bit 7, or with
+  // `early` at 1 the edge after it, where the frame is loading
+  task automatic read_status_at_first_beat(int early);
+    logic [31:0] status;
+    real edge_time [1:3];
+    int accepted;
+    bit held;
+    held = held_expected;
+    if (s_axis_tready !== 1'b1 || frames_started != 0)
+      fail("the block is not waiting for a first beat");
+    raise_placed_status_read();
+    @(posedge reg_clk);
+
+    // offer the first beat so that it is accepted at the third or second clk edge
+    accepted = 0;
+    for (int k = 1; k <= 3; k++) begin
+      if (k == 2 - early)
+        feed_stop = frame_first_beat[1];
+      @(posedge clk);
+      edge_time[k] = $realtime;
+      #(clk_period_ns / 4.0);
+      if (accepted == 0 && frames_started == 1)
+        accepted = k;
+    end
+    if (accepted != 3 - early)
+      fail($sformatf("the first beat was accepted at clk edge %0d after the request was captured, not at edge %0d",
+                     accepted, 3 - early));
+    finish_placed_status_read(edge_time[3], early == 0 ? READ_IDLE : READ_LOADING,
+                              early == 0 ? "where the first beat is accepted" : "after the first beat's edge", status);
+    if (early == 0 && status[7] !== held)
+      fail($sformatf("STATUS bit 7 (output held) reads %b at the edge of the first beat, expected the %b from before it",
+                     status[7], held));
     expect_output_held(1'b0, "after the first beat");
   endtask
 
+  // With the end-of-frame beat held on m_axis, raise a STATUS read whose access edge is the edge that accepts it, or
+  // with `early` at 1 the edge after it, where the block is idle
+  task automatic read_status_at_frame_end(int early);
+    logic [31:0] status;
+    real edge_time [1:3];
+    int accepted;
+    int ended;
+    if (m_axis_tvalid !== 1'b1 || m_axis_tlast !== 1'b1 || m_axis_tready !== 1'b0)
+      fail("the end-of-frame beat is not waiting on m_axis with m_axis_tready low");
+    ended = frames_ended;
+    raise_placed_status_read();
+    @(posedge reg_clk);
+
+    // raise m_axis_tready for the third or second clk edge
+    accepted = 0;
+    for (int k = 1; k <= 3; k++) begin
+      @(posedge clk);
+      edge_time[k] = $realtime;
+      #(clk_period_ns / 4.0);
+      if (accepted == 0 && frames_ended != ended)
+        accepted = k;
+      if (k == 2 - early) begin
+        ready_mode = READY_ALWAYS;
+        m_axis_tready = 1'b1;
+      end
+    end
+    if (accepted != 3 - early)
+      fail($sformatf("the end-of-frame beat was accepted at clk edge %0d after the request was captured, not at edge %0d",
+                     accepted, 3 - early));
+    finish_placed_status_read(edge_time[3], early == 0 ? READ_VOTING : READ_IDLE,
+                              early == 0 ? "where the end-of-frame beat is accepted" : "after the end-of-frame beat's edge",
+                              status);
+  endtask
+
+  // Hold the end-of-frame beat on m_axis for 100 cycles, then expect 0x82 (voting, output held) from 20 STATUS reads
+  task automatic read_status_with_end_held();
+    logic [31:0] status;
+    int differ;
+    ready_mode = READY_HOLD_END;
+    while (!(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1))
+      @(posedge clk);
+    wait_cycles(100);
+    differ = 0;
+    for (int k = 0; k < 20; k++) begin
+      read_register(ADDR_STATUS, status);
+      if (status[7:0] !== 8'h82)
+        differ++;
+    end
+    note($sformatf("STATUS read 20 times with the end-of-frame beat held on m_axis, %0d not 0x82", differ));
+    if (differ != 0)
+      fail($sformatf("STATUS reads 0x%02h, not 0x82 (voting, output held), at %0d of 20 reads with the end-of-frame beat held",
+                     status[7:0], differ));
+  endtask
+
+  // read STATUS back to back while status_watch_on is set, and let a waiting access take the port between reads
+  task automatic watch_status();
+    logic [31:0] status;
+    while (status_watch_on) begin
+      read_register(ADDR_STATUS, status);
+      status_watch_reads++;
+      if (register_queue != 0)
+        repeat (2)
+          @(posedge reg_clk);
+    end
+  endtask
+
+  task automatic start_status_watch();
+    status_watch_on = 1'b1;
+    fork
+      watch_status();
+    join_none
+  endtask
+
+  // One frame of the small case with STATUS read across its first beat, through its vote and walk from `delay` cycles
+  // after its last beat, and across its end-of-frame beat, held on m_axis or not
+  task automatic run_status_frame(int early, int delay, bit hold_end, int end_early);
+    begin_case();
+    write_config(0);
+    ready_mode = READY_ALWAYS;
+    read_status_at_first_beat(early);
+    wait_feed(frame_first_beat[1]);
+    wait_cycles(delay);
+    start_status_watch();
+    if (hold_end) begin
+      ready_mode = READY_HOLD_END;
+      while (!(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1))
+        @(posedge clk);
+      status_watch_on = 1'b0;
+      read_status_with_end_held();
+      read_status_at_frame_end(end_early);
+    end else begin
+      wait_frame_end(0);
+      wait_cycles(200);
+      status_watch_on = 1'b0;
+    end
+    wait_frame_end(0);
+    check_frame(0);
+    check_dropped();
+  endtask
+
+  // STATUS phases in four frames of the small case
+  task automatic run_status_phases();
+    int reads;
+    reads = status_reads;
+    load_case(case_choice == "" ? "small" : case_choice);
+    if (stopping)
+      return;
+    note("status phases: the first beat's next edge, reads from the last beat, the end-of-frame beat held");
+    run_status_frame(1, 0, 1'b1, 0);
+    note("status phases: the first beat's edge, reads from 16 cycles after the last beat, the end-of-frame beat free");
+    run_status_frame(0, 16, 1'b0, 0);
+    note("status phases: reads from 32 cycles after the last beat, the end-of-frame beat held and read after");
+    run_status_frame(1, 32, 1'b1, 1);
+    note("status phases: reads from 48 cycles after the last beat, the end-of-frame beat free");
+    run_status_frame(1, 48, 1'b0, 0);
+    note($sformatf("status phases: %0d STATUS reads, %0d of them back to back", status_reads - reads,
+                   status_watch_reads));
+  endtask
+
   // STATUS bit 7 in three frames of the small case: with m_axis_tready always high, held low from the first beat,
   // and with a read at the next first beat
   task automatic run_output_held();
@@ -1692,7 +1973,8 @@
       @(posedge clk);
     wait_cycles(random_range(STREAM_MAIN, 0, 20));
     expect_output_held(1'b1, "with a segment waiting and m_axis_tready low");
-    ready_mode = READY_ALWAYS;
+    read_status_with_end_held();
+    read_status_at_frame_end(0);
     wait_frame_end(0);
     check_frame(0);
     wait_feed(input_count);
@@ -1704,7 +1986,7 @@
     begin_case();
     write_config(0);
     feed_stop = 0;
-    read_status_at_first_beat();
+    read_status_at_first_beat(0);
     note("writing THRESHOLD, MIN_LENGTH and MAX_GAP inside the frame, which keeps its shadow copies");
     write_register(ADDR_THRESHOLD, 32'd255);
     write_register(ADDR_MIN_LENGTH, 32'd1023);
@@ -1749,6 +2031,16 @@
       fail("STATUS bit 7: no STATUS read was checked");
   endtask
 
+  task automatic finish_status_phases();
+    note($sformatf("STATUS bits 3 to 0: %0d reads checked: idle %0d, loading %0d, voting %0d, walking %0d, none %0d, mixed %0d",
+                   status_reads, phase_reads[READ_IDLE], phase_reads[READ_LOADING], phase_reads[READ_VOTING],
+                   phase_reads[READ_WALKING], phase_reads[READ_NONE], phase_reads[READ_MIXED]));
+    note($sformatf("STATUS bits 3 to 0: the phase known from the ports at %0d reads: idle %0d, loading %0d, voting %0d, none %0d; %0d reads at an edge where it changes",
+                   phase_reads_known[READ_IDLE] + phase_reads_known[READ_LOADING] + phase_reads_known[READ_VOTING]
+                   + phase_reads_known[READ_NONE], phase_reads_known[READ_IDLE], phase_reads_known[READ_LOADING],
+                   phase_reads_known[READ_VOTING], phase_reads_known[READ_NONE], phase_reads_at_change));
+  endtask
+
   task automatic run_resets();
     int offsets [0:4];
     offsets[0] = 60;
@@ -1803,22 +2095,27 @@
     give_register_port();
   endtask
 
-  // lose a write to reg_rst_n
+  // Assert reg_rst_n between a write's raise and the next reg_clk edge, which still captures the write and performs it
+  // without reg_ack, or raise the write after the reset's first reg_clk edge, which a simulation without delays ignores
   task automatic reg_reset_lost_write(logic [11:0] address, logic [31:0] data, logic [31:0] kept, bit during_reset);
     logic [31:0] value;
+    logic [31:0] expected;
     take_register_port();
     if (during_reset) begin
       reg_step();
       #(random_ns(STREAM_MAIN, 0.1, reg_period_ns - 0.5));
       reg_rst_n = 1'b0;
+      @(posedge reg_clk);
       reg_step();
       raise_request(1'b1, address, data, 1'b1);
-      note($sformatf("write of 0x%08h to 0x%03h raised during reg_rst_n", data, address));
+      note($sformatf("write of 0x%08h to 0x%03h raised during reg_rst_n, after its first reg_clk edge", data, address));
+      expected = kept;
     end else begin
       raise_request(1'b1, address, data, 1'b0);
       #(random_ns(STREAM_MAIN, 0.1, 1.7));
       reg_rst_n = 1'b0;
       note($sformatf("reg_rst_n asserted before the reg_clk edge that takes a write of 0x%08h to 0x%03h", data, address));
+      expected = data;
     end
     repeat (random_range(STREAM_MAIN, 2, 4))
       reg_step();
@@ -1827,8 +2124,12 @@
     release_reg_rst_n();
     raise_request(1'b0, address, 32'd0, 1'b1);
     finish_request(1'b0, address, value);
-    if (value !== kept)
-      fail($sformatf("a write that reg_rst_n cut off took effect: 0x%03h reads 0x%08h, expected 0x%08h", address, value, kept));
+    if (value !== expected && during_reset)
+      fail($sformatf("a write raised during reg_rst_n took effect: 0x%03h reads 0x%08h, expected 0x%08h", address, value,
+                     expected));
+    if (value !== expected && !during_reset)
+      fail($sformatf("a write captured at the first reg_clk edge of reg_rst_n was not performed: 0x%03h reads 0x%08h, expected 0x%08h",
+                     address, value, expected));
     give_register_port();
   endtask
 
@@ -2280,8 +2581,14 @@
         names[10] = "odd_threshold";
         ready_mode = READY_MOSTLY;
         feed_gap_percent = 10;
+        start_status_watch();
         for (int k = 0; k < 11; k++)
           play_case(names[k], 1'b0, 1'b0);
+        status_watch_on = 1'b0;
+        note($sformatf("STATUS read back to back %0d times, %0d of them in a walk", status_watch_reads,
+                       phase_reads[READ_WALKING]));
+        if (phase_reads[READ_WALKING] == 0)
+          fail("no STATUS read fell in a walk");
         print_figures(1'b0);
       end
       "r6_two_frames": begin
@@ -2297,8 +2604,11 @@
           register_chatter();
         join_none
         play_case(case_choice == "" ? "workload" : case_choice, 1'b0, 1'b0);
+        start_status_watch();
         play_case("r6_two_frames", 1'b1, 1'b1);
+        status_watch_on = 1'b0;
         chatter_on = 1'b0;
+        note($sformatf("STATUS read back to back %0d times across two frames back to back", status_watch_reads));
         print_figures(1'b0);
       end
       "overflow": begin
@@ -2325,6 +2635,8 @@
         run_resets();
         if (!stopping)
           run_output_held();
+        if (!stopping)
+          run_status_phases();
         print_figures(1'b0);
       end
       "output_held": begin
@@ -2344,6 +2656,7 @@
 
     wait_cycles(MAP_WAIT + 4);
     finish_output_held();
+    finish_status_phases();
     sb_finish();
     finish_run();
   end
