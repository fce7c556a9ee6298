// Register capture at reg_rst_n
`timescale 1ps/1ps
module tb_reg_capture;

  localparam integer REG_PERIOD = 4000;
  localparam integer TIMEOUT_CYCLES = 200;

  // event times from the capturing reg_clk edge
  localparam integer RAISE_TIME = -2000;
  localparam integer DROP_TIME = 2000;
  localparam integer RELEASE_TIME = 3000;
  localparam integer SAMPLE_TIME = 100;

  // Keep every assertion 2 ps or 3 ps off a multiple of 5 ps. It then never meets a clock
  // edge or the end of the modeled enable delay in the same step, where the order of
  // evaluation and not the design would decide the capture.
  localparam integer FIRST_OFFSET = -203;
  localparam integer LAST_OFFSET = 202;
  localparam integer STEP = 5;
  localparam integer OFFSETS = (LAST_OFFSET - FIRST_OFFSET) / STEP + 1;
  localparam integer WINDOWS = 2;

  localparam [11:0] A_ID = 12'h000;
  localparam [11:0] A_STATUS = 12'h004;
  localparam [31:0] ID_VALUE = 32'h50504854;

  localparam integer PERFORMED = 0;
  localparam integer IGNORED = 1;
  localparam integer FAILED = 2;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  reg reg_req = 1'b0;
  reg reg_we = 1'b0;
  reg [11:0] reg_addr = 12'd0;
  reg [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // wire the port as the top does
  wire clk_reset_n;
  wire reg_reset_n;
  wire reg_reset_next_n;
  wire request_level;
  wire hold_we;
  wire [9:0] hold_addr;
  wire [31:0] hold_wdata;
  wire acknowledge_level;
  wire [31:0] register_read_data;
  wire reg_ack_raw;

  ppht_reset_sync u_clk_reset_sync (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(1'b0),
`ifdef RESET_NEXT
    .rst_n_next(),
`endif
    .rst_n_out(clk_reset_n)
  );

  ppht_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .arst_n(rst_n & reg_rst_n),
    .test_mode(1'b0),
`ifdef RESET_NEXT
    .rst_n_next(reg_reset_next_n),
`endif
    .rst_n_out(reg_reset_n)
  );

  ppht_register_bridge u_register_bridge (
    .reg_clk(reg_clk),
    .reg_reset_n(reg_reset_n),
`ifdef RESET_NEXT
    .reg_reset_next_n(reg_reset_next_n),
