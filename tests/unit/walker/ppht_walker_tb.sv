// Walker partition unit testbench
`timescale 1ns/1ps

module ppht_walker_tb;

  localparam integer RECORDS = 1 << 18;
  localparam integer PS_LATENCY = 3;
  localparam integer WALK_LIMIT = 400000;

  localparam [7:0] OP_LOAD = 8'h01;
  localparam [7:0] OP_PS = 8'h02;
  localparam [7:0] OP_WALK = 8'h03;
  localparam [7:0] OP_SEGMENT = 8'h04;
  localparam [7:0] OP_UNVOTE = 8'h05;
  localparam [7:0] OP_END_WALK = 8'h06;
  localparam [7:0] OP_PROBE = 8'h07;
  localparam [7:0] OP_READY = 8'h08;
  localparam [7:0] OP_INJECT = 8'h09;
  localparam [7:0] OP_TARGET = 8'h0A;
  localparam [7:0] OP_EXPECT_ADJACENT = 8'h0B;
  localparam [7:0] OP_RESET = 8'h0C;
  localparam [7:0] OP_EXPECT_HELD = 8'h0D;
  localparam [7:0] OP_SECTION = 8'h0E;
  localparam [7:0] OP_FINISH = 8'hFF;

  reg clk;
  reg rst_n;
  reg scan_en;
  reg [1:0] scan_in;
  wire [1:0] scan_out;
  reg [7:0] cfg_max_gap;
  reg [9:0] cfg_min_length;
  reg pm_wr_valid;
  wire pm_wr_ready;
  reg [11:0] pm_wr_addr;
  reg [127:0] pm_wr_data;
  reg ps_req_valid;
  reg ps_req_op;
  reg [8:0] ps_req_x;
  reg [8:0] ps_req_y;
  wire ps_rsp_valid;
  wire ps_rsp_hit;
  reg wk_start;
  reg [8:0] wk_x;
  reg [8:0] wk_y;
  reg [7:0] wk_angle;
  wire wk_busy;
  wire uv_valid;
  reg uv_ready;
  wire [8:0] uv_x;
  wire [8:0] uv_y;
  wire sg_valid;
  reg sg_ready;
  wire [8:0] sg_x0;
  wire [8:0] sg_y0;
  wire [8:0] sg_x1;
  wire [8:0] sg_y1;
  wire [7:0] sg_angle;
  wire [9:0] sg_length;

  ppht_walker dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cfg_max_gap(cfg_max_gap),
    .cfg_min_length(cfg_min_length),
    .pm_wr_valid(pm_wr_valid),
    .pm_wr_ready(pm_wr_ready),
    .pm_wr_addr(pm_wr_addr),
    .pm_wr_data(pm_wr_data),
    .ps_req_valid(ps_req_valid),
    .ps_req_op(ps_req_op),
    .ps_req_x(ps_req_x),
    .ps_req_y(ps_req_y),
    .ps_rsp_valid(ps_rsp_valid),
    .ps_rsp_hit(ps_rsp_hit),
    .wk_start(wk_start),
    .wk_x(wk_x),
    .wk_y(wk_y),
    .wk_angle(wk_angle),
    .wk_busy(wk_busy),
    .uv_valid(uv_valid),
    .uv_ready(uv_ready),
    .uv_x(uv_x),
    .uv_y(uv_y),
    .sg_valid(sg_valid),
    .sg_ready(sg_ready),
    .sg_x0(sg_x0),
    .sg_y0(sg_y0),
    .sg_x1(sg_x1),
    .sg_y1(sg_y1),
    .sg_angle(sg_angle),
    .sg_length(sg_length)
  );

  initial begin
    clk = 1'b0;
    forever #0.357 clk = ~clk;
  end

  reg [159:0] commands [0:RECORDS - 1];
  string command_path;
  integer errors;
  integer cycle;
  integer in_reset;

  // pixel-state responses expected in order
  integer ps_expect_hit [$];
  integer ps_expect_check [$];
  integer ps_expect_cycle [$];
  integer ps_expect_latency [$];
  integer ps_last_sample;
  integer ps_last_hit;
  integer ps_count;
  integer ps_latency_checked;
  integer ps_latency_delayed;
  integer issue_at_edge;

  // walk transfers
  reg [17:0] unvotes_seen [$];
  reg [53:0] segments_seen [$];
  integer uv_percent;
  integer sg_percent;
  integer stall_left;

  // same-word injection
  integer inject_mode;
  integer target_x [$];
  integer target_y [$];
  integer target_op [$];
  integer target_hit [$];
  integer target_sent [$];
  integer injected;
  integer inject_x;
  integer inject_y;
  integer inject_op;
  integer inject_hit;
  integer inject_latency;
  integer pair_left;

  // requests taken from the port controller's hold register
  integer held_issued;
  integer held_followed;
  integer held_total;

  // loader beats that waited behind a pixel-state request
  integer beat_waits;
  integer beat_waits_total;

  // issue order at the pixel map
  integer issue_last_cycle;
  integer issue_last_kind;
  integer issue_last_addr;
  integer ps_then_clear;
  integer clear_then_ps;

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      $display("walker tb: ERROR at cycle %0d: %s", cycle, message);
      if (errors > 20) begin
        $display("walker tb: too many errors");
        $display("FAIL");
        $finish;
      end
    end
  endtask

  // sample the outputs of the current cycle, then clock
  task automatic tick;
    integer kind;
    integer addr;
    integer word_addr;
    integer t;
    begin
      injected = 0;
      inject_latency = 0;

      if (!in_reset) begin
        if ((pm_wr_ready !== 1'b0 && pm_wr_ready !== 1'b1) || (ps_rsp_valid !== 1'b0 && ps_rsp_valid !== 1'b1)
            || (wk_busy !== 1'b0 && wk_busy !== 1'b1) || (uv_valid !== 1'b0 && uv_valid !== 1'b1)
            || (sg_valid !== 1'b0 && sg_valid !== 1'b1))
          fail("control output unknown");

        if (uv_valid === 1'b1 && uv_ready) begin
          unvotes_seen.push_back({uv_y, uv_x});
          if (wk_busy !== 1'b1)
            fail("un-vote taken while wk_busy is low");
        end

        if (sg_valid === 1'b1 && sg_ready) begin
          segments_seen.push_back({sg_length, sg_angle, sg_y1, sg_x1, sg_y0, sg_x0});
          if (wk_busy !== 1'b1)
            fail("segment taken while wk_busy is low");
        end

        if (ps_rsp_valid === 1'b1) begin
          if (ps_expect_hit.size() == 0) begin
            fail("pixel-state response without a request");
          end else begin
            ps_last_hit = ps_rsp_hit;
            if (ps_expect_check[0] && ps_rsp_hit !== ps_expect_hit[0][0])
              fail($sformatf("pixel-state hit %0d, expected %0d", ps_rsp_hit, ps_expect_hit[0]));
            // one cycle more only when the port issued at the edge that took the request
            if (ps_expect_latency[0] != 0) begin
              ps_latency_checked = ps_latency_checked + 1;
              if (ps_expect_latency[0] != PS_LATENCY)
                ps_latency_delayed = ps_latency_delayed + 1;
              if (cycle - ps_expect_cycle[0] != ps_expect_latency[0])
                fail($sformatf("pixel-state latency %0d, expected %0d", cycle - ps_expect_cycle[0], ps_expect_latency[0]));
            end
            void'(ps_expect_hit.pop_front());
            void'(ps_expect_check.pop_front());
            void'(ps_expect_cycle.pop_front());
            void'(ps_expect_latency.pop_front());
          end
        end

        // send a pair of requests in consecutive cycles, the first behind a walker operation
        if (pair_left) begin
          pair_left = 0;
          for (t = 0; t < target_x.size(); t = t + 1) begin
            if (!injected && !target_sent[t]) begin
              target_sent[t] = 1;
              injected = 1;
              inject_x = target_x[t];
              inject_y = target_y[t];
              inject_op = target_op[t];
              inject_hit = target_hit[t];
              inject_latency = PS_LATENCY + 2;
            end
          end
        end else if (inject_mode == 3 && !ps_req_valid && cycle >= ps_last_sample + 2
                     && dut.u_port.issue_walk === 1'b1) begin
          for (t = 0; t < target_x.size(); t = t + 1) begin
            if (!injected && !target_sent[t] && t + 1 < target_x.size() && !target_sent[t + 1]) begin
              target_sent[t] = 1;
              injected = 1;
              pair_left = 1;
              inject_x = target_x[t];
              inject_y = target_y[t];
              inject_op = target_op[t];
              inject_hit = target_hit[t];
              inject_latency = PS_LATENCY + 1;
            end
          end
        end

        // send a target pixel-state operation as a loader beat is taken
        if (inject_mode == 4 && !injected && !ps_req_valid && cycle >= ps_last_sample + 1
            && pm_wr_valid === 1'b1 && pm_wr_ready === 1'b1) begin
          for (t = 0; t < target_x.size(); t = t + 1) begin
            if (!injected && !target_sent[t]) begin
              target_sent[t] = 1;
              injected = 1;
              inject_x = target_x[t];
              inject_y = target_y[t];
              inject_op = target_op[t];
              inject_hit = target_hit[t];
            end
          end
        end

        // send a target pixel-state operation next to a clear of its word
        if ((inject_mode == 1 || inject_mode == 2) && !injected && !ps_req_valid && cycle >= ps_last_sample + 1) begin
          word_addr = -1;
          if (inject_mode == 1 && dut.u_port.issue_walk === 1'b1 && dut.u_port.walk_req_clear === 1'b1)
            word_addr = dut.u_port.walk_req_addr;
          if (inject_mode == 2 && dut.u_corridor.clear_issue === 1'b1)
            word_addr = dut.u_corridor.check_tag[dut.u_corridor.clear_side];
          if (word_addr >= 0) begin
            for (t = 0; t < target_x.size(); t = t + 1) begin
              if (!injected && !target_sent[t] && target_y[t] * 8 + target_x[t] / 64 == word_addr) begin
                target_sent[t] = 1;
                injected = 1;
                inject_x = target_x[t];
                inject_y = target_y[t];
                inject_op = target_op[t];
                inject_hit = target_hit[t];
              end
            end
          end
        end
        if (injected) begin
          ps_req_valid = 1'b1;
          ps_req_op = inject_op[0];
          ps_req_x = inject_x[8:0];
          ps_req_y = inject_y[8:0];
        end

        // count requests issued from the hold register, and those that arrive as one leaves it
        if (dut.u_port.issue_ps === 1'b1 && dut.u_port.hold_valid === 1'b1) begin
          held_issued = held_issued + 1;
          held_total = held_total + 1;
          if (dut.u_port.ps_valid_q === 1'b1)
            held_followed = held_followed + 1;
        end

        // count loader beats that arrive as a request takes the slot
        if (dut.u_port.issue_ps === 1'b1 && dut.u_port.load_new === 1'b1) begin
          beat_waits = beat_waits + 1;
          beat_waits_total = beat_waits_total + 1;
        end

        // count pixel-state and clear issues two cycles apart on one word
        if (dut.u_port.issue_any === 1'b1) begin
          if (dut.u_port.issue_ps === 1'b1) begin
            kind = 1;
            addr = dut.u_port.ps_addr;
          end else if (dut.u_port.issue_walk === 1'b1 && dut.u_port.walk_req_clear === 1'b1) begin
            kind = 2;
            addr = dut.u_port.walk_req_addr;
          end else begin
            kind = 0;
            addr = -1;
          end
          if (addr == issue_last_addr && cycle + 1 - issue_last_cycle == 2) begin
            if (issue_last_kind == 1 && kind == 2)
              ps_then_clear = ps_then_clear + 1;
            if (issue_last_kind == 2 && kind == 1)
              clear_then_ps = clear_then_ps + 1;
          end
          issue_last_cycle = cycle + 1;
          issue_last_kind = kind;
          issue_last_addr = addr;
        end
      end

      issue_at_edge = dut.u_port.issue_any === 1'b1;

      @(posedge clk);
      #0.05;
      cycle = cycle + 1;

      if (injected) begin
        ps_req_valid = 1'b0;
        ps_last_sample = cycle;
        ps_count = ps_count + 1;
        ps_expect_hit.push_back(inject_hit);
        ps_expect_check.push_back(1);
        ps_expect_cycle.push_back(cycle);
        ps_expect_latency.push_back(inject_latency != 0 ? inject_latency : PS_LATENCY + issue_at_edge);
      end

      if (stall_left > 0) begin
        stall_left = stall_left - 1;
        uv_ready = 1'b0;
        sg_ready = 1'b0;
      end else begin
        uv_ready = ($urandom % 100) < uv_percent;
        sg_ready = ($urandom % 100) < sg_percent;
      end
    end
  endtask

  task automatic ticks(input integer count);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1)
        tick;
    end
  endtask

  // send one pixel-state operation
  task automatic ps_send(input integer op, input integer x, input integer y, input integer check,
                         input integer expected, input integer chained);
    begin
      if (!chained) begin
        while (ps_expect_hit.size() != 0)
          tick;
      end
      while (cycle < ps_last_sample + 1)
        tick;
      ps_req_valid = 1'b1;
      ps_req_op = op[0];
      ps_req_x = x[8:0];
      ps_req_y = y[8:0];
      tick;
      ps_req_valid = 1'b0;
      ps_last_sample = cycle;
      ps_count = ps_count + 1;
      ps_expect_hit.push_back(expected);
      ps_expect_check.push_back(check);
      ps_expect_cycle.push_back(cycle);
      ps_expect_latency.push_back(PS_LATENCY + issue_at_edge);
    end
  endtask

  task automatic ps_wait;
    integer limit;
    begin
      limit = 0;
      while (ps_expect_hit.size() != 0) begin
        tick;
        limit = limit + 1;
        if (limit > 100) begin
          fail("pixel-state response missing");
          ps_expect_hit.delete();
          ps_expect_check.delete();
          ps_expect_cycle.delete();
          ps_expect_latency.delete();
        end
      end
    end
  endtask

  // find a pixel state with self-restoring operations
  task automatic probe(input integer x, input integer y, input integer expected);
    integer found;
    begin
      ps_send(0, x, y, 0, 0, 0);
      ps_wait;
      if (ps_last_hit) begin
        found = 1;
        ps_send(1, x, y, 1, 1, 0);
      end else begin
        ps_send(1, x, y, 0, 0, 0);
        ps_wait;
        if (ps_last_hit) begin
          found = 2;
          ps_send(0, x, y, 1, 1, 0);
        end else begin
          found = 0;
        end
      end
      ps_wait;
      if (found != expected)
        fail($sformatf("pixel (%0d, %0d) is %0d, expected %0d", x, y, found, expected));
    end
  endtask

  // stream loader writes with random gaps
  integer index;

  task automatic load_words;
    integer taken;
    integer words;
    begin
      words = 0;
      while (commands[index][159:152] == OP_LOAD) begin
        pm_wr_valid = 1'b1;
        pm_wr_addr = commands[index][139:128];
        pm_wr_data = commands[index][127:0];
        taken = 0;
        while (!taken) begin
          taken = pm_wr_ready === 1'b1;
          tick;
        end
        words = words + 1;
        index = index + 1;
        if (($urandom % 8) == 0) begin
          pm_wr_valid = 1'b0;
          tick;
        end
      end
      pm_wr_valid = 1'b0;
      $display("walker tb: loaded %0d words at cycle %0d", words, cycle);
    end
  endtask

  // run one walk and compare its segment and un-votes
  integer walks;
  integer unvotes_total;
  integer segments_total;

  task automatic do_walk(input reg [151:0] payload);
    reg [53:0] expect_segment;
    reg [17:0] expect_unvotes [$];
    integer has_segment;
    integer expect_count;
    integer limit;
    integer i;
    integer t;
    integer start_cycle;
    begin
      has_segment = payload[44];
      expect_count = payload[54:45];
      index = index + 1;
      if (has_segment) begin
        if (commands[index][159:152] != OP_SEGMENT)
          fail("command file: segment record missing");
        expect_segment = commands[index][53:0];
        index = index + 1;
      end
      for (i = 0; i < expect_count; i = i + 1) begin
        expect_unvotes.push_back(commands[index][17:0]);
        index = index + 1;
      end
      if (commands[index][159:152] != OP_END_WALK)
        fail("command file: end of walk missing");
      index = index + 1;

      ps_wait;
      unvotes_seen.delete();
      segments_seen.delete();
      cfg_max_gap = payload[33:26];
      cfg_min_length = payload[43:34];
      wk_x = payload[8:0];
      wk_y = payload[17:9];
      wk_angle = payload[25:18];
      wk_start = 1'b1;
      tick;
      wk_start = 1'b0;
      start_cycle = cycle;
      if (wk_busy !== 1'b1)
        fail("wk_busy low in the cycle after wk_start");
      limit = 0;
      while (wk_busy !== 1'b0 && limit < WALK_LIMIT) begin
        tick;
        limit = limit + 1;
      end
      if (limit >= WALK_LIMIT)
        fail("walk did not finish");
      ticks(6);
      ps_wait;

      // send targets that found no clear of their word
      for (t = 0; t < target_x.size(); t = t + 1) begin
        if (!target_sent[t]) begin
          target_sent[t] = 1;
          ps_send(target_op[t], target_x[t], target_y[t], 1, target_hit[t], 0);
        end
      end
      ps_wait;

      walks = walks + 1;
      if (has_segment) begin
        if (segments_seen.size() != 1)
          fail($sformatf("walk %0d: %0d segments, expected one", walks, segments_seen.size()));
        else if (segments_seen[0] !== expect_segment)
          fail($sformatf("walk %0d: segment (%0d,%0d)-(%0d,%0d) a%0d l%0d, expected (%0d,%0d)-(%0d,%0d) a%0d l%0d", walks,
                         segments_seen[0][8:0], segments_seen[0][17:9], segments_seen[0][26:18], segments_seen[0][35:27],
                         segments_seen[0][43:36], segments_seen[0][53:44],
                         expect_segment[8:0], expect_segment[17:9], expect_segment[26:18], expect_segment[35:27],
                         expect_segment[43:36], expect_segment[53:44]));
        segments_total = segments_total + 1;
      end else if (segments_seen.size() != 0) begin
        fail($sformatf("walk %0d: segment not expected", walks));
      end
      if (unvotes_seen.size() != expect_count) begin
        fail($sformatf("walk %0d: %0d un-votes, expected %0d", walks, unvotes_seen.size(), expect_count));
      end else begin
        for (i = 0; i < expect_count; i = i + 1) begin
          if (unvotes_seen[i] !== expect_unvotes[i])
            fail($sformatf("walk %0d: un-vote %0d at (%0d, %0d), expected (%0d, %0d)", walks, i,
                           unvotes_seen[i][8:0], unvotes_seen[i][17:9], expect_unvotes[i][8:0], expect_unvotes[i][17:9]));
        end
      end
      unvotes_total = unvotes_total + expect_count;
      if (walks % 20 == 0)
        $display("walker tb: %0d walks done at cycle %0d (last took %0d cycles)", walks, cycle, cycle - start_cycle);
    end
  endtask

  // assert reset in the middle of a walk and check the outputs fall
  task automatic reset_in_walk(input reg [151:0] payload);
    integer i;
    begin
      ps_wait;
      cfg_max_gap = 8'd3;
      cfg_min_length = 10'd1;
      wk_x = payload[8:0];
      wk_y = payload[17:9];
      wk_angle = payload[25:18];
      wk_start = 1'b1;
      tick;
      wk_start = 1'b0;
      ticks(payload[45:34]);
      rst_n = 1'b0;
      ps_req_valid = 1'b1;
      ps_req_op = 1'b0;
      ps_req_x = 9'd1;
      ps_req_y = 9'd1;
      pm_wr_valid = 1'b1;
      ticks(2);
      in_reset = 1;
      for (i = 0; i < 6; i = i + 1) begin
        if (wk_busy !== 1'b0 || uv_valid !== 1'b0 || sg_valid !== 1'b0 || pm_wr_ready !== 1'b0 || ps_rsp_valid !== 1'b0)
          fail("outputs not idle in reset");
        tick;
      end
      ps_req_valid = 1'b0;
      pm_wr_valid = 1'b0;
      rst_n = 1'b1;
      in_reset = 0;
      ps_expect_hit.delete();
      ps_expect_check.delete();
      ps_expect_cycle.delete();
      ps_expect_latency.delete();
      unvotes_seen.delete();
      segments_seen.delete();
      ticks(4);
      if (wk_busy !== 1'b0 || uv_valid !== 1'b0 || sg_valid !== 1'b0 || ps_rsp_valid !== 1'b0)
        fail("outputs not idle after reset");
      $display("walker tb: reset in a walk at cycle %0d", cycle);
    end
  endtask

  // command loop
  reg [159:0] record;
  reg [151:0] text;
  integer probes;
  integer i;

  initial begin
    errors = 0;
    cycle = 0;
    in_reset = 1;
    walks = 0;
    probes = 0;
    unvotes_total = 0;
    segments_total = 0;
    ps_last_sample = -10;
    ps_last_hit = 0;
    ps_count = 0;
    ps_latency_checked = 0;
    ps_latency_delayed = 0;
    issue_at_edge = 0;
    uv_percent = 100;
    sg_percent = 100;
    stall_left = 0;
    inject_mode = 0;
    injected = 0;
    inject_latency = 0;
    pair_left = 0;
    held_issued = 0;
    held_followed = 0;
    held_total = 0;
    beat_waits = 0;
    beat_waits_total = 0;
    issue_last_cycle = -10;
    issue_last_kind = 0;
    issue_last_addr = -1;
    ps_then_clear = 0;
    clear_then_ps = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'b00;
    cfg_max_gap = 8'd3;
    cfg_min_length = 10'd16;
    pm_wr_valid = 1'b0;
    pm_wr_addr = 12'd0;
    pm_wr_data = 128'd0;
    ps_req_valid = 1'b0;
    ps_req_op = 1'b0;
    ps_req_x = 9'd0;
    ps_req_y = 9'd0;
    wk_start = 1'b0;
    wk_x = 9'd0;
    wk_y = 9'd0;
    wk_angle = 8'd0;
    uv_ready = 1'b1;
    sg_ready = 1'b1;

    if (!$value$plusargs("commands=%s", command_path))
      command_path = "build/walker_rtl/cases/walker.hex";
    $display("walker tb: reading %s", command_path);
    for (index = 0; index < RECORDS; index = index + 1)
      commands[index] = {8'hFF, 152'd0};
    $readmemh(command_path, commands);
    if (commands[0][159:152] == OP_FINISH) begin
      $display("walker tb: ERROR: no commands in %s", command_path);
      $display("FAIL");
      $finish;
    end

    ticks(6);
    in_reset = 0;
    if (wk_busy !== 1'b0 || uv_valid !== 1'b0 || sg_valid !== 1'b0 || pm_wr_ready !== 1'b0 || ps_rsp_valid !== 1'b0)
      fail("outputs not idle in reset");
    rst_n = 1'b1;
    ticks(4);
    $display("walker tb: out of reset at cycle %0d", cycle);

    index = 0;
    while (commands[index][159:152] != OP_FINISH) begin
      record = commands[index];
      case (record[159:152])
        OP_LOAD: begin
          load_words;
        end
        OP_PS: begin
          ps_send(record[0], record[9:1], record[18:10], 1, record[19], record[20]);
          index = index + 1;
        end
        OP_WALK: begin
          do_walk(record[151:0]);
        end
        OP_PROBE: begin
          probe(record[8:0], record[17:9], record[19:18]);
          probes = probes + 1;
          index = index + 1;
        end
        OP_READY: begin
          uv_percent = record[6:0];
          sg_percent = record[13:7];
          stall_left = record[27:14];
          index = index + 1;
        end
        OP_INJECT: begin
          inject_mode = record[2:0];
          if (inject_mode == 0) begin
            // send targets that met no beat or clear
            ps_wait;
            for (i = 0; i < target_x.size(); i = i + 1) begin
              if (!target_sent[i]) begin
                target_sent[i] = 1;
                ps_send(target_op[i], target_x[i], target_y[i], 1, target_hit[i], 0);
              end
            end
            ps_wait;
          end else begin
            target_x.delete();
            target_y.delete();
            target_op.delete();
            target_hit.delete();
            target_sent.delete();
          end
          index = index + 1;
        end
        OP_TARGET: begin
          target_x.push_back(record[8:0]);
          target_y.push_back(record[17:9]);
          target_op.push_back(record[18]);
          target_hit.push_back(record[19]);
          target_sent.push_back(0);
          index = index + 1;
        end
        OP_EXPECT_ADJACENT: begin
          $display("walker tb: same word two cycles apart: %0d pixel-state then clear, %0d clear then pixel-state",
                   ps_then_clear, clear_then_ps);
          if (record[1:0] == 2'd1 && clear_then_ps == 0)
            fail("no clear followed by a pixel-state operation on its word");
          if (record[1:0] == 2'd2 && ps_then_clear == 0)
            fail("no pixel-state operation followed by a clear of its word");
          ps_then_clear = 0;
          clear_then_ps = 0;
          index = index + 1;
        end
        OP_EXPECT_HELD: begin
          $display("walker tb: %0d requests issued from the hold register, %0d of them with the next request arriving",
                   held_issued, held_followed);
          if (record[0] && held_issued == 0)
            fail("no request waited in the hold register");
          if (record[1] && held_followed == 0)
            fail("no request arrived as a held request issued");
          if (record[2]) begin
            $display("walker tb: %0d loader beats waited behind a pixel-state request", beat_waits);
            if (beat_waits == 0)
              fail("no loader beat waited behind a pixel-state request");
          end
          held_issued = 0;
          held_followed = 0;
          beat_waits = 0;
          index = index + 1;
        end
        OP_RESET: begin
          reset_in_walk(record[151:0]);
          index = index + 1;
        end
        OP_SECTION: begin
          text = record[151:0];
          $display("walker tb: section %0s at cycle %0d", text, cycle);
          index = index + 1;
        end
        default: begin
          fail($sformatf("command file: unknown record %h at %0d", record[159:152], index));
          index = index + 1;
        end
      endcase
    end

    ps_wait;
    ticks(10);
    $display("walker tb: %0d walks, %0d segments, %0d un-votes, %0d probes, %0d cycles",
             walks, segments_total, unvotes_total, probes, cycle);
    $display("walker tb: %0d pixel-state ops, %0d latencies checked, %0d of them longer than %0d cycles",
             ps_count, ps_latency_checked, ps_latency_delayed, PS_LATENCY);
    $display("walker tb: %0d requests issued from the hold register", held_total);
    $display("walker tb: %0d loader beats waited behind a pixel-state request", beat_waits_total);
    if (errors == 0 && walks > 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #20000000;
    $display("walker tb: ERROR: watchdog expired at cycle %0d", cycle);
    $display("FAIL");
    $finish;
  end
endmodule
