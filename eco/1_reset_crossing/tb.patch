diff --git a/tb/keady_ppht_tb.sv b/tb/keady_ppht_tb.sv
index 487207e..6ce0a5a 100644
--- a/tb/keady_ppht_tb.sv
+++ b/tb/keady_ppht_tb.sv
@@ -21,6 +21,14 @@ module keady_ppht_tb;
   localparam int READY_EDGE = 12;
   localparam int MOST_ERRORS = 10;
   localparam int ACK_WAIT = 200;
+  // The port takes a request raised after rst_n at the third reg_clk edge after the release at the earliest, and
+  // its acknowledge needs two more edges through the synchronizer. A reg_ack before then answers a request that the
+  // reset dropped.
+  localparam int RELEASE_ACK_EDGES = 5;
+  // rst_n pulses with a write held in the reg_clk half
+  localparam int SHORT_PULSES = 12;
+  localparam real EDGE_CLEARANCE_NS = 0.02;
+  localparam real CORNER_NS = 0.2;
 
   // register map
   localparam logic [11:0] ADDR_ID = 12'h000;
@@ -192,6 +200,9 @@ module keady_ppht_tb;
   bit reg_rst_low_since_edge = 1'b0;
   bit rst_low_since_reg_edge = 1'b0;
   int rst_low_reg_edges = 0;
+  int reg_edges_since_rst = 1000000;
+  real last_clk_edge = 0.0;
+  real last_reg_edge = 0.0;
   bit ack_before = 1'b0;
   bit request_acked = 1'b0;
   bit request_void = 1'b0;
@@ -1037,8 +1048,22 @@ module keady_ppht_tb;
   always @(negedge reg_rst_n)
     reg_rst_low_since_edge = 1'b1;
 
-  always @(negedge rst_n)
+  always @(negedge rst_n) begin
     rst_low_since_reg_edge = 1'b1;
+    reg_edges_since_rst = 0;
+  end
+
+  // count reg_clk edges since rst_n
+  always @(posedge reg_clk) begin
+    last_reg_edge = $realtime;
+    if (!rst_n)
+      reg_edges_since_rst = 0;
+    else if (reg_edges_since_rst < 1000000)
+      reg_edges_since_rst++;
+  end
+
+  always @(posedge clk)
+    last_clk_edge = $realtime;
 
   // A request that is high and unanswered when either reset is asserted must never be acknowledged.
   always @(negedge rst_n or negedge reg_rst_n)
@@ -1072,6 +1097,9 @@ module keady_ppht_tb;
             fail("reg_ack rose without reg_req");
           else if (request_void)
             fail("reg_ack rose for a request that was in flight across a reset");
+          else if (reg_edges_since_rst < RELEASE_ACK_EDGES)
+            fail($sformatf("reg_ack rose %0d reg_clk edges after rst_n was released, before a request raised after the reset can be answered",
+                           reg_edges_since_rst));
           else if (request_acked)
             fail("reg_ack rose twice for one request");
           request_acked = 1'b1;