`endif
    .clk_reset_n(clk_reset_n),
    .test_mode(1'b0),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack_raw),
    .reg_rdata(reg_rdata),
    .request_level(request_level),
    .hold_we(hold_we),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .acknowledge_level(acknowledge_level),
    .read_data(register_read_data)
  );

  ppht_register_file u_register_file (
    .clk(clk),
    .rst_n(clk_reset_n),
    .request_level(request_level),
    .hold_we(hold_we),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .acknowledge_level(acknowledge_level),
    .read_data(register_read_data),
    .frame_start(1'b0),
    .frame_end(1'b0),
    .edgel_found(1'b0),
    .edgel_overflow(1'b0),
    .vote_launched(1'b0),
    .unvote_launched(1'b0),
    .hit_taken(1'b0),
    .segment_queued(1'b0),
    .update_cycle(1'b0),
    .beat_dropped(1'b0),
    .max_latency(8'd0),
    .status_loading(1'b0),
    .status_voting(1'b0),
    .status_walking(1'b0),
    .status_idle(1'b1),
    .status_overflow(1'b0),
    .status_short(1'b0),
    .status_long(1'b0),
`ifdef OUTPUT_HELD
    .frame_accepted(1'b0),
    .output_stall(1'b0),
`endif
    .seed(),
    .threshold_shadow(),
    .min_length_shadow(),
    .max_gap_shadow(),
    .segment_count(),
    .frame_count()
  );

  assign reg_ack = reg_ack_raw & reg_reset_n;

  // run both clocks
  integer clk_period = 666;
  integer clk_phase = 157;
  integer reg_phase = 0;
  reg clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    #(clk_phase);
    forever begin
      #(clk_period / 2) clk = 1'b1;
      #(clk_period - clk_period / 2) clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(reg_phase);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // draw data
  reg [31:0] random_state = 32'd1;

  function automatic [31:0] next_word;
    input dummy;
    begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      next_word = random_state;
    end
  endfunction

  // report a failed check
  integer errors = 0;
  integer other_failures = 0;
  reg in_step = 1'b0;
  reg step_failed = 1'b0;
  reg step_mixed = 1'b0;
  string step_label = "setup";

  task fail;
    input string text;
    begin
      errors = errors + 1;
      if (in_step)
        step_failed = 1'b1;
      else
        other_failures = other_failures + 1;
      if (errors <= 40)
        $display("TEST FAIL %0s at %0d ps: %0s", step_label, $time, text);
    end
  endtask

  // log each access performed in the clk half
  integer performs = 0;
  reg perform_we [0:15];
  reg [9:0] perform_addr [0:15];
  reg [31:0] perform_data [0:15];

  always @(negedge clk) begin
    if (u_register_file.access) begin
      perform_we[performs % 16] = hold_we;
      perform_addr[performs % 16] = hold_addr;
      perform_data[performs % 16] = hold_wdata;
      performs = performs + 1;
    end
  end

  // log each acknowledge
  integer acks = 0;

  always @(posedge reg_ack) begin
    acks = acks + 1;
    if (!reg_rst_n)
      fail("reg_ack rose while reg_rst_n is asserted");
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n && reg_ack)
      fail("reg_ack is high at a reg_clk edge while reg_rst_n is asserted");
  end

  // model the RW registers
  reg [31:0] model [0:3];
  reg [31:0] mask [0:3];
  string names [0:3];

  initial begin
    model[0] = 32'd20;
    model[1] = 32'd16;
    model[2] = 32'd3;
    model[3] = 32'd1;
    mask[0] = 32'h000000ff;
    mask[1] = 32'h000003ff;
    mask[2] = 32'h000000ff;
    mask[3] = 32'hffffffff;
    names[0] = "THRESHOLD";
    names[1] = "MIN_LENGTH";
    names[2] = "MAX_GAP";
    names[3] = "SEED";
  end

  function automatic [11:0] rw_address;
    input integer index;
    begin
      rw_address = 12'h010 + 12'd4 * index[11:0];
    end
  endfunction

  function automatic string access_name;
    input write;
    input [11:0] address;
    begin
      access_name = $sformatf("%0s of %03h", write ? "write" : "read", address);
    end
  endfunction

  // access one register with the ordinary handshake
  task access_register;
    input write;
    input [11:0] address;
    input [31:0] data;
    output [31:0] result;
    integer cycles;
    begin
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      cycles = 0;
      while (!reg_ack && cycles < TIMEOUT_CYCLES) begin
        @(negedge reg_clk);
        cycles = cycles + 1;
      end
      if (!reg_ack)
        fail($sformatf("no reg_ack for the %0s", access_name(write, address)));
      result = reg_rdata;
      reg_req = 1'b0;
      cycles = 0;
      while (reg_ack && cycles < TIMEOUT_CYCLES) begin
        @(negedge reg_clk);
        cycles = cycles + 1;
      end
    end
  endtask

  reg [31:0] value;

  task expect_register;
    input [11:0] address;
    input [31:0] data;
    begin
      access_register(1'b0, address, 32'd0, value);
      if (value !== data)
        fail($sformatf("register %03h reads 0x%08h, expected 0x%08h", address, value, data));
    end
  endtask

  // wait for both halves to finish any request
  task wait_quiet;
    integer cycles;
    begin
      cycles = 0;
      while ((u_register_bridge.request_q || u_register_bridge.acknowledge_seen || acknowledge_level ||
              !reg_reset_n) && cycles < TIMEOUT_CYCLES) begin
        @(negedge reg_clk);
        cycles = cycles + 1;
      end
      if (cycles == TIMEOUT_CYCLES)
        fail("the port did not return to idle");
      repeat (2) @(negedge reg_clk);
    end
  endtask

  // cut one request with reg_rst_n and check what the port made of it
  longint capture_edge;
  integer acks_before;
  integer performs_before;
  integer performed_count;
  integer slot;
  integer index;
  reg captured_request;
  reg captured_we;
  reg [9:0] captured_addr;
  reg [31:0] captured_data;
  reg from_request;
  reg from_previous;
  reg [31:0] expected;
  integer failed_steps = 0;
  integer mixed_steps = 0;

  task run_step;
    input string label;
    input integer offset;
    input write;
    input [11:0] address;
    input [31:0] data;
    input integer previous;
    input [31:0] previous_value;
    input trace;
    output integer outcome;
    begin
      // leave a write of another register in the hold registers
      step_label = label;
      access_register(1'b1, rw_address(previous), previous_value, value);
      model[previous] = previous_value;
      expect_register(rw_address(previous), previous_value);
      access_register(1'b1, rw_address(previous), previous_value, value);
      wait_quiet;

      // raise the request, assert reg_rst_n near its capture and drop reg_req inside the reset
      @(negedge reg_clk);
      capture_edge = longint'($time) + 2 * REG_PERIOD + REG_PERIOD / 2;
      in_step = 1'b1;
      step_failed = 1'b0;
      step_mixed = 1'b0;
      acks_before = acks;
      performs_before = performs;
      fork
        begin
          #(capture_edge + offset - longint'($time));
          reg_rst_n = 1'b0;
        end
        begin
          #(capture_edge + RAISE_TIME - longint'($time));
          reg_req = 1'b1;
          reg_we = write;
          reg_addr = address;
          reg_wdata = data;
        end
        begin
          #(capture_edge + SAMPLE_TIME - longint'($time));
          captured_request = u_register_bridge.request_q;
          captured_we = u_register_bridge.hold_we_q;
          captured_addr = u_register_bridge.hold_addr_q;
          captured_data = u_register_bridge.hold_wdata_q;
        end
        begin
          #(capture_edge + DROP_TIME - longint'($time));
          reg_req = 1'b0;
        end
        begin
          #(capture_edge + RELEASE_TIME - longint'($time));
          reg_rst_n = 1'b1;
        end
      join
      if (trace)
        $display("%0s: after the capturing edge the request level is %0d, write enable %0d, address %03h, write data 0x%08h",
                 label, captured_request, captured_we, {captured_addr, 2'b00}, captured_data);
      wait_quiet;

      // check the accesses performed and reg_ack
      if (acks != acks_before)
        fail($sformatf("reg_ack rose for the %0s", access_name(write, address)));
      performed_count = performs - performs_before;
      if (performed_count > 1)
        fail($sformatf("the %0s was performed %0d times", access_name(write, address), performed_count));
      if (performed_count >= 1) begin
        slot = performs_before % 16;
        from_request = perform_we[slot] === write && perform_addr[slot] === address[11:2] &&
                       (!write || perform_data[slot] === data);
        from_previous = perform_we[slot] === 1'b1 && perform_addr[slot] === rw_address(previous) >> 2 &&
                        perform_data[slot] === previous_value;
        if (!from_request && !from_previous &&
            (perform_we[slot] === write || perform_we[slot] === 1'b1) &&
            (perform_addr[slot] === address[11:2] || perform_addr[slot] === rw_address(previous) >> 2) &&
            (perform_data[slot] === data || perform_data[slot] === previous_value)) begin
          step_mixed = 1'b1;
          fail($sformatf("mixed-field write: %0s with data 0x%08h performed for the %0s after the write of %03h",
                         access_name(perform_we[slot], {perform_addr[slot], 2'b00}), perform_data[slot],
                         access_name(write, address), rw_address(previous)));
        end else if (from_previous) begin
          fail($sformatf("the previous write of %03h was performed again", rw_address(previous)));
        end else if (!from_request) begin
          fail($sformatf("%0s with data 0x%08h performed for the %0s",
                         access_name(perform_we[slot], {perform_addr[slot], 2'b00}), perform_data[slot],
                         access_name(write, address)));
        end
      end

      // read back every RW register
      for (index = 0; index < 4; index = index + 1) begin
        expected = model[index];
        if (write && address == rw_address(index) && performed_count == 1 && !step_failed)
          expected = data & mask[index];
        access_register(1'b0, rw_address(index), 32'd0, value);
        if (value !== expected)
          fail($sformatf("%0s reads 0x%08h, expected 0x%08h", names[index], value, expected));
        model[index] = value;
      end

      // classify the step
      if (step_failed) begin
        outcome = FAILED;
        failed_steps = failed_steps + 1;
        if (step_mixed)
          mixed_steps = mixed_steps + 1;
      end else if (performed_count == 1) begin
        outcome = PERFORMED;
      end else begin
        outcome = IGNORED;
      end
      in_step = 1'b0;
      step_label = "setup";
    end
  endtask

  // count outcomes per offset
  integer performed_at [0:WINDOWS * OFFSETS - 1];
  integer ignored_at [0:WINDOWS * OFFSETS - 1];
  integer failed_at [0:WINDOWS * OFFSETS - 1];
  integer window_base [0:WINDOWS - 1];
  string window_name [0:WINDOWS - 1];

  function automatic same_counts;
    input integer left;
    input integer right;
    begin
      same_counts = performed_at[left] == performed_at[right] && ignored_at[left] == ignored_at[right] &&
                    failed_at[left] == failed_at[right];
    end
  endfunction

  integer seed = 1;
  integer window;
  integer position;
  integer offset;
  integer target;
  integer kind;
  integer previous;
  integer outcome;
  integer first;
  integer slot_index;
  reg [31:0] request_data;
  reg [31:0] previous_value;
  string kind_name;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("clk_period=%d", clk_period));
    void'($value$plusargs("clk_phase=%d", clk_phase));
    random_state = 32'h9e3779b9 ^ seed;
    window_base[0] = 0;
    window_base[1] = -REG_PERIOD;
    window_name[0] = "capturing edge";
    window_name[1] = "edge before";
    $display("clk period %0d ps, clk phase %0d ps, reg_clk period %0d ps",
             clk_period, clk_phase, REG_PERIOD);
    $display("capture enable delay: %0d ps to request_q and hold_wdata_q, %0d ps to hold_we_q and hold_addr_q",
             u_register_bridge.request_enable_delay, u_register_bridge.hold_enable_delay);
`ifdef RESET_NEXT
    $display("bridge with reg_reset_next_n");
`else
    $display("bridge without reg_reset_next_n");
`endif
    clocks_on = 1'b1;

    // leave reset
    repeat (4) @(posedge reg_clk);
    #1500;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);

    // check the reset values
    expect_register(A_ID, ID_VALUE);
    for (target = 0; target < 4; target = target + 1)
      expect_register(rw_address(target), model[target]);

    // write THRESHOLD twice, then cut a read of STATUS 20 ps before its capture
    $display("case: read of STATUS after writes of 0x10 to THRESHOLD, reg_rst_n asserted 20 ps before the capture");
    run_step("case", -20, 1'b0, A_STATUS, 32'd0, 0, 32'h10, 1'b1, outcome);
    if (outcome == FAILED && step_mixed)
      $display("case: failed on a mixed-field write");
    else if (outcome == FAILED)
      $display("case: failed");
    else
      $display("case: %0s", outcome == PERFORMED ? "performed" : "ignored");

    // sweep the assertion across the capturing edge and the edge before it
    for (window = 0; window < WINDOWS; window = window + 1) begin
      $display("sweep around the %0s", window_name[window]);
      for (position = 0; position < OFFSETS; position = position + 1) begin
        offset = window_base[window] + FIRST_OFFSET + position * STEP;
        slot_index = window * OFFSETS + position;
        performed_at[slot_index] = 0;
        ignored_at[slot_index] = 0;
        failed_at[slot_index] = 0;
        for (target = 0; target < 4; target = target + 1) begin
          for (kind = 0; kind < 2; kind = kind + 1) begin
            // pick data that a mixed capture cannot hide
            previous = (target + 1) % 4;
            request_data = 32'd0;
            if (kind == 1) begin
              request_data = next_word(1'b0);
              if ((request_data & mask[target]) == model[target])
                request_data = request_data ^ 32'h1;
            end
            previous_value = next_word(1'b0) & mask[previous];
            while (previous_value == 32'd0 || previous_value == model[previous] ||
                   previous_value == (request_data & mask[previous]))
              previous_value = (previous_value + 32'd1) & mask[previous];
            kind_name = kind == 1 ? "write" : "read";
            run_step($sformatf("%0s of %0s at %0d ps", kind_name, names[target], offset), offset, kind == 1,
                     rw_address(target), request_data, previous, previous_value, 1'b0, outcome);
            if (outcome == PERFORMED)
              performed_at[slot_index] = performed_at[slot_index] + 1;
            else if (outcome == IGNORED)
              ignored_at[slot_index] = ignored_at[slot_index] + 1;
            else
              failed_at[slot_index] = failed_at[slot_index] + 1;
          end
        end
        $display("offset %0d ps: performed %0d, ignored %0d, failed %0d", offset,
                 performed_at[slot_index], ignored_at[slot_index], failed_at[slot_index]);
      end
    end

    // summarize runs of equal counts
    for (window = 0; window < WINDOWS; window = window + 1) begin
      $display("summary around the %0s:", window_name[window]);
      first = 0;
      for (position = 0; position < OFFSETS; position = position + 1) begin
        slot_index = window * OFFSETS + position;
        if (position == OFFSETS - 1 || !same_counts(slot_index, slot_index + 1)) begin
          $display("  %0d to %0d ps: performed %0d, ignored %0d, failed %0d",
                   window_base[window] + FIRST_OFFSET + first * STEP,
                   window_base[window] + FIRST_OFFSET + position * STEP,
                   performed_at[slot_index], ignored_at[slot_index], failed_at[slot_index]);
          first = position + 1;
        end
      end
    end

    $display("failed steps %0d, %0d of them on a mixed-field write, %0d other failures",
             failed_steps, mixed_steps, other_failures);
    if (errors == 0) begin
      $display("TEST PASS");
      $finish;
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
      $fatal(1, "register capture test failed");
    end
  end

  // stop a hung run
  initial begin
    wait (clocks_on);
    #(64'd10_000_000_000);
    $display("TEST FAIL (timeout)");
    $fatal(1, "register capture test timed out");
  end
endmodule
