// Accumulator partition unit testbench
module ppht_accum_tb;
  parameter LANES = 16;

  // angles per lane, minimum launch spacing and launch-to-peak latency
  localparam ANGLES = 64 / LANES;
  localparam SPACING = 2 * ANGLES;
  localparam LATENCY = 2 * ANGLES + 8;
  localparam BANKS = ANGLES / 4;
  localparam GROUPS = LANES / 4;
  localparam ALL_LANES = 4 * LANES;
  localparam CLEAR_SPACING = 260;
  localparam TIE_VOTES = 132;

  localparam [1:0] OP_VOTE = 2'd0;
  localparam [1:0] OP_UNVOTE = 2'd1;
  localparam [1:0] OP_CLEAR = 2'd2;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg scan_en = 1'b0;
  reg bc_valid = 1'b0;
  reg [1:0] bc_op = 2'd0;
  reg [8:0] bc_x = 9'd0;
  reg [8:0] bc_y = 9'd0;
  reg [7:0] scan_stimulus = 8'd0;
  reg [5:0] scan_return_stimulus = 6'd0;
  reg [2:0] peak_valid_stimulus = 3'd0;
  reg [23:0] peak_count_stimulus = 24'd0;
  reg [23:0] peak_angle_stimulus = 24'd0;

  always #5 clk = ~clk;

  // partition stack, wired as at the top
  wire [4:0] chain_clk;
  wire [4:0] chain_rst_n;
  wire [4:0] chain_bc_valid;
  wire [1:0] chain_bc_op [0:4];
  wire [8:0] chain_bc_x [0:4];
  wire [8:0] chain_bc_y [0:4];
  wire [1:0] chain_acc_id [0:4];
  wire [4:0] chain_scan_en;
  wire [3:0] pk_out_valid [0:3];
  wire [31:0] pk_out_count [0:3];
  wire [31:0] pk_out_angle [0:3];
  wire [2:0] pk_in_valid [0:3];
  wire [23:0] pk_in_count [0:3];
  wire [23:0] pk_in_angle [0:3];
  wire [7:0] scan_in [0:3];
  wire [7:0] scan_out [0:3];
  wire [5:0] scan_fwd_out [0:3];
  wire [5:0] scan_ret_in [0:3];

  assign chain_clk[0] = clk;
  assign chain_rst_n[0] = rst_n;
  assign chain_bc_valid[0] = bc_valid;
  assign chain_bc_op[0] = bc_op;
  assign chain_bc_x[0] = bc_x;
  assign chain_bc_y[0] = bc_y;
  assign chain_acc_id[0] = 2'd0;
  assign chain_scan_en[0] = scan_en;
  assign scan_in[0] = scan_stimulus;

  // The north inputs of the last partition are tied at the top. Here they
  // carry random data to exercise the return stations.
  assign pk_in_valid[3] = peak_valid_stimulus;
  assign pk_in_count[3] = peak_count_stimulus;
  assign pk_in_angle[3] = peak_angle_stimulus;
  assign scan_ret_in[3] = scan_return_stimulus;

  genvar part;
  genvar group;
  genvar lane;
  genvar bank;
  generate
    for (part = 0; part < 4; part = part + 1) begin : g_part
      ppht_accum #(
        .LANES(LANES)
      ) u_accum (
        .clk(chain_clk[part]),
        .rst_n(chain_rst_n[part]),
        .clk_out(chain_clk[part+1]),
        .rst_n_out(chain_rst_n[part+1]),
        .bc_in_valid(chain_bc_valid[part]),
        .bc_in_op(chain_bc_op[part]),
        .bc_in_x(chain_bc_x[part]),
        .bc_in_y(chain_bc_y[part]),
        .bc_out_valid(chain_bc_valid[part+1]),
        .bc_out_op(chain_bc_op[part+1]),
        .bc_out_x(chain_bc_x[part+1]),
        .bc_out_y(chain_bc_y[part+1]),
        .pk_out_valid(pk_out_valid[part]),
        .pk_out_count(pk_out_count[part]),
        .pk_out_angle(pk_out_angle[part]),
        .pk_in_valid(pk_in_valid[part]),
        .pk_in_count(pk_in_count[part]),
        .pk_in_angle(pk_in_angle[part]),
        .acc_id_in(chain_acc_id[part]),
        .acc_id_out(chain_acc_id[part+1]),
        .scan_en(chain_scan_en[part]),
        .scan_en_out(chain_scan_en[part+1]),
        .scan_in(scan_in[part]),
        .scan_out(scan_out[part]),
        .scan_fwd_out(scan_fwd_out[part]),
        .scan_ret_in(scan_ret_in[part])
      );

      if (part < 3) begin : g_link
        assign pk_in_valid[part] = pk_out_valid[part+1][2:0];
        assign pk_in_count[part] = pk_out_count[part+1][23:0];
        assign pk_in_angle[part] = pk_out_angle[part+1][23:0];
        assign scan_in[part+1] = {2'b00, scan_fwd_out[part]};
        assign scan_ret_in[part] = scan_out[part+1][5:0];
      end
    end
  endgenerate

  // probes into the lanes
  // Bank k of the stack holds angles 4k to 4k + 3, whatever LANES is.
  reg [7:0] probe_address = 8'd0;
  wire [63:0] probe_words [0:63];
  wire [ALL_LANES-1:0] bypass_flags;
  wire [ALL_LANES-1:0] slot_zero_bypass_flags;
  wire [ALL_LANES-1:0] saturate_flags;
  wire [ALL_LANES-1:0] floor_flags;
  wire [ALL_LANES-1:0] lane_clocks;
  wire [4*GROUPS-1:0] group_clocks;

  generate
    for (part = 0; part < 4; part = part + 1) begin : g_probe_part
      for (group = 0; group < GROUPS; group = group + 1) begin : g_probe_group
        assign group_clocks[part*GROUPS+group] = g_part[part].u_accum.g_group[group].u_group.group_clk;

        for (lane = 0; lane < 4; lane = lane + 1) begin : g_probe_lane
          localparam INDEX = part * LANES + group * 4 + lane;

          assign bypass_flags[INDEX] = g_part[part].u_accum.g_group[group].u_group.g_lane[lane].u_lane.c_update & g_part[part].u_accum.g_group[group].u_group.g_lane[lane].u_lane.c_bypass;
          assign slot_zero_bypass_flags[INDEX] = bypass_flags[INDEX] & (g_part[part].u_accum.g_group[group].u_group.g_lane[lane].u_lane.c_slot == 0);
          assign saturate_flags[INDEX] = g_part[part].u_accum.g_group[group].u_group.g_lane[lane].u_lane.c_update & g_part[part].u_accum.g_group[group].u_group.g_lane[lane].u_lane.c_vote & g_part[part].u_accum.g_group[group].u_group.g_lane[lane].u_lane.at_limit;
          assign floor_flags[INDEX] = g_part[part].u_accum.g_group[group].u_group.g_lane[lane].u_lane.c_update & ~g_part[part].u_accum.g_group[group].u_group.g_lane[lane].u_lane.c_vote & g_part[part].u_accum.g_group[group].u_group.g_lane[lane].u_lane.at_limit;
          assign lane_clocks[INDEX] = g_part[part].u_accum.g_group[group].u_group.g_lane[lane].u_lane.lane_clk;

          for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_probe_bank
            assign probe_words[INDEX*BANKS+bank] = g_part[part].u_accum.g_group[group].u_group.g_lane[lane].u_lane.g_bank[bank].u_sram.u_ram.mem[probe_address];
          end
        end
      end
    end
  endgenerate

  // reference model
  integer cos_table [0:255];
  integer sin_table [0:255];
  reg [7:0] histogram [0:131071];
  reg [31:0] random_state = 32'd1;

  function automatic integer round_nearest(input real value);
    if (value >= 0.0)
      round_nearest = $rtoi(value + 0.5);
    else
      round_nearest = -$rtoi(0.5 - value);
  endfunction

  function automatic integer rho_bin(input integer angle, input integer x, input integer y);
    rho_bin = 256 + ((cos_table[angle] * (x - 256) + sin_table[angle] * (y - 192)) >>> 12);
  endfunction

  function automatic integer next_random(input integer limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    next_random = random_state % limit;
  endfunction

  // expected peaks, a ring indexed by the edge of the output register
  reg ring_valid [0:3][0:63];
  reg [7:0] ring_count [0:3][0:63];
  reg [7:0] ring_angle [0:3][0:63];
  integer model_best_count [0:3];
  integer model_best_angle [0:3];

  integer edge_number = 0;
  integer check_errors = 0;
  integer memory_errors = 0;
  integer peaks_checked = 0;
  integer returns_checked = 0;
  integer votes = 0;
  integer unvotes = 0;
  integer clears = 0;
  integer bypass_count = 0;
  integer slot_zero_bypass_count = 0;
  integer saturate_count = 0;
  integer floor_count = 0;
  integer lane_clock_pulses = 0;
  integer group_clock_pulses = 0;
  integer tie_pairs = 0;
  integer tie_peaks = 0;
  integer first_latency = -1;
  integer first_vote_edge = -1;
  reg checking = 1'b0;
  reg in_reset = 1'b1;

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
  end

  // sample the north inputs as the return stations do
  reg [2:0] sampled_valid [0:3];
  reg [23:0] sampled_count [0:3];
  reg [23:0] sampled_angle [0:3];
  reg [3:0] sampled_rst_n;
  reg [3:0] sampled_rst_q;
  integer sample_part;

  always @(posedge clk) begin
    for (sample_part = 0; sample_part < 4; sample_part = sample_part + 1) begin
      sampled_valid[sample_part] <= pk_in_valid[sample_part];
      sampled_count[sample_part] <= pk_in_count[sample_part];
      sampled_angle[sample_part] <= pk_in_angle[sample_part];
      sampled_rst_n[sample_part] <= chain_rst_n[sample_part];
      sampled_rst_q[sample_part] <= chain_rst_n[sample_part+1];
    end
  end

  // check the feedthroughs while every input is steady
  integer through_part;

  always @(posedge clk) begin
    for (through_part = 0; through_part < 4; through_part = through_part + 1) begin
      if (chain_bc_valid[through_part+1] !== chain_bc_valid[through_part] || chain_bc_op[through_part+1] !== chain_bc_op[through_part] || chain_bc_x[through_part+1] !== chain_bc_x[through_part] || chain_bc_y[through_part+1] !== chain_bc_y[through_part]) begin
        $display("ERROR edge %0d: partition %0d broadcast feedthrough differs", edge_number, through_part);
        check_errors = check_errors + 1;
      end
      if (chain_acc_id[through_part+1] !== chain_acc_id[through_part] + 2'd1 || chain_scan_en[through_part+1] !== chain_scan_en[through_part]) begin
        $display("ERROR edge %0d: partition %0d position or scan enable feedthrough differs", edge_number, through_part);
        check_errors = check_errors + 1;
      end
      if (scan_fwd_out[through_part] !== scan_in[through_part][7:2] || scan_out[through_part] !== {scan_ret_in[through_part], 2'b00}) begin
        $display("ERROR edge %0d: partition %0d scan feedthrough differs", edge_number, through_part);
        check_errors = check_errors + 1;
      end
    end
  end

  // count gated clock pulses in the high phase
  integer pulse_index;

  initial begin
    forever begin
      @(posedge clk);
      #1;
      for (pulse_index = 0; pulse_index < ALL_LANES; pulse_index = pulse_index + 1) begin
        if (lane_clocks[pulse_index] === 1'b1)
          lane_clock_pulses = lane_clock_pulses + 1;
      end
      for (pulse_index = 0; pulse_index < 4 * GROUPS; pulse_index = pulse_index + 1) begin
        if (group_clocks[pulse_index] === 1'b1)
          group_clock_pulses = group_clock_pulses + 1;
      end
    end
  end

  // check every output register against the ring
  integer check_part;
  integer channel;
  integer slot;
  reg expected_valid;
  reg [7:0] expected_count;
  reg [7:0] expected_angle;

  always @(negedge clk) begin
    for (check_part = 0; check_part < 4; check_part = check_part + 1) begin
      if (!in_reset && $isunknown(pk_out_valid[check_part])) begin
        $display("ERROR edge %0d: partition %0d pk_out_valid is unknown", edge_number, check_part);
        check_errors = check_errors + 1;
      end
    end

    coverage_count();

    if (checking) begin
      // own peaks of every partition
      slot = edge_number % 64;
      for (check_part = 0; check_part < 4; check_part = check_part + 1) begin
        expected_valid = ring_valid[check_part][slot];
        expected_count = ring_count[check_part][slot];
        expected_angle = ring_angle[check_part][slot];
        check_channel(check_part, 0, expected_valid, expected_count, expected_angle);
      end

      // returned channels at the bottom of the stack
      for (channel = 1; channel < 4; channel = channel + 1) begin
        slot = (edge_number - channel + 64) % 64;
        expected_valid = ring_valid[channel][slot];
        expected_count = ring_count[channel][slot];
        expected_angle = ring_angle[channel][slot];
        check_channel(0, channel, expected_valid, expected_count, expected_angle);
      end

      // stations pass the north inputs on after one edge, or clear in reset
      for (check_part = 0; check_part < 4; check_part = check_part + 1) begin
        if (sampled_rst_q[check_part] !== 1'b1) begin
          sampled_valid[check_part] = 3'd0;
          sampled_count[check_part] = 24'd0;
          sampled_angle[check_part] = 24'd0;
        end
        if (pk_out_valid[check_part][3:1] !== sampled_valid[check_part] || pk_out_count[check_part][31:8] !== sampled_count[check_part] || pk_out_angle[check_part][31:8] !== sampled_angle[check_part] || chain_rst_n[check_part+1] !== sampled_rst_n[check_part]) begin
          $display("ERROR edge %0d: partition %0d return station or reset register differs", edge_number, check_part);
          check_errors = check_errors + 1;
        end
        returns_checked = returns_checked + 1;
      end
    end

    slot = (edge_number - 3 + 64) % 64;
    for (check_part = 0; check_part < 4; check_part = check_part + 1) begin
      ring_valid[check_part][slot] = 1'b0;
    end
  end

  task automatic check_channel(input integer which_part, input integer which_channel, input reg wanted_valid, input reg [7:0] wanted_count, input reg [7:0] wanted_angle);
    reg seen_valid;
    reg [7:0] seen_count;
    reg [7:0] seen_angle;
    begin
      seen_valid = pk_out_valid[which_part][which_channel];
      seen_count = pk_out_count[which_part][8*which_channel+:8];
      seen_angle = pk_out_angle[which_part][8*which_channel+:8];
      if (seen_valid !== wanted_valid) begin
        $display("ERROR edge %0d: partition %0d channel %0d valid %b, expected %b", edge_number, which_part, which_channel, seen_valid, wanted_valid);
        check_errors = check_errors + 1;
      end else if (wanted_valid && (seen_count !== wanted_count || seen_angle !== wanted_angle)) begin
        $display("ERROR edge %0d: partition %0d channel %0d peak %0d at angle %0d, expected %0d at angle %0d", edge_number, which_part, which_channel, seen_count, seen_angle, wanted_count, wanted_angle);
        check_errors = check_errors + 1;
      end
      if (wanted_valid)
        peaks_checked = peaks_checked + 1;
      if (seen_valid === 1'b1 && which_part == 0 && which_channel == 0 && first_latency < 0 && first_vote_edge >= 0)
        first_latency = edge_number - first_vote_edge;
    end
  endtask

  task automatic coverage_count;
    integer flag;
    begin
      for (flag = 0; flag < ALL_LANES; flag = flag + 1) begin
        if (bypass_flags[flag] === 1'b1)
          bypass_count = bypass_count + 1;
        if (slot_zero_bypass_flags[flag] === 1'b1)
          slot_zero_bypass_count = slot_zero_bypass_count + 1;
        if (saturate_flags[flag] === 1'b1)
          saturate_count = saturate_count + 1;
        if (floor_flags[flag] === 1'b1)
          floor_count = floor_count + 1;
      end
    end
  endtask

  // apply one broadcast to the model and queue its peaks
  task automatic model_update(input reg [1:0] op, input integer x, input integer y, input integer launch_edge);
    integer angle;
    integer index;
    integer best_count;
    integer best_angle;
    integer count_value;
    integer model_part;
    begin
      for (model_part = 0; model_part < 4; model_part = model_part + 1) begin
        best_count = -1;
        best_angle = 0;
        for (angle = 64 * model_part; angle < 64 * model_part + 64; angle = angle + 1) begin
          index = angle * 512 + rho_bin(angle, x, y);
          if (op == OP_CLEAR) begin
            for (index = angle * 512; index < angle * 512 + 512; index = index + 1)
              histogram[index] = 8'd0;
          end else if (op == OP_VOTE) begin
            if (histogram[index] != 8'd255)
              histogram[index] = histogram[index] + 8'd1;
            count_value = histogram[index];
            if (count_value > best_count) begin
              best_count = count_value;
              best_angle = angle;
            end
          end else begin
            if (histogram[index] != 8'd0)
              histogram[index] = histogram[index] - 8'd1;
          end
        end
        if (op == OP_VOTE) begin
          model_best_count[model_part] = best_count;
          model_best_angle[model_part] = best_angle;
          ring_valid[model_part][(launch_edge + LATENCY) % 64] = 1'b1;
          ring_count[model_part][(launch_edge + LATENCY) % 64] = best_count[7:0];
          ring_angle[model_part][(launch_edge + LATENCY) % 64] = best_angle[7:0];
        end
      end
    end
  endtask

  // launch at the negedge after edge L, so the partition registers it at L + 1
  task automatic broadcast(input reg [1:0] op, input integer x, input integer y, input integer spacing);
    begin
      bc_valid = 1'b1;
      bc_op = op;
      bc_x = x[8:0];
      bc_y = y[8:0];
      model_update(op, x, y, edge_number);
      if (op == OP_VOTE && first_vote_edge < 0)
        first_vote_edge = edge_number;
      if (op == OP_VOTE)
        votes = votes + 1;
      else if (op == OP_UNVOTE)
        unvotes = unvotes + 1;
      else
        clears = clears + 1;

      // scramble the idle inputs, which must be ignored
      @(negedge clk);
      bc_valid = 1'b0;
      bc_op = next_random(4);
      bc_x = next_random(512);
      bc_y = next_random(512);
      repeat (spacing - 1) begin
        @(negedge clk);
        scramble_north();
      end
    end
  endtask

  task automatic scramble_north;
    integer part_index;
    begin
      scan_stimulus = next_random(256);
      scan_return_stimulus = next_random(64);
      peak_valid_stimulus = next_random(8);
      for (part_index = 0; part_index < 3; part_index = part_index + 1) begin
        peak_count_stimulus[8*part_index+:8] = next_random(256);
        peak_angle_stimulus[8*part_index+:8] = next_random(256);
      end
    end
  endtask

  task automatic idle(input integer cycles);
    repeat (cycles) begin
      @(negedge clk);
      scramble_north();
    end
  endtask

  // The last clear write lands at L + 263, so the next launch may come at
  // L + 260, whose first read is at L + 265.
  task automatic clear_all;
    begin
      broadcast(OP_CLEAR, next_random(512), next_random(384), CLEAR_SPACING);
    end
  endtask

  // compare every memory word with the model
  task automatic compare_memories(input reg [8*32-1:0] label);
    integer word;
    integer bank_index;
    integer byte_index;
    integer angle;
    integer bin;
    integer mismatches;
    reg [63:0] wanted;
    begin
      // let the last writes land
      idle(8);
      mismatches = 0;
      for (word = 0; word < 256; word = word + 1) begin
        probe_address = word[7:0];
        #1;
        for (bank_index = 0; bank_index < 64; bank_index = bank_index + 1) begin
          for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin
            angle = 4 * bank_index + byte_index % 4;
            bin = 2 * word + byte_index / 4;
            wanted[8*byte_index+:8] = histogram[angle*512+bin];
          end
          if (probe_words[bank_index] !== wanted) begin
            if (mismatches < 5)
              $display("ERROR %0s: bank %0d word %0d holds %h, expected %h", label, bank_index, word, probe_words[bank_index], wanted);
            mismatches = mismatches + 1;
          end
        end
      end
      memory_errors = memory_errors + mismatches;
      $display("  %0s: 16384 memory words compared, %0d differ", label, mismatches);

      // return to the negedge that every launch starts from
      @(negedge clk);
    end
  endtask

  // check one count at a fixed bank, word and byte
  task automatic check_byte(input integer angle, input integer word, input integer byte_index, input integer wanted);
    reg [63:0] seen;
    begin
      probe_address = word[7:0];
      #1;
      seen = probe_words[angle/4];
      if (seen[8*byte_index+:8] !== wanted[7:0]) begin
        $display("ERROR angle %0d: bank %0d word %0d byte %0d holds %0d, expected %0d", angle, angle / 4, word, byte_index, seen[8*byte_index+:8], wanted);
        memory_errors = memory_errors + 1;
      end else begin
        $display("  angle %0d: bank %0d word %0d byte %0d holds %0d", angle, angle / 4, word, byte_index, wanted);
      end
      @(negedge clk);
    end
  endtask

  // random traffic: hot pixels, one line and uniform pixels
  task automatic random_traffic(input integer count, input integer spacing, input integer unvote_percent);
    integer index;
    integer choice;
    integer x;
    integer y;
    integer gap;
    reg [1:0] op;
    begin
      for (index = 0; index < count; index = index + 1) begin
        choice = next_random(10);
        if (choice < 4) begin
          x = 200 + 7 * next_random(8);
          y = 150 + 5 * next_random(8);
        end else if (choice < 7) begin
          x = 40 + next_random(400);
          y = 30 + (x - 40) / 2;
        end else begin
          x = next_random(512);
          y = next_random(384);
        end
        op = (next_random(100) < unvote_percent) ? OP_UNVOTE : OP_VOTE;
        gap = spacing;
        if (spacing == 0)
          gap = SPACING + 2 * next_random(SPACING + 1);
        broadcast(op, x, y, gap);
      end
    end
  endtask

  // find a pixel that shares a bin with the center pixel (256,192) at
  // angles first and first + 1 and at no other angle of the partition
  task automatic find_tie_pixel(input integer part, input integer first, output integer found_x, output integer found_y);
    integer distance;
    integer side;
    integer x;
    integer y;
    integer angle;
    integer shared;
    integer stray;
    real theta;
    begin
      found_x = -1;
      found_y = -1;
      theta = (first + 0.5) * 3.141592653589793 / 256.0;
      for (distance = 60; distance < 190 && found_x < 0; distance = distance + 1) begin
        for (side = -1; side <= 1 && found_x < 0; side = side + 2) begin
          x = round_nearest(256.0 - side * distance * $sin(theta));
          y = round_nearest(192.0 + side * distance * $cos(theta));
          if (x >= 0 && x < 512 && y >= 0 && y < 384) begin
            shared = 0;
            stray = 0;
            for (angle = 64 * part; angle < 64 * part + 64; angle = angle + 1) begin
              if (rho_bin(angle, x, y) == rho_bin(angle, 256, 192)) begin
                if (angle == first || angle == first + 1)
                  shared = shared + 1;
                else
                  stray = stray + 1;
              end
            end
            if (shared == 2 && stray == 0) begin
              found_x = x;
              found_y = y;
            end
          end
        end
      end
    end
  endtask

  // Vote the center pixel and its partner in turn. After every second vote
  // two adjacent angles of one lane then hold the same count, and every
  // other angle of the partition holds half of it, so the peak must name
  // the lower angle of the tie.
  task automatic tied_lane_peaks(input integer part, input integer lane_index);
    integer first;
    integer tie_x;
    integer tie_y;
    integer vote;
    integer ties;
    begin
      first = 64 * part + ANGLES * lane_index + lane_index % (ANGLES - 1);
      find_tie_pixel(part, first, tie_x, tie_y);
      if (tie_x < 0) begin
        $display("ERROR tied peaks: no pixel shares a bin with (256,192) only at angles %0d and %0d", first, first + 1);
        check_errors = check_errors + 1;
      end else begin
        clear_all();
        ties = 0;
        for (vote = 0; vote < TIE_VOTES; vote = vote + 1) begin
          if (vote % 2 == 0) begin
            broadcast(OP_VOTE, 256, 192, SPACING);
          end else begin
            broadcast(OP_VOTE, tie_x, tie_y, SPACING);
            if (model_best_angle[part] == first && histogram[(first + 1) * 512 + rho_bin(first + 1, tie_x, tie_y)] == model_best_count[part])
              ties = ties + 1;
          end
        end
        if (ties != TIE_VOTES / 2) begin
          $display("ERROR tied peaks: pixel (%0d,%0d) decides %0d of %0d ties at angles %0d and %0d", tie_x, tie_y, ties, TIE_VOTES / 2, first, first + 1);
          check_errors = check_errors + 1;
        end
        tie_pairs = tie_pairs + 1;
        tie_peaks = tie_peaks + ties;
      end
    end
  endtask

  // reset the stack and launch a clear at the first legal edge
  task automatic reset_stack(input integer cycles);
    integer index;
    begin
      checking = 1'b0;
      in_reset = 1'b1;
      rst_n = 1'b0;
      idle(cycles);
      for (index = 0; index < 64; index = index + 1) begin
        ring_valid[0][index] = 1'b0;
        ring_valid[1][index] = 1'b0;
        ring_valid[2][index] = 1'b0;
        ring_valid[3][index] = 1'b0;
      end
      rst_n = 1'b1;

      // The last partition leaves reset four edges later.
      idle(4);
      in_reset = 1'b0;
      checking = 1'b1;
      clear_all();
    end
  endtask

  integer index;
  integer angle;
  integer part_index;
  integer lane_index;
  integer start_pulses;
  integer failures;
  integer seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E3779B9 ^ seed;
    for (angle = 0; angle < 256; angle = angle + 1) begin
      cos_table[angle] = round_nearest(0.8 * $cos(angle * 3.141592653589793 / 256.0) * 4096.0);
      sin_table[angle] = round_nearest(0.8 * $sin(angle * 3.141592653589793 / 256.0) * 4096.0);
    end
    for (index = 0; index < 64; index = index + 1) begin
      ring_valid[0][index] = 1'b0;
      ring_valid[1][index] = 1'b0;
      ring_valid[2][index] = 1'b0;
      ring_valid[3][index] = 1'b0;
    end
    for (index = 0; index < 131072; index = index + 1)
      histogram[index] = 8'd0;
    $display("ppht_accum unit test: LANES %0d, spacing %0d, peak latency %0d, seed %0d", LANES, SPACING, LATENCY, seed);

    // reset, then clear at once
    @(negedge clk);
    reset_stack(6);
    compare_memories("after the first clear");

    // corner bins: (0,0) at 51 to 53 lands in bin 0, (0,383) at 203 to 205 in bin 511
    $display("corner pixels");
    for (angle = 51; angle <= 53; angle = angle + 1) begin
      if (rho_bin(angle, 0, 0) != 0) begin
        $display("ERROR model: pixel (0,0) angle %0d gives bin %0d", angle, rho_bin(angle, 0, 0));
        memory_errors = memory_errors + 1;
      end
    end
    for (angle = 203; angle <= 205; angle = angle + 1) begin
      if (rho_bin(angle, 0, 383) != 511) begin
        $display("ERROR model: pixel (0,383) angle %0d gives bin %0d", angle, rho_bin(angle, 0, 383));
        memory_errors = memory_errors + 1;
      end
    end
    broadcast(OP_VOTE, 0, 0, SPACING);
    broadcast(OP_VOTE, 0, 0, SPACING);
    idle(LATENCY + 4);
    for (angle = 51; angle <= 53; angle = angle + 1)
      check_byte(angle, 0, angle % 4, 2);
    compare_memories("pixel (0,0)");
    clear_all();
    broadcast(OP_VOTE, 0, 383, SPACING);
    idle(LATENCY + 4);
    for (angle = 203; angle <= 205; angle = angle + 1)
      check_byte(angle, 255, 4 + angle % 4, 1);
    compare_memories("pixel (0,383)");
    $display("  first vote returned its peak after %0d edges", first_latency);

    // random traffic at the minimum spacing
    $display("random traffic, spacing %0d", SPACING);
    clear_all();
    random_traffic(4000, SPACING, 25);
    idle(LATENCY + 4);
    compare_memories("spacing minimum");

    // random traffic at other even spacings
    $display("random traffic, spacing %0d", SPACING + 2);
    random_traffic(1000, SPACING + 2, 25);
    idle(LATENCY + 4);
    compare_memories("spacing minimum + 2");
    $display("random traffic, spacing %0d", SPACING + 4);
    random_traffic(1000, SPACING + 4, 25);
    idle(LATENCY + 4);
    compare_memories("spacing minimum + 4");
    $display("random traffic, spacing %0d", 2 * SPACING);
    random_traffic(1000, 2 * SPACING, 25);
    idle(LATENCY + 4);
    compare_memories("spacing twice minimum");
    $display("random traffic, spacing 40");
    random_traffic(300, 40, 25);
    idle(LATENCY + 4);
    compare_memories("spacing 40");
    $display("random traffic, mixed even spacings");
    random_traffic(1000, 0, 40);
    idle(LATENCY + 4);
    compare_memories("mixed spacings");

    // idle lanes must not see a clock
    start_pulses = lane_clock_pulses + group_clock_pulses;
    idle(100);
    if (lane_clock_pulses + group_clock_pulses != start_pulses) begin
      $display("ERROR idle: %0d gated clock pulses in 100 idle cycles", lane_clock_pulses + group_clock_pulses - start_pulses);
      check_errors = check_errors + 1;
    end else begin
      $display("  idle: no gated clock pulse in 100 cycles, %0d lane pulses in total", lane_clock_pulses);
    end

    // saturate at 255, then un-vote below zero
    $display("saturation");
    clear_all();
    for (index = 0; index < 300; index = index + 1)
      broadcast(OP_VOTE, 311, 97, SPACING);
    idle(LATENCY + 4);
    compare_memories("300 votes of one pixel");
    for (index = 0; index < 300; index = index + 1)
      broadcast(OP_UNVOTE, 311, 97, SPACING);
    idle(LATENCY + 4);
    compare_memories("300 un-votes of it");
    broadcast(OP_VOTE, 311, 97, SPACING);
    idle(LATENCY + 4);

    // un-votes of empty bins
    $display("un-votes at zero");
    clear_all();
    random_traffic(200, SPACING, 100);
    idle(LATENCY + 4);
    compare_memories("un-votes after a clear");
    random_traffic(200, SPACING, 10);
    idle(LATENCY + 4);

    // clear after traffic
    $display("clear after traffic");
    clear_all();
    compare_memories("clear after traffic");

    // tie two angles in every lane, up past bit 7 of the count
    $display("tied lane peaks, %0d votes per pixel pair", TIE_VOTES);
    for (part_index = 0; part_index < 4; part_index = part_index + 1) begin
      for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1)
        tied_lane_peaks(part_index, lane_index);
    end
    idle(LATENCY + 4);
    compare_memories("tied lane peaks");
    $display("  %0d pixel pairs, %0d tied peaks decided", tie_pairs, tie_peaks);

    // reset in mid-traffic
    $display("reset in mid-traffic");
    random_traffic(300, SPACING, 25);
    reset_stack(3);
    compare_memories("clear after the reset");
    random_traffic(500, SPACING, 25);
    idle(LATENCY + 4);
    compare_memories("traffic after the reset");

    // summary
    $display("votes %0d, un-votes %0d, clears %0d", votes, unvotes, clears);
    $display("peaks checked %0d, station samples %0d", peaks_checked, returns_checked);
    $display("bypasses %0d (from the previous broadcast %0d), saturated votes %0d, un-votes at zero %0d", bypass_count, slot_zero_bypass_count, saturate_count, floor_count);
    failures = check_errors + memory_errors;
    if (first_latency != LATENCY) begin
      $display("ERROR first peak after %0d edges, expected %0d", first_latency, LATENCY);
      failures = failures + 1;
    end
    if (bypass_count == 0 || saturate_count == 0 || floor_count == 0) begin
      $display("ERROR coverage: a bypass, saturation or un-vote at zero never happened");
      failures = failures + 1;
    end
    if (BANKS == 1 && slot_zero_bypass_count == 0) begin
      $display("ERROR coverage: no bypass across two broadcasts");
      failures = failures + 1;
    end
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", failures);
      $fatal(1, "ppht_accum unit test failed");
    end
    $finish;
  end
endmodule
