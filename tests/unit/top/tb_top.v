// Top-level unit test
`timescale 1ps/1ps
module tb_top;

  localparam [11:0] A_ID = 12'h000;
  localparam [11:0] A_STATUS = 12'h004;
  localparam [11:0] A_THRESHOLD = 12'h010;
  localparam [11:0] A_MIN_LENGTH = 12'h014;
  localparam [11:0] A_EDGELS = 12'h020;
  localparam [11:0] A_OVERFLOW = 12'h024;
  localparam [11:0] A_VOTES = 12'h028;
  localparam [11:0] A_UNVOTES = 12'h02c;
  localparam [11:0] A_HITS = 12'h030;
  localparam [11:0] A_SEGMENTS = 12'h034;
  localparam [11:0] A_CYCLES = 12'h038;
  localparam [11:0] A_UPDATE_CYCLES = 12'h03c;
  localparam [11:0] A_MAX_LATENCY = 12'h040;
  localparam [11:0] A_FRAMES = 12'h044;
  localparam [11:0] A_DROPPED = 12'h048;

  localparam KIND_LINE = 0;
  localparam KIND_DENSE = 1;
  localparam KIND_SPARSE = 2;
  localparam KIND_BAND = 3;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  reg s_axis_tvalid = 1'b0;
  reg [63:0] s_axis_tdata = 64'd0;
  reg s_axis_tlast = 1'b0;
  reg s_axis_tuser = 1'b0;
  reg m_axis_tready = 1'b1;
  reg reg_req = 1'b0;
  reg reg_we = 1'b0;
  reg [11:0] reg_addr = 12'd0;
  reg [31:0] reg_wdata = 32'd0;
  wire s_axis_tready;
  wire m_axis_tvalid;
  wire [63:0] m_axis_tdata;
  wire m_axis_tlast;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [11:0] scan_out;

  always #357 clk = ~clk;
  always #2000 reg_clk = ~reg_clk;

  keady_ppht dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(12'd0),
    .scan_out(scan_out)
  );

  integer errors = 0;
  integer edge_count = 0;
  integer trace_file = 0;
  reg [1023:0] trace_name;

  // report a failed check
  task fail;
    input [8 * 96 - 1:0] text;
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR at edge %0d: %0s", edge_count, text);
    end
  endtask

  // count edges
  // A sample at count c shows what loaded at edge c - 1.
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // check every broadcast and decision
  integer last_launch = -1000;
  integer launch_time [0:63];
  integer launch_write = 0;
  integer launch_read = 0;
  integer ready_time [0:63];
  integer ready_write = 0;
  integer ready_read = 0;
  integer request_time [0:63];
  integer request_op [0:63];
  integer restore_x [0:63];
  integer restore_y [0:63];
  integer request_write = 0;
  integer request_read = 0;
  integer pop_start_time [0:255];
  integer pop_hit [0:255];
  integer pop_launch [0:255];
  integer pop_count = 0;
  integer vote_count = 0;
  integer hit_pop [0:255];
  integer hit_pops = 0;
  integer latency_checked = 0;
  integer expected;
  integer now;
  integer p;
  integer busy;
  integer ps_latency_max = 0;
  reg in_pool [0:512 * 384 - 1];
  integer pool_size = 0;
  integer restores = 0;
  integer restore_requests = 0;

  always @(posedge clk) begin
    now = edge_count - 1;
    if (dut.bc_valid) begin
      if (now - last_launch < 8)
        fail("broadcasts closer than SPACING");
      if (dut.phase_q != 1'b0)
        fail("broadcast on an odd edge");
      if (trace_file != 0)
        $fdisplay(trace_file, "%0d %0d %0d", dut.bc_op, dut.bc_x, dut.bc_y);
      if (dut.bc_op == 2'd0) begin
        launch_time[launch_write % 64] = now;
        launch_write = launch_write + 1;
        if (ready_read == ready_write) begin
          fail("vote launched with no ready pop");
        end else begin
          expected = ready_time[ready_read % 64];
          if (last_launch + 8 > expected)
            expected = last_launch + 8;
          if (now != expected)
            fail("vote not launched at its first legal edge");
          ready_read = ready_read + 1;
        end
        if (vote_count < hit_pops)
          pop_launch[hit_pop[vote_count % 256] % 256] = now;
        vote_count = vote_count + 1;
      end
      last_launch = now;
    end
    if (dut.decision_valid) begin
      if (launch_read == launch_write) begin
        fail("decision without a launched vote");
      end else begin
        if (now - launch_time[launch_read % 64] != 21)
          fail("decision latency is not 21");
        launch_read = launch_read + 1;
        latency_checked = latency_checked + 1;
      end
    end
  end

  // check pops and their answers
  // A pop starts two edges before its request leaves the top.
  always @(posedge clk) begin
    now = edge_count - 1;
    if (dut.ps_req_valid) begin
      request_time[request_write % 64] = now;
      request_op[request_write % 64] = dut.ps_req_op;
      restore_x[request_write % 64] = dut.ps_req_x;
      restore_y[request_write % 64] = dut.ps_req_y;
      request_write = request_write + 1;
      if (dut.ps_req_op == 1'b1)
        restore_requests = restore_requests + 1;
      if (dut.ps_req_op == 1'b0) begin
        if (in_pool[dut.ps_req_y * 512 + dut.ps_req_x] !== 1'b1)
          fail("popped an edgel that is not in the pool");
        in_pool[dut.ps_req_y * 512 + dut.ps_req_x] = 1'b0;
        pool_size = pool_size - 1;
        if (dut.phase_q != 1'b0)
          fail("pop started on an odd edge");
        if (pop_count > 0 && now - 2 - pop_start_time[(pop_count - 1) % 256] < 4)
          fail("pops closer than 4 edges");
        busy = 0;
        for (p = pop_count - 4; p < pop_count; p = p + 1) begin
          if (p >= 0) begin
            if (pop_start_time[p % 256] + 12 > now - 2)
              busy = busy + 1;
            else if (pop_hit[p % 256] == 1 && (pop_launch[p % 256] < 0 || pop_launch[p % 256] > now - 2))
              busy = busy + 1;
          end
        end
        if (busy >= 2)
          fail("pop started with two pops or votes outstanding");
        pop_start_time[pop_count % 256] = now - 2;
        pop_hit[pop_count % 256] = -1;
        pop_launch[pop_count % 256] = -1;
        pop_count = pop_count + 1;
      end
    end
    if (dut.ps_rsp_valid) begin
      if (request_read == request_write) begin
        fail("pixel-state answer without a request");
      end else begin
        if (now - request_time[request_read % 64] > ps_latency_max)
          ps_latency_max = now - request_time[request_read % 64];
        if (request_op[request_read % 64] == 0) begin
          for (p = pop_count - 4; p < pop_count; p = p + 1)
            if (p >= 0 && pop_start_time[p % 256] == request_time[request_read % 64] - 2)
              pop_hit[p % 256] = dut.ps_rsp_hit ? 1 : 0;
          if (dut.ps_rsp_hit) begin
            ready_time[ready_write % 64] = request_time[request_read % 64] - 2 + 12;
            ready_write = ready_write + 1;
            for (p = pop_count - 4; p < pop_count; p = p + 1)
              if (p >= 0 && pop_start_time[p % 256] == request_time[request_read % 64] - 2)
                hit_pop[hit_pops % 256] = p;
            hit_pops = hit_pops + 1;
          end
        end
        if (request_op[request_read % 64] == 1 && dut.ps_rsp_hit) begin
          in_pool[restore_y[request_read % 64] * 512 + restore_x[request_read % 64]] = 1'b1;
          pool_size = pool_size + 1;
          restores = restores + 1;
        end
        request_read = request_read + 1;
      end
    end
  end

  // collect output beats
  reg [64:0] out_beat [0:4095];
  integer out_count = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      out_beat[out_count % 4096] = {m_axis_tlast, m_axis_tdata};
      out_count = out_count + 1;
    end
  end

  // access one register
  task reg_access;
    input write;
    input [11:0] address;
    input [31:0] data;
    output [31:0] result;
    begin
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      while (!reg_ack)
        @(negedge reg_clk);
      result = reg_rdata;
      reg_req = 1'b0;
      while (reg_ack)
        @(negedge reg_clk);
    end
  endtask

  reg [31:0] value;

  task reg_write;
    input [11:0] address;
    input [31:0] data;
    begin
      reg_access(1'b1, address, data, value);
    end
  endtask

  task reg_expect;
    input [11:0] address;
    input [31:0] data;
    begin
      reg_access(1'b0, address, 32'd0, value);
      if (value !== data) begin
        errors = errors + 1;
        $display("ERROR register %03h reads %0d (0x%08h), expected %0d (0x%08h)", address, value, value, data, data);
      end
    end
  endtask

  // draw the test frames
  function edge_pixel;
    input integer kind;
    input integer x;
    input integer y;
    begin
      edge_pixel = 1'b0;
      if (kind == KIND_LINE)
        edge_pixel = (y == 100 && x >= 100 && x <= 139) || (x == 10 && y == 10) || (x == 500 && y == 300);
      if (kind == KIND_DENSE)
        edge_pixel = (y < 16) || (y == 16 && x < 8);
      if (kind == KIND_SPARSE)
        edge_pixel = (x == 5 && y == 0) || (x == 70 && y == 1) || (x == 300 && y == 7);
      if (kind == KIND_BAND)
        edge_pixel = (y < 150);
    end
  endfunction

  function [63:0] beat_bits;
    input integer kind;
    input integer beat;
    integer i;
    begin
      for (i = 0; i < 64; i = i + 1)
        beat_bits[i] = edge_pixel(kind, (beat % 8) * 64 + i, beat / 8);
    end
  endfunction

  // send one beat
  task send_beat;
    input [63:0] data;
    input last;
    input user;
    begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = data;
      s_axis_tlast = last;
      s_axis_tuser = user;
      while (!s_axis_tready)
        @(negedge clk);
      @(posedge clk);
      #1;
      s_axis_tvalid = 1'b0;
    end
  endtask

  // send one frame
  // Beats past 3071 form the tail of a long frame.
  task send_frame;
    input integer kind;
    input integer beats;
    input integer last_beat;
    input integer user_beat;
    integer b;
    integer x;
    begin
      for (b = 0; b < 512 * 384; b = b + 1)
        in_pool[b] = 1'b0;
      pool_size = 0;
      for (b = 0; b < 3072 && b <= last_beat; b = b + 1)
        for (x = 0; x < 64; x = x + 1)
          if (edge_pixel(kind, (b % 8) * 64 + x, b / 8) && pool_size < 8192) begin
            in_pool[(b / 8) * 512 + (b % 8) * 64 + x] = 1'b1;
            pool_size = pool_size + 1;
          end
      for (b = 0; b < beats; b = b + 1)
        send_beat(b < 3072 ? beat_bits(kind, b) : 64'd0, b == last_beat, b == 0 || b == user_beat);
    end
  endtask

  // wait for the end-of-frame beat
  integer frame_first;

  task wait_frame_end;
    integer timeout;
    begin
      timeout = 0;
      while ((out_count == 0 || out_beat[(out_count - 1) % 4096][64] !== 1'b1 || out_count == frame_first) && timeout < 400000) begin
        @(posedge clk);
        timeout = timeout + 1;
      end
      if (timeout >= 400000)
        fail("no end-of-frame beat");
      repeat (4) @(posedge clk);
    end
  endtask

  // check the last frame
  reg [31:0] votes;
  reg [31:0] unvotes;
  reg [31:0] update_cycles;
  reg [31:0] segments;
  reg [63:0] eof;
  integer i;
  integer segment_beats;

  task check_frame;
    input integer edgels;
    input integer overflow;
    input [2:0] flags;
    begin
      if (pool_size != 0)
        fail("pool not empty at the end of the frame");
      reg_expect(A_EDGELS, edgels);
      reg_expect(A_OVERFLOW, overflow);
      reg_expect(A_MAX_LATENCY, (edgels > 0) ? 21 : 0);
      reg_access(1'b0, A_VOTES, 32'd0, votes);
      reg_access(1'b0, A_UNVOTES, 32'd0, unvotes);
      reg_access(1'b0, A_UPDATE_CYCLES, 32'd0, update_cycles);
      reg_access(1'b0, A_SEGMENTS, 32'd0, segments);
      $display("  votes %0d, un-votes %0d, update cycles %0d, segments %0d, restored %0d of %0d", votes, unvotes, update_cycles, segments, restores, restore_requests);
      restores = 0;
      restore_requests = 0;
      if (update_cycles != 8 * (votes + unvotes))
        fail("update cycles differ from 8 per update");
      segment_beats = 0;
      for (i = frame_first; i < out_count - 1; i = i + 1)
        if (out_beat[i % 4096][64] == 1'b0)
          segment_beats = segment_beats + 1;
      eof = out_beat[(out_count - 1) % 4096][63:0];
      if (segment_beats != segments)
        fail("segment beats differ from SEGMENTS");
      if (eof[63] != 1'b1 || eof[15:0] != segments[15:0])
        fail("end-of-frame beat segment count");
      if (eof[34:32] != flags)
        fail("end-of-frame flags");
      reg_expect(A_STATUS, {25'd0, flags[2], flags[1], flags[0], 4'b1000});
    end
  endtask

  integer frames_done;

  initial begin
    if (!$value$plusargs("trace=%s", trace_name))
      trace_name = 0;
    if (trace_name != 0)
      trace_file = $fopen(trace_name, "w");

    $display("reset");
    #10000;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (20) @(posedge clk);

    $display("register port");
    reg_expect(A_ID, 32'h50504854);
    reg_write(A_ID, 32'h12345678);
    reg_expect(A_ID, 32'h50504854);
    reg_expect(A_THRESHOLD, 20);
    reg_write(A_THRESHOLD, 10);
    reg_expect(A_THRESHOLD, 10);
    reg_expect(12'h100, 0);
    reg_expect(A_STATUS, 32'h8);

    $display("frame with one line");
    frame_first = out_count;
    send_frame(KIND_LINE, 3072, 3071, -1);
    wait_frame_end;
    check_frame(42, 0, 3'b000);
    reg_expect(A_HITS, 1);
    if (out_count - frame_first != 2) begin
      fail("expected one segment and one end-of-frame beat");
    end else begin
      eof = out_beat[frame_first % 4096][63:0];
      $display("  segment (%0d,%0d) to (%0d,%0d), angle %0d, length %0d", eof[8:0], eof[17:9], eof[26:18], eof[35:27], eof[43:36], eof[53:44]);
      if (eof[8:0] != 100 || eof[26:18] != 139 || eof[53:44] != 40)
        fail("segment end points or length");
      if (eof[17:9] < 99 || eof[17:9] > 101 || eof[35:27] < 99 || eof[35:27] > 101)
        fail("segment rows");
      if (eof[63:54] != 0 || eof[43:36] < 120 || eof[43:36] > 136)
        fail("segment angle or spare bits");
      eof = out_beat[(frame_first + 1) % 4096][63:0];
      if (eof[31:16] != 1)
        fail("end-of-frame frame count");
    end
    $display("  decisions checked %0d", latency_checked);

    $display("frame beyond the pool");
    frame_first = out_count;
    send_frame(KIND_DENSE, 3072, 3071, -1);
    wait_frame_end;
    check_frame(8200, 8, 3'b001);
    $display("  decisions checked %0d", latency_checked);

    $display("malformed frames");
    send_beat(64'hffff, 1'b0, 1'b0);
    repeat (10) @(posedge clk);
    reg_expect(A_DROPPED, 1);
    frame_first = out_count;
    send_frame(KIND_SPARSE, 100, 99, 5);
    wait_frame_end;
    check_frame(3, 0, 3'b010);
    frame_first = out_count;
    send_frame(KIND_SPARSE, 3075, 3074, -1);
    wait_frame_end;
    check_frame(3, 0, 3'b100);
    reg_expect(A_DROPPED, 4);
    reg_expect(A_FRAMES, 4);

    // EDGELS and OVERFLOW pass 65,535 here and carry into their upper halves.
    $display("frame past 65,536 overflows");
    frame_first = out_count;
    send_frame(KIND_BAND, 3072, 3071, -1);
    wait_frame_end;
    check_frame(76800, 68608, 3'b001);
    reg_expect(A_FRAMES, 5);
    $display("  decisions checked %0d", latency_checked);

    if (trace_file != 0)
      $fclose(trace_file);
    $display("largest pixel-state latency %0d edges", ps_latency_max);
    if (latency_checked == 0)
      fail("no decision was checked");
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  // stop a hung run
  initial begin
    #2000000000;
    $display("TEST FAIL (timeout)");
    $finish;
  end
endmodule