@@ -1606,6 +1634,242 @@ module keady_ppht_tb;
     expect_register(ADDR_DROPPED, 32'd0, "DROPPED after rst_n");
   endtask
 
+  // place pulses against both clocks
+
+  function automatic real edge_phase(real at, real origin, real period);
+    real since;
+    since = at - origin;
+    return since - period * $floor(since / period);
+  endfunction
+
+  function automatic real edge_clearance(real at);
+    real clk_phase;
+    real reg_phase;
+    real clearance;
+    clk_phase = edge_phase(at, last_clk_edge, clk_period_ns);
+    reg_phase = edge_phase(at, last_reg_edge, reg_period_ns);
+    clearance = clk_phase;
+    if (clk_period_ns - clk_phase < clearance)
+      clearance = clk_period_ns - clk_phase;
+    if (reg_phase < clearance)
+      clearance = reg_phase;
+    if (reg_period_ns - reg_phase < clearance)
+      clearance = reg_period_ns - reg_phase;
+    return clearance;
+  endfunction
+
+  // Find a start for a pulse after the reg_clk edge at `taken` or one of the next two, before reg_ack can rise, and
+  // with late set no earlier than three clk periods after `taken`. Placement 0 starts just after a reg_clk edge and
+  // ends just before a clk edge, which gives the clk half the longest time to act on a held request before the reg_clk
+  // half sees the reset. Placement 2 is the opposite corner and 1 is anywhere. Neither end may lie on an edge of either
+  // clock, where the simulator's order of events would decide the outcome.
+  function automatic real pulse_start(real taken, real width_ns, int placement, bit late);
+    real low;
+    real high;
+    real end_low;
+    real end_high;
+    real span;
+    real offset;
+    real candidate;
+    real end_phase;
+    int first;
+    int edges_after;
+    low = EDGE_CLEARANCE_NS;
+    high = reg_period_ns - EDGE_CLEARANCE_NS;
+    end_low = EDGE_CLEARANCE_NS;
+    end_high = clk_period_ns - EDGE_CLEARANCE_NS;
+    if (placement == 0) begin
+      high = CORNER_NS;
+      end_low = clk_period_ns - CORNER_NS;
+    end else if (placement == 2) begin
+      low = reg_period_ns - CORNER_NS;
+      end_high = CORNER_NS;
+    end
+    span = high - low;
+    first = random_range(STREAM_MAIN, 0, 2);
+    offset = random_ns(STREAM_MAIN, 0.0, span);
+    for (int k = 0; k < 3; k++) begin
+      edges_after = (first + k) % 3;
+      for (int step = 0; 0.005 * real'(step) <= span; step++) begin
+        candidate = taken + reg_period_ns * real'(edges_after) + low
+                    + edge_phase(offset + 0.005 * real'(step), 0.0, span);
+        end_phase = edge_phase(candidate + width_ns, last_clk_edge, clk_period_ns);
+        if (edge_clearance(candidate) >= EDGE_CLEARANCE_NS && edge_clearance(candidate + width_ns) >= EDGE_CLEARANCE_NS
+            && end_phase >= end_low && end_phase <= end_high
+            && (!late || candidate >= taken + 3.0 * clk_period_ns))
+          return candidate;
+      end
+    end
+    return -1.0;
+  endfunction
+
+  function automatic logic [11:0] config_address(int index);
+    case (index)
+      0: return ADDR_THRESHOLD;
+      1: return ADDR_MIN_LENGTH;
+      2: return ADDR_MAX_GAP;
+      default: return ADDR_SEED;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] config_reset_value(int index);
+    case (index)
+      0: return THRESHOLD_RESET;
+      1: return MIN_LENGTH_RESET;
+      2: return MAX_GAP_RESET;
+      default: return SEED_RESET;
+    endcase
+  endfunction
+
+  // draw a value that the register holds and that differs from its reset value
+  function automatic logic [31:0] config_value(int index);
+    logic [31:0] value;
+    value = next_random(STREAM_MAIN);
+    if (index == 0 || index == 2)
+      value = value & 32'h000000FF;
+    else if (index == 1)
+      value = value & 32'h000003FF;
+    if (value == config_reset_value(index))
+      value = value ^ 32'h00000001;
+    return value;
+  endfunction
+
+  // Pulse rst_n for width_ns while the reg_clk half holds a write to configuration register `index`, then access
+  // the port in the first reg_clk cycle after the pulse. In a frame the access is a read of the same register, since
+  // the frame is replayed at the reset values.
+  task automatic short_rst_with_write(int index, logic [31:0] data, real width_ns, int placement, bit in_frame,
+                                      bit open_output);
+    logic [11:0] address;
+    logic [11:0] access_address;
+    logic [31:0] access_data;
+    logic [31:0] value;
+    bit access_write;
+    int other;
+    real taken;
+    real start;
+    real wait_ns;
+
+    address = config_address(index);
+    take_register_port();
+    raise_request(1'b1, address, data, 1'b0);
+    @(posedge reg_clk);
+    taken = $realtime;
+
+    // place the pulse
+    start = pulse_start(taken, width_ns, placement, open_output);
+    if (start < 0.0) begin
+      note($sformatf("no start for placement %0d of a %0.3f ns pulse, so it starts anywhere", placement, width_ns));
+      start = pulse_start(taken, width_ns, 1, open_output);
+    end
+
+    // Open the segment port one edge before the pulse, so that the waiting beat leaves at the last clk edge before
+    // it and the reset cuts the beat behind it.
+    if (open_output) begin
+      wait_ns = start - edge_phase(start, last_clk_edge, clk_period_ns) - 1.5 * clk_period_ns - $realtime;
+      #(wait_ns > 0.0 ? wait_ns : 0.0);
+      ready_mode = READY_ALWAYS;
+    end
+    wait_ns = start - $realtime;
+    #(wait_ns > 0.0 ? wait_ns : 0.0);
+
+    // pulse rst_n with reg_req dropped
+    if (reg_ack)
+      fail("reg_ack within three reg_clk edges of the edge that took a write");
+    if (in_frame && frames_ended != 0)
+      fail($sformatf("%s: the frame ended before the reset could be placed inside it", case_name));
+    note($sformatf("rst_n pulse of %0.3f ns with a write of 0x%08h to 0x%03h in flight: from %0.3f ns after reg_clk edge %0d of the write and %0.3f ns after a clk edge to %0.3f ns after a reg_clk edge and %0.3f ns after a clk edge",
+                   width_ns, data, address, edge_phase(start, last_reg_edge, reg_period_ns),
+                   int'($floor((start - taken) / reg_period_ns)), edge_phase(start, last_clk_edge, clk_period_ns),
+                   edge_phase(start + width_ns, last_reg_edge, reg_period_ns),
+                   edge_phase(start + width_ns, last_clk_edge, clk_period_ns)));
+    if (in_frame)
+      note($sformatf("%s: beat %0d, %0d output beats taken", case_name, feed_next, output_next));
+    assert_rst_n();
+    if (!in_frame)
+      feed_stop = 0;
+    reg_req = 1'b0;
+    #(width_ns);
+    rst_n = 1'b1;
+    note("rst_n released");
+
+    // access in the first reg_clk cycle
+    #(EDGE_CLEARANCE_NS / 2.0);
+    access_write = !in_frame && random_range(STREAM_MAIN, 0, 1) == 1;
+    other = (index + random_range(STREAM_MAIN, 1, 3)) % 4;
+    access_address = access_write ? config_address(other) : address;
+    access_data = access_write ? config_value(other) : 32'd0;
+    note($sformatf("%s 0x%03h in the first reg_clk cycle after rst_n", access_write ? "writing" : "reading", access_address));
+    raise_request(access_write, access_address, access_data, 1'b1);
+    finish_request(access_write, access_address, value);
+    if (!access_write && value !== config_reset_value(index))
+      fail($sformatf("0x%03h reads 0x%08h after a %0.3f ns rst_n pulse with a write in flight, expected its reset value 0x%08h",
+                     address, value, width_ns, config_reset_value(index)));
+    give_register_port();
+
+    // read back after a first write
+    if (access_write) begin
+      expect_register(address, config_reset_value(index), $sformatf("after a %0.3f ns rst_n pulse with a write in flight",
+                                                                    width_ns));
+      expect_register(access_address, access_data, "write in the first reg_clk cycle after rst_n");
+    end
+  endtask
+
+  // pulse rst_n with a write in flight in the load or with a segment leaving, then replay frame 0
+  task automatic short_reset_in_frame(bit at_output, real width_ns);
+    int index;
+    int placement;
+    logic [31:0] data;
+    begin_case();
+    write_config(0);
+    ready_mode = at_output ? READY_NEVER : READY_MOSTLY;
+    feed_stop = frame_first_beat[1];
+    if (at_output) begin
+      while (!m_axis_tvalid)
+        @(posedge clk);
+      wait_cycles(random_range(STREAM_MAIN, 0, 50));
+    end else begin
+      wait_into_load();
+    end
+    index = random_range(STREAM_MAIN, 0, 3);
+    data = config_value(index);
+    placement = random_range(STREAM_MAIN, 0, 2);
+    short_rst_with_write(index, data, width_ns, placement, 1'b1, at_output);
+    ready_mode = READY_MOSTLY;
+    if (stopping)
+      return;
+    wait_frame_end(0);
+    check_frame(0);
+    check_dropped();
+  endtask
+
+  // rst_n pulses from one clk period to 16 ns
+  task automatic run_short_resets();
+    real widths [0:SHORT_PULSES - 1];
+    int index;
+    int placement;
+    logic [31:0] data;
+    for (int k = 0; k < 3; k++) begin
+      widths[k] = clk_period_ns;
+      widths[k + 3] = 2.0;
+    end
+    for (int k = 6; k < SHORT_PULSES; k++)
+      widths[k] = k == SHORT_PULSES - 1 ? 16.0 : 2.0 * real'(k - 4);
+
+    // pulse with the block idle
+    for (int k = 0; k < SHORT_PULSES && !stopping; k++) begin
+      index = random_range(STREAM_MAIN, 0, 3);
+      data = config_value(index);
+      placement = k < 6 ? k % 3 : random_range(STREAM_MAIN, 0, 2);
+      short_rst_with_write(index, data, widths[k], placement, 1'b0, 1'b0);
+    end
+
+    // pulse in traffic
+    if (!stopping)
+      short_reset_in_frame(1'b0, widths[random_range(STREAM_MAIN, 0, SHORT_PULSES - 1)]);
+    if (!stopping)
+      short_reset_in_frame(1'b1, widths[random_range(STREAM_MAIN, 0, SHORT_PULSES - 1)]);
+  endtask
+
   task automatic check_register_map();
     logic [31:0] value;
     logic [31:0] threshold;
@@ -1677,6 +1941,9 @@ module keady_ppht_tb;
     wait_frame_end(0);
     check_frame(0);
     check_dropped();
+
+    // pulse rst_n briefly with a write in flight
+    run_short_resets();
   endtask
 
   // pick the run
