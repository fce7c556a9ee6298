// Register port unit test
`timescale 1ps/1ps
module tb_register_port;

  localparam integer REG_PERIOD = 4000;
  localparam real WAIT_BOUND = 10.0;
  localparam integer TIMEOUT_CYCLES = 200;

  localparam [11:0] A_ID = 12'h000;
  localparam [31:0] ID_VALUE = 32'h50504854;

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
    .rst_n_out(clk_reset_n)
  );

  ppht_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .arst_n(rst_n & reg_rst_n),
    .test_mode(1'b0),
    .rst_n_out(reg_reset_n)
  );

  ppht_register_bridge u_register_bridge (
    .reg_clk(reg_clk),
    .reg_reset_n(reg_reset_n),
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
    .seed(),
    .threshold_shadow(),
    .min_length_shadow(),
    .max_gap_shadow(),
    .segment_count(),
    .frame_count()
  );

  assign reg_ack = reg_ack_raw & reg_reset_n;

  // draw stimulus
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

  function automatic integer draw;
    input integer low;
    input integer high;
    begin
      draw = low + (next_word(1'b0) % (high - low + 1));
    end
  endfunction

  // Keep drawn event times off the reg_clk edges. A change in the same step as an edge
  // makes the sample order, not the design, decide when a request is seen.
  function automatic integer off_edge;
    input integer delay;
    begin
      off_edge = (delay % (REG_PERIOD / 2) == 0) ? delay + 1 : delay;
    end
  endfunction

  // find the first reg_clk rising edge after a time
  integer reg_phase = 0;

  function automatic integer edge_after;
    input integer moment;
    integer first_rise;
    begin
      first_rise = reg_phase + REG_PERIOD / 2;
      edge_after = first_rise + ((moment - first_rise) / REG_PERIOD + 1) * REG_PERIOD;
    end
  endfunction

  // run both clocks
  integer clk_period = 666;
  integer clk_phase = 0;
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

  // report a failed check
  integer errors = 0;
  integer first_failed_trial = -1;
  integer trial = 0;

  task fail;
    input string text;
    begin
      errors = errors + 1;
      if (first_failed_trial < 0 && trial > 0)
        first_failed_trial = trial;
      if (errors <= 20 && trial > 0)
        $display("TEST FAIL trial %0d at %0d ps: %0s", trial, $time, text);
      else if (errors <= 20)
        $display("TEST FAIL at %0d ps: %0s", $time, text);
    end
  endtask

  // log each capture
  // A capture is the reg_clk edge at which the hold registers take a request and the
  // request level rises. The sample is taken 1 ps after the edge, past the flop update.
  integer captures = 0;
  integer capture_time = 0;
  reg request_before = 1'b0;

  always @(posedge reg_clk) begin
    #1;
    if (u_register_bridge.request_q && !request_before) begin
      captures = captures + 1;
      capture_time = $time - 1;
    end
    request_before = u_register_bridge.request_q;
  end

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
  integer ack_time = 0;

  always @(posedge reg_ack) begin
    acks = acks + 1;
    ack_time = $time;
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

  initial begin
    model[0] = 32'd20;
    model[1] = 32'd16;
    model[2] = 32'd3;
    model[3] = 32'd1;
    mask[0] = 32'h000000ff;
    mask[1] = 32'h000003ff;
    mask[2] = 32'h000000ff;
    mask[3] = 32'hffffffff;
  end

  function automatic [11:0] rw_address;
    input integer index;
    begin
      rw_address = 12'h010 + 12'd4 * index[11:0];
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
        fail("no reg_ack for an ordinary access");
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

  // cut a captured write, then time the next request
  integer cut_index;
  reg [31:0] cut_data;
  reg new_write;
  integer new_index;
  reg [11:0] new_addr;
  reg [31:0] new_data;
  reg [31:0] new_expect;
  integer reset_delay;
  integer pulse;
  integer raise_delay;
  integer cut_time;
  integer raise_time;
  integer captures_before;
  integer acks_before;
  integer performs_before;
  integer cycles;
  integer first;
  real capture_wait;
  real ack_wait;
  real largest_capture_wait = 0.0;
  real largest_ack_wait = 0.0;
  integer largest_capture_trial = -1;
  integer largest_ack_trial = -1;
  integer raised_in_reset = 0;
  integer waited_for_cut = 0;
  integer earliest_capture;
  integer measured = 0;

  task run_trial;
    begin
      // draw the cut write and the next request
      cut_index = draw(0, 3);
      cut_data = next_word(1'b0) & mask[cut_index];
      if (cut_data == model[cut_index])
        cut_data = (cut_data + 32'd1) & mask[cut_index];
      new_write = draw(0, 1);
      new_index = draw(0, 1) ? cut_index : draw(0, 4);
      if (new_write && new_index == 4)
        new_index = cut_index;
      new_addr = new_index == 4 ? A_ID : rw_address(new_index);
      new_data = next_word(1'b0);

      // Draw one trial in four close to the capture, where the wait is longest.
      if (draw(0, 3) == 0) begin
        reset_delay = off_edge(draw(50, 1000));
        raise_delay = off_edge(draw(reset_delay + 100, reset_delay + 1000));
      end else begin
        reset_delay = off_edge(draw(50, 3 * REG_PERIOD - 50));
        raise_delay = off_edge(draw(reset_delay + 100, 6 * REG_PERIOD));
      end
      pulse = off_edge(reset_delay + draw(714, REG_PERIOD)) - reset_delay;

      // raise the write and find its capture
      @(posedge reg_clk);
      #(off_edge(draw(100, REG_PERIOD - 100)));
      captures_before = captures;
      acks_before = acks;
      performs_before = performs;
      reg_req = 1'b1;
      reg_we = 1'b1;
      reg_addr = rw_address(cut_index);
      reg_wdata = cut_data;
      cycles = 0;
      while (captures == captures_before && cycles < TIMEOUT_CYCLES) begin
        @(posedge reg_clk);
        #2;
        cycles = cycles + 1;
      end
      if (captures == captures_before) begin
        fail("the write was never captured");
      end else begin
        cut_time = capture_time;

        // cut it and raise the next request
        fork
          begin
            #(cut_time + reset_delay - $time);
            if (acks != acks_before)
              fail("the write was acknowledged before reg_rst_n, so nothing was cut");
            reg_rst_n = 1'b0;
            reg_req = 1'b0;
            #1;
            if (reg_ack)
              fail("reg_ack did not fall at once with reg_rst_n");
            #(pulse - 1);
            reg_rst_n = 1'b1;
          end
          begin
            #(cut_time + raise_delay - $time);
            reg_req = 1'b1;
            reg_we = new_write;
            reg_addr = new_addr;
            reg_wdata = new_data;
            raise_time = $time;
          end
        join
        if (raise_time < cut_time + reset_delay + pulse)
          raised_in_reset = raised_in_reset + 1;
        earliest_capture = edge_after(raise_time);
        if (edge_after(cut_time + reset_delay + pulse) + 2 * REG_PERIOD > earliest_capture)
          earliest_capture = edge_after(cut_time + reset_delay + pulse) + 2 * REG_PERIOD;

        // wait for its acknowledge
        cycles = 0;
        while (acks == acks_before && cycles < TIMEOUT_CYCLES) begin
          @(negedge reg_clk);
          cycles = cycles + 1;
        end
        if (acks == acks_before) begin
          fail($sformatf("no reg_ack within %0d reg_clk cycles of reg_req", TIMEOUT_CYCLES));
        end else begin
          // time the capture and the acknowledge
          if (captures != captures_before + 2)
            fail($sformatf("%0d captures where 2 were expected", captures - captures_before));
          capture_wait = (capture_time - raise_time) / (1.0 * REG_PERIOD);
          ack_wait = (ack_time - raise_time) / (1.0 * REG_PERIOD);
          measured = measured + 1;
          if (capture_wait > largest_capture_wait) begin
            largest_capture_wait = capture_wait;
            largest_capture_trial = trial;
          end
          if (ack_wait > largest_ack_wait) begin
            largest_ack_wait = ack_wait;
            largest_ack_trial = trial;
          end
          if (capture_time < raise_time || ack_time < capture_time)
            fail("reg_ack or the capture came before reg_req rose");
          if (capture_time > earliest_capture)
            waited_for_cut = waited_for_cut + 1;
          if (ack_wait > WAIT_BOUND)
            fail($sformatf("reg_ack came %0.2f reg_clk cycles after reg_req rose (capture after %0.2f), over the bound of %0.0f",
                           ack_wait, capture_wait, WAIT_BOUND));

          // check the performed accesses
          model[cut_index] = cut_data;
          new_expect = new_index == 4 ? ID_VALUE : model[new_index];
          if (!new_write && reg_rdata !== new_expect)
            fail($sformatf("read of %03h returned 0x%08h, expected 0x%08h", new_addr, reg_rdata, new_expect));
          if (performs != performs_before + 2) begin
            fail($sformatf("%0d accesses performed where 2 were expected", performs - performs_before));
          end else begin
            first = performs_before % 16;
            if (perform_we[first] !== 1'b1 || perform_addr[first] !== rw_address(cut_index) >> 2 ||
                perform_data[first] !== cut_data)
              fail("the cut write was not performed exactly once");
            first = (performs_before + 1) % 16;
            if (perform_we[first] !== new_write || perform_addr[first] !== new_addr >> 2 ||
                (new_write && perform_data[first] !== new_data))
              fail("the next request was performed with the wrong address or data");
          end
          if (new_write)
            model[new_index] = new_data & mask[new_index];
        end

        // release the request
        reg_req = 1'b0;
        cycles = 0;
        while (reg_ack && cycles < TIMEOUT_CYCLES) begin
          @(negedge reg_clk);
          cycles = cycles + 1;
        end
        if (new_write)
          expect_register(new_addr, model[new_index]);
      end
      repeat (draw(2, 10)) @(posedge reg_clk);
    end
  endtask

  integer seed = 1;
  integer trials = 200;
  integer index;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("clk_period=%d", clk_period));
    void'($value$plusargs("trials=%d", trials));
    random_state = 32'h9e3779b9 ^ seed;
    if (random_state == 0)
      random_state = 32'd1;
    repeat (4) value = next_word(1'b0);
    clk_phase = draw(0, clk_period - 1);
    reg_phase = draw(0, REG_PERIOD - 1);
    $display("seed %0d, clk period %0d ps, reg_clk period %0d ps, clk phase %0d ps, reg_clk phase %0d ps",
             seed, clk_period, REG_PERIOD, clk_phase, reg_phase);
    clocks_on = 1'b1;

    // leave reset
    repeat (4) @(posedge reg_clk);
    #(off_edge(draw(100, REG_PERIOD - 100)));
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);

    // check the reset values
    expect_register(A_ID, ID_VALUE);
    for (index = 0; index < 4; index = index + 1)
      expect_register(rw_address(index), model[index]);

    // run the trials
    for (trial = 1; trial <= trials; trial = trial + 1) begin
      run_trial;
      if (trial % 50 == 0)
        $display("trial %0d: largest wait %0.2f reg_clk cycles to capture, %0.2f to reg_ack",
                 trial, largest_capture_wait, largest_ack_wait);
    end
    trial = 0;

    // read back every RW register
    for (index = 0; index < 4; index = index + 1)
      expect_register(rw_address(index), model[index]);

    // A run in which no request waited for a cut write never exercised the wait,
    // so it cannot pass.
    $display("%0d trials measured, %0d raised during reg_rst_n, %0d held back by the cut write",
             measured, raised_in_reset, waited_for_cut);
    if (measured != trials)
      fail("not every trial was measured");
    if (waited_for_cut == 0)
      fail("no request waited for a cut write");
    $display("largest wait to capture %0.2f reg_clk cycles (trial %0d)", largest_capture_wait, largest_capture_trial);
    $display("largest wait to reg_ack %0.2f reg_clk cycles (trial %0d), bound %0.0f",
             largest_ack_wait, largest_ack_trial, WAIT_BOUND);
    if (errors == 0) begin
      $display("TEST PASS");
      $finish;
    end else begin
      if (first_failed_trial > 0)
        $display("TEST FAIL (%0d errors, first at trial %0d)", errors, first_failed_trial);
      else
        $display("TEST FAIL (%0d errors)", errors);
      $fatal(1, "register port unit test failed");
    end
  end

  // stop a hung run
  initial begin
    wait (clocks_on);
    #(trials * 100 * REG_PERIOD);
    $display("TEST FAIL (timeout at trial %0d)", trial);
    $fatal(1, "register port unit test timed out");
  end
endmodule
