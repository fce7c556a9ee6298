// Keady-PPHT top-level testbench
//
// Besides the ports, the bench holds the accumulator histogram and the pixel map to the reference
// model. The bench names no path inside the design: the simulation models of the lane and pixel-map
// SRAMs (tb/macros) report their writes to the package ppht_ram_mirror (tb/ppht_ram_mirror.sv) when
// PPHT_RAM_MIRROR is defined, which the bench's build defines. The model's history file
// (CASE.hist.hex) gives each frame's broadcasts, a hash of the histogram at each checkpoint and the
// pixel map at the frame's end.
`timescale 1ns / 1ps

module keady_ppht_tb;

  // frame, file and check sizes
  localparam int FRAME_BEATS = 3072;
  localparam int INPUT_WORDS = 32768;
  localparam int OUTPUT_WORDS = 8192;
  localparam int MOST_FRAMES = 16;
  localparam int LATENCY_BOUND = 25;
  // The first edge after rst_n rises that can take a beat: two synchronizer edges, the hold of 8 cycles, and one
  // more for the registered s_axis_tready.
  localparam int READY_EDGE = 12;
  localparam int MOST_ERRORS = 10;
  localparam int ACK_WAIT = 200;
  // The port takes a request raised after rst_n at the third reg_clk edge after the release at the earliest, and
  // its acknowledge needs two more edges through the synchronizer. A reg_ack before then answers a request that the
  // reset dropped.
  localparam int RELEASE_ACK_EDGES = 5;
  // rst_n pulses with a write held in the reg_clk half
  localparam int SHORT_PULSES = 12;
  localparam real EDGE_CLEARANCE_NS = 0.02;
  localparam real CORNER_NS = 0.2;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDR_MIN_LENGTH = 12'h014;
  localparam logic [11:0] ADDR_MAX_GAP = 12'h018;
  localparam logic [11:0] ADDR_SEED = 12'h01C;
  localparam logic [11:0] ADDR_EDGELS = 12'h020;
  localparam logic [11:0] ADDR_OVERFLOW = 12'h024;
  localparam logic [11:0] ADDR_VOTES = 12'h028;
  localparam logic [11:0] ADDR_UNVOTES = 12'h02C;
  localparam logic [11:0] ADDR_HITS = 12'h030;
  localparam logic [11:0] ADDR_SEGMENTS = 12'h034;
  localparam logic [11:0] ADDR_CYCLES = 12'h038;
  localparam logic [11:0] ADDR_UPDATE_CYCLES = 12'h03C;
  localparam logic [11:0] ADDR_MAX_LATENCY = 12'h040;
  localparam logic [11:0] ADDR_FRAMES = 12'h044;
  localparam logic [11:0] ADDR_DROPPED = 12'h048;

  // reset values
  localparam logic [31:0] ID_VALUE = 32'h50504854;
  localparam logic [31:0] THRESHOLD_RESET = 32'd20;
  localparam logic [31:0] MIN_LENGTH_RESET = 32'd16;
  localparam logic [31:0] MAX_GAP_RESET = 32'd3;
  localparam logic [31:0] SEED_RESET = 32'd1;

  // beat kinds under the framing rules
  localparam int KIND_START = 0;
  localparam int KIND_DATA = 1;
  localparam int KIND_DROP = 2;

  // m_axis_tready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_MOSTLY = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LONG_STALLS = 3;
  localparam int READY_NEVER = 4;

  // random streams
  localparam int STREAM_MAIN = 0;
  localparam int STREAM_INPUT = 1;
  localparam int STREAM_OUTPUT = 2;
  localparam int STREAM_REGISTER = 3;

  // clocks and resets
  real clk_period_ns = 0.714;
  real reg_period_ns = 4.0;
  real reg_offset_ns = 1.3;
  logic clk = 1'b0;
  bit clk_paused = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // edge map in
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic [63:0] s_axis_tdata = 64'd0;
  wire s_axis_tready;

  // segments out
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [63:0] m_axis_tdata;
  logic m_axis_tready = 1'b0;

  // register port
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // scan held off
  logic scan_en = 1'b0;
  logic [11:0] scan_in = 12'd0;
  wire [11:0] scan_out;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_dir = "tests/cases";
  string case_choice = "";
  int unsigned seed = 1;
  int unsigned random_state [0:3];
  real timeout_us = 3000.0;

  // verdict
  int error_count = 0;
  bit stopping = 1'b0;
  bit checks_on = 1'b0;
  bit reg_checks_on = 1'b0;
  longint cycle = 0;

  // loaded case
  string case_name = "";
  logic [67:0] input_file [0:INPUT_WORDS];
  logic [67:0] output_file [0:OUTPUT_WORDS];
  logic [31:0] config_file [0:4 * MOST_FRAMES];
  int input_count = 0;
  int output_count = 0;
  int frame_count = 0;
  int case_drops = 0;
  int beat_kind [0:INPUT_WORDS - 1];
  int frame_first_beat [0:MOST_FRAMES];
  int frame_first_output [0:MOST_FRAMES];
  bit frame_short [0:MOST_FRAMES - 1];
  bit frame_long [0:MOST_FRAMES - 1];

  // progress of the case at the ports
  int feed_next = 0;
  int feed_stop = 0;
  int feed_gap_percent = 0;
  int output_next = 0;
  int frames_started = 0;
  int frames_ended = 0;
  int frames_offset = 0;
  int frames_since_reset = 0;
  int dropped_since_reset = 0;
  longint frame_start_cycle [0:MOST_FRAMES - 1];
  longint frame_end_cycle [0:MOST_FRAMES - 1];
  logic [63:0] frame_end_beat [0:MOST_FRAMES - 1];
  int ready_mode = READY_ALWAYS;
  int config_frame = 0;
  int config_latest = 1;
  bit config_done = 1'b0;
  int stall_left = 0;
  bit frame_stalled = 1'b0;

  // clk side port state
  bit reset_window = 1'b0;
  bit rst_low_since_edge = 1'b0;
  int edges_since_release = 1000000;
  bit output_pending = 1'b0;
  logic [63:0] pending_data = 64'd0;
  logic pending_last = 1'b0;
  int idle_cycles = 0;
  int idle_limit = 200000;

  // reg_clk side port state
  bit reg_reset_window = 1'b0;
  bit reg_rst_low_since_edge = 1'b0;
  bit rst_low_since_reg_edge = 1'b0;
  int rst_low_reg_edges = 0;
  int reg_edges_since_rst = 1000000;
  real last_clk_edge = 0.0;
  real last_reg_edge = 0.0;
  bit ack_before = 1'b0;
  bit request_acked = 1'b0;
  bit request_void = 1'b0;
  bit register_busy = 1'b0;
  bit chatter_on = 1'b0;
  bit call_pending = 1'b0;
  bit call_done = 1'b0;
  bit call_write = 1'b0;
  logic [11:0] call_address = 12'd0;
  logic [31:0] call_data = 32'd0;
  logic [31:0] call_result = 32'd0;

  // figures
  int latency_seen = 0;
  longint cycles_counted = 0;
  logic [31:0] last_counter [0:15];

  // Histogram and pixel-map scoreboard. Each broadcast makes one write to every lane SRAM for
  // each of its four slots (specification, section Read-modify-write schedule), so broadcast k of
  // a frame has reached the SRAMs when every one of the 64 holds 4 k writes since the frame's clear.
  localparam int HISTORY_WORDS = 40000;
  localparam int ACCUM_SRAMS = 64;
  localparam int MAP_WORDS = 3072;
  // cycles from a frame's first beat to the base of its write counts, after its clear of 256 writes
  localparam int CLEAR_WAIT = 600;
  // cycles from an end-of-frame beat to the comparison of the pixel map
  localparam int MAP_WAIT = 16;
  // cycles from the next frame's first beat by which the last frame's broadcasts must have arrived
  localparam int CLEAR_START = 6;
  localparam int SB_IDLE = 0;
  localparam int SB_CLEAR_WAIT = 1;
  localparam int SB_TRACK = 2;
  localparam int SB_DONE = 3;
  localparam longint unsigned HASH_START = 64'hCBF29CE484222325;
  localparam longint unsigned HASH_FACTOR = 64'h00000100000001B3;

  logic [143:0] history_file [0:HISTORY_WORDS];
  logic [31:0] angle_file [0:255];
  int history_frame_at [0:MOST_FRAMES - 1];
  bit angles_loaded = 1'b0;
  bit mirror_ready = 1'b0;
  int sram_key [0:ACCUM_SRAMS - 1];
  logic [7:0] expected_counts [0:255][0:511];
  logic [127:0] map_expected [0:MAP_WORDS - 1];
  int unsigned sb_base [0:ACCUM_SRAMS - 1];
  int sb_state = SB_IDLE;
  int sb_frame = 0;
  int sb_header = 0;
  int sb_broadcasts = 0;
  int sb_points = 0;
  int sb_done = 0;
  int sb_next_point = 0;
  longint sb_due = 0;
  bit sb_start_pending = 1'b0;
  int sb_start_frame = 0;
  longint sb_start_cycle = 0;
  int map_frame = -1;
  longint map_due = 0;
  int checkpoints_compared = 0;
  int broadcasts_compared = 0;
  int maps_compared = 0;
  int maps_skipped = 0;

  // draw random numbers and report

  function automatic int unsigned next_random(int stream);
    int unsigned value;
    value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    if (high <= low)
      return low;
    return low + int'(next_random(stream) % (high - low + 1));
  endfunction

  function automatic real random_ns(int stream, real low, real high);
    return low + (high - low) * real'(next_random(stream) % 1000) / 1000.0;
  endfunction

  // The calling process runs on to its next wait after $finish in Verilator, so callers return when stopping is set.
  task automatic finish_run();
    stopping = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    $finish;
  endtask

  task automatic fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= MOST_ERRORS)
      finish_run();
  endtask

  task automatic note(string message);
    $display("[%11.3f ns] %s", $realtime, message);
  endtask

  function automatic string beat_text(logic [64:0] beat);
    if (beat[64])
      return $sformatf("end of frame (segments %0d, frames %0d, overflow %0d, short %0d, long %0d, tdata %h)",
                       beat[15:0], beat[31:16], beat[32], beat[33], beat[34], beat[63:0]);
    return $sformatf("segment (%0d,%0d)-(%0d,%0d) angle %0d length %0d (tdata %h)",
                     beat[8:0], beat[17:9], beat[26:18], beat[35:27], beat[43:36], beat[53:44], beat[63:0]);
  endfunction

  // read a case

  task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    $fclose(handle);
  endtask

  task automatic load_case(string name);
    string path;
    int state;
    int position;
    int tlast_count;
    logic [67:0] word;

    case_name = name;
    path = {case_dir, "/", name, ".in.hex"};
    require_file(path);
    if (stopping)
      return;
    input_file[0] = '1;
    $readmemh(path, input_file);
    if (input_file[0] === '1 || $isunknown(input_file[0]) || input_file[0] == 0 || input_file[0] > INPUT_WORDS) begin
      fail($sformatf("%s does not start with a beat count from 1 to %0d", path, INPUT_WORDS));
      finish_run();
      return;
    end
    input_count = int'(input_file[0]);

    path = {case_dir, "/", name, ".cfg.hex"};
    require_file(path);
    if (stopping)
      return;
    config_file[0] = '1;
    $readmemh(path, config_file);
    if (config_file[0] === '1 || $isunknown(config_file[0]) || config_file[0] == 0 || config_file[0] > MOST_FRAMES) begin
      fail($sformatf("%s does not start with a frame count from 1 to %0d", path, MOST_FRAMES));
      finish_run();
      return;
    end

    path = {case_dir, "/", name, ".out.hex"};
    require_file(path);
    if (stopping)
      return;
    output_file[0] = '1;
    $readmemh(path, output_file);
    if (output_file[0] === '1 || $isunknown(output_file[0]) || output_file[0] == 0
        || output_file[0] + 6 * config_file[0] > OUTPUT_WORDS) begin
      fail($sformatf("%s does not start with a usable beat count", path));
      finish_run();
      return;
    end
    output_count = int'(output_file[0]);

    load_history(name);
    if (stopping)
      return;

    // classify input beats by the framing rules
    state = 0;
    position = 0;
    frame_count = 0;
    case_drops = 0;
    for (int i = 0; i < input_count; i++) begin
      word = input_file[i + 1];
      if ($isunknown(word)) begin
        fail($sformatf("%s.in.hex: beat %0d is missing or unreadable", name, i));
        finish_run();
        return;
      end
      if (state == 0) begin
        if (word[65]) begin
          if (frame_count == MOST_FRAMES) begin
            fail($sformatf("%s.in.hex holds more than %0d frames", name, MOST_FRAMES));
            finish_run();
            return;
          end
          beat_kind[i] = KIND_START;
          frame_first_beat[frame_count] = i;
          frame_short[frame_count] = word[64];
          frame_long[frame_count] = 1'b0;
          frame_count++;
          position = 1;
          state = word[64] ? 0 : 1;
        end else begin
          beat_kind[i] = KIND_DROP;
          case_drops++;
        end
      end else if (state == 1) begin
        beat_kind[i] = KIND_DATA;
        if (word[64]) begin
          frame_short[frame_count - 1] = (position < FRAME_BEATS - 1);
          state = 0;
        end else if (position == FRAME_BEATS - 1) begin
          frame_long[frame_count - 1] = 1'b1;
          state = 2;
        end else begin
          position++;
        end
      end else begin
        beat_kind[i] = KIND_DROP;
        case_drops++;
        if (word[64])
          state = 0;
      end
    end
    if (state == 1)
      frame_short[frame_count - 1] = 1'b1;
    frame_first_beat[frame_count] = input_count;

    // split expected beats into frames
    tlast_count = 0;
    frame_first_output[0] = 0;
    for (int i = 0; i < output_count; i++) begin
      word = output_file[i + 1];
      if ($isunknown(word)) begin
        fail($sformatf("%s.out.hex: beat %0d is missing or unreadable", name, i));
        finish_run();
        return;
      end
      if (word[64]) begin
        tlast_count++;
        if (tlast_count <= MOST_FRAMES)
          frame_first_output[tlast_count] = i + 1;
      end
    end

    if (frame_count != config_file[0] || frame_count != tlast_count) begin
      fail($sformatf("case %s: %0d frames under the framing rules, %0d in .cfg.hex, %0d end-of-frame beats in .out.hex",
                     name, frame_count, config_file[0], tlast_count));
      finish_run();
      return;
    end
    for (int frame = 0; frame < frame_count; frame++) begin
      word = output_file[frame_first_output[frame + 1]];
      if (word[33] != frame_short[frame] || word[34] != frame_long[frame])
        fail($sformatf("case %s frame %0d: the model flags short %0d long %0d, the framing rules give short %0d long %0d",
                       name, frame, word[33], word[34], frame_short[frame], frame_long[frame]));
      for (int k = 0; k < 6; k++)
        if ($isunknown(output_file[output_count + 1 + 6 * frame + k]))
          fail($sformatf("case %s frame %0d: counter %0d missing in .out.hex", name, frame, k));
      for (int k = 0; k < 4; k++)
        if ($isunknown(config_file[1 + 4 * frame + k]))
          fail($sformatf("case %s frame %0d: register value %0d missing in .cfg.hex", name, frame, k));
    end
    if (int'(history_file[0]) != frame_count) begin
      fail($sformatf("case %s: %0d frames in .hist.hex, %0d under the framing rules", name, int'(history_file[0]),
                     frame_count));
      finish_run();
      return;
    end
    note($sformatf("case %s: %0d input beats, %0d frames, %0d output beats, %0d beats to drop",
                   name, input_count, frame_count, output_count, case_drops));
  endtask

  // read the model's history of a case: broadcasts, checkpoints and final pixel maps of each frame
  task automatic load_history(string name);
    string path;
    int position;
    int frames;
    logic [143:0] header;

    if (!angles_loaded) begin
      path = {case_dir, "/angle_table.hex"};
      require_file(path);
      if (stopping)
        return;
      for (int a = 0; a < 256; a++)
        angle_file[a] = 'x;
      $readmemh(path, angle_file);
      for (int a = 0; a < 256; a++)
        if ($isunknown(angle_file[a])) begin
          fail($sformatf("%s: angle %0d is missing or unreadable", path, a));
          finish_run();
          return;
        end
      angles_loaded = 1'b1;
    end

    path = {case_dir, "/", name, ".hist.hex"};
    require_file(path);
    if (stopping)
      return;
    history_file[0] = '1;
    $readmemh(path, history_file);
    if ($isunknown(history_file[0]) || history_file[0] == 0 || history_file[0] > MOST_FRAMES) begin
      fail($sformatf("%s does not start with a frame count from 1 to %0d", path, MOST_FRAMES));
      finish_run();
      return;
    end
    frames = int'(history_file[0]);
    position = 1;
    for (int frame = 0; frame < frames; frame++) begin
      header = history_file[position];
      if (position >= HISTORY_WORDS || $isunknown(header) || header[143:140] != 4'hF) begin
        fail($sformatf("%s: frame %0d has no header at word %0d", path, frame, position));
        finish_run();
        return;
      end
      history_frame_at[frame] = position;
      position += 1 + int'(header[119:96]) + int'(header[95:72]) + int'(header[71:48]);
      if (position > HISTORY_WORDS || header[95:72] == 0) begin
        fail($sformatf("%s: frame %0d does not fit the bench's %0d words or has no checkpoint", path, frame,
                       HISTORY_WORDS));
        finish_run();
        return;
      end
      for (int i = history_frame_at[frame] + 1; i < position; i++)
        if ($isunknown(history_file[i])) begin
          fail($sformatf("%s: word %0d of frame %0d is missing or unreadable", path, i, frame));
          finish_run();
          return;
        end
    end
  endtask

  function automatic int history_broadcasts(int frame);
    return int'(history_file[history_frame_at[frame]][119:96]);
  endfunction

  function automatic int history_points(int frame);
    return int'(history_file[history_frame_at[frame]][95:72]);
  endfunction

  function automatic int history_map_words(int frame);
    return int'(history_file[history_frame_at[frame]][71:48]);
  endfunction

  // find the 64 lane SRAMs and 12 pixel-map SRAMs among the models that reported to the mirror
  task automatic resolve_mirror();
    int found;
    if (ppht_ram_mirror::unreadable != 0) begin
      fail($sformatf("mirror: %0d SRAM models have paths that name no partition, lane or bank, such as %s",
                     ppht_ram_mirror::unreadable, ppht_ram_mirror::unreadable_path));
      finish_run();
      return;
    end
    for (int p = 0; p < 4; p++) begin
      found = 0;
      for (int key = 64 * p; key < 64 * p + 64; key++) begin
        if (ppht_ram_mirror::accum_attached[key] > 1)
          fail($sformatf("mirror: key %0d is claimed by %0d SRAM models", key, ppht_ram_mirror::accum_attached[key]));
        if (ppht_ram_mirror::accum_attached[key] == 1) begin
          if (found < 16)
            sram_key[16 * p + found] = key;
          found++;
        end
      end
      if (found != 16) begin
        fail($sformatf("mirror: partition %0d reports %0d lane SRAMs, not 16; the bench needs PPHT_RAM_MIRROR", p,
                       found));
        finish_run();
        return;
      end
    end
    found = 0;
    for (int bank = 0; bank < ppht_ram_mirror::MAP_KEYS; bank++)
      if (ppht_ram_mirror::map_attached[bank] != (bank < 12 ? 1 : 0)) begin
        fail($sformatf("mirror: pixel-map bank %0d reported %0d times", bank, ppht_ram_mirror::map_attached[bank]));
        finish_run();
        return;
      end
    mirror_ready = 1'b1;
  endtask

  function automatic int angle_bin(int angle, int x, int y);
    int c;
    int s;
    c = int'(signed'(angle_file[angle][31:16]));
    s = int'(signed'(angle_file[angle][15:0]));
    return 256 + ((c * (x - 256) + s * (y - 192)) >>> 12);
  endfunction

  // the model's word at address w of SRAM s of partition p, under the memory layout
  function automatic logic [63:0] expected_word(int p, int s, int w);
    logic [63:0] word;
    int angle;
    angle = 64 * p + 4 * s;
    for (int k = 0; k < 8; k++)
      word[8 * k +: 8] = expected_counts[angle + (k & 3)][2 * w + (k >> 2)];
    return word;
  endfunction

  function automatic logic [63:0] seen_word(int p, int s, int w);
    return ppht_ram_mirror::accum_words[sram_key[16 * p + s]][w];
  endfunction

  function automatic int unsigned sram_writes(int sram);
    return ppht_ram_mirror::accum_writes[sram_key[sram]] - sb_base[sram];
  endfunction

  // every histogram word against the model's, after broadcast `done` of frame sb_frame
  task automatic compare_histogram(int done, logic [63:0] model_hash);
    longint unsigned hash;
    logic [63:0] expected;
    logic [63:0] seen;
    int differ;
    string first;
    hash = HASH_START;
    differ = 0;
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 16; s++)
        for (int w = 0; w < 256; w++) begin
          expected = expected_word(p, s, w);
          hash = hash * HASH_FACTOR + expected;
          seen = seen_word(p, s, w);
          if (seen !== expected) begin
            if (differ == 0)
              first = $sformatf("partition %0d bank %0d word %0d holds %h, expected %h", p, s, w, seen, expected);
            differ++;
          end
        end
    if (hash != model_hash)
      fail($sformatf("%s frame %0d: the bench's histogram after broadcast %0d hashes to %h, the model's to %h",
                     case_name, sb_frame, done, hash, model_hash));
    if (differ != 0)
      fail($sformatf("%s frame %0d: histogram after broadcast %0d of %0d: %s (%0d of 16384 words differ)", case_name,
                     sb_frame, done, sb_broadcasts, first, differ));
    checkpoints_compared++;
  endtask

  // apply broadcast `done` to the bench's histogram and compare the 256 words that it wrote
  task automatic take_broadcast(int done);
    logic [143:0] entry;
    int x;
    int y;
    int bin;
    int count;
    logic [63:0] expected;
    logic [63:0] seen;
    entry = history_file[sb_header + done];
    x = int'(entry[8:0]);
    y = int'(entry[17:9]);
    for (int angle = 0; angle < 256; angle++) begin
      bin = angle_bin(angle, x, y);
      count = int'(expected_counts[angle][bin]);
      if (entry[19:18] == 2'd1)
        count = count == 255 ? 255 : count + 1;
      else
        count = count == 0 ? 0 : count - 1;
      expected_counts[angle][bin] = 8'(count);
    end
    for (int angle = 0; angle < 256; angle++) begin
      bin = angle_bin(angle, x, y);
      expected = expected_word(angle / 64, (angle / 4) % 16, bin / 2);
      seen = seen_word(angle / 64, (angle / 4) % 16, bin / 2);
      if (seen !== expected) begin
        fail($sformatf("%s frame %0d: broadcast %0d (%s of (%0d,%0d)) left partition %0d bank %0d word %0d at %h, expected %h",
                       case_name, sb_frame, done, entry[19:18] == 2'd1 ? "vote" : "un-vote", x, y, angle / 64,
                       (angle / 4) % 16, bin / 2, seen, expected));
        break;
      end
    end
    broadcasts_compared++;
  endtask

  task automatic sb_take_base();
    if (!mirror_ready)
      resolve_mirror();
    if (stopping)
      return;
    for (int sram = 0; sram < ACCUM_SRAMS; sram++)
      sb_base[sram] = ppht_ram_mirror::accum_writes[sram_key[sram]];
    for (int angle = 0; angle < 256; angle++)
      for (int bin = 0; bin < 512; bin++)
        expected_counts[angle][bin] = 8'd0;
    sb_header = history_frame_at[sb_frame];
    sb_broadcasts = history_broadcasts(sb_frame);
    sb_points = history_points(sb_frame);
    sb_done = 0;
    sb_next_point = 0;
    sb_state = SB_TRACK;
    sb_advance();
  endtask

  // take every broadcast that all 64 SRAMs have written
  task automatic sb_advance();
    int unsigned low;
    int unsigned high;
    int unsigned writes;
    logic [143:0] point;
    low = 32'hFFFFFFFF;
    high = 0;
    for (int sram = 0; sram < ACCUM_SRAMS; sram++) begin
      writes = sram_writes(sram);
      if (writes < low)
        low = writes;
      if (writes > high)
        high = writes;
    end
    while (sb_state == SB_TRACK) begin
      point = history_file[sb_header + 1 + sb_broadcasts + sb_next_point];
      if (sb_next_point < sb_points && int'(point[79:64]) == sb_done) begin
        compare_histogram(sb_done, point[63:0]);
        sb_next_point++;
      end else if (sb_done == sb_broadcasts) begin
        if (sb_next_point != sb_points)
          fail($sformatf("%s frame %0d: the history's checkpoint %0d lies beyond the last broadcast", case_name,
                         sb_frame, sb_next_point));
        sb_state = SB_DONE;
      end else if (low >= 4 * (sb_done + 1)) begin
        if (high > 4 * (sb_done + 1))
          fail($sformatf("%s frame %0d: with broadcast %0d written, an SRAM holds %0d writes, expected %0d", case_name,
                         sb_frame, sb_done + 1, high, 4 * (sb_done + 1)));
        take_broadcast(sb_done + 1);
        sb_done++;
      end else begin
        break;
      end
      if (stopping)
        return;
    end
    if (sb_state == SB_DONE && high > 4 * sb_broadcasts) begin
      fail($sformatf("%s frame %0d: an SRAM holds %0d writes after the frame's %0d broadcasts, expected %0d", case_name,
                     sb_frame, high, sb_broadcasts, 4 * sb_broadcasts));
      sb_state = SB_IDLE;
    end
  endtask

  // the pixel map at the end of frame `frame`: listed words as the model gives them, all others empty
  task automatic compare_pixel_map(int frame);
    int at;
    int address;
    int differ;
    logic [127:0] seen;
    string first;
    for (int w = 0; w < MAP_WORDS; w++)
      map_expected[w] = 128'd0;
    at = history_frame_at[frame] + 1 + history_broadcasts(frame) + history_points(frame);
    for (int i = 0; i < history_map_words(frame); i++) begin
      address = int'(history_file[at + i][139:128]);
      map_expected[address] = history_file[at + i][127:0];
    end
    differ = 0;
    for (int w = 0; w < MAP_WORDS; w++) begin
      seen = ppht_ram_mirror::map_words[w / 256][w % 256];
      if (seen !== map_expected[w]) begin
        if (differ == 0)
          for (int i = 0; i < 64; i++)
            if (seen[2 * i +: 2] !== map_expected[w][2 * i +: 2]) begin
              first = $sformatf("pixel (%0d,%0d) in bank %0d word %0d is %0d, expected %0d", 64 * (w % 8) + i, w / 8,
                                w / 256, w % 256, seen[2 * i +: 2], map_expected[w][2 * i +: 2]);
              break;
            end
        differ++;
      end
    end
    if (differ != 0)
      fail($sformatf("%s frame %0d: pixel map at the frame's end: %s (%0d of %0d words differ)", case_name, frame, first,
                     differ, MAP_WORDS));
    maps_compared++;
  endtask

  // hooks from the ports
  task automatic sb_frame_started(int frame);
    if (map_frame >= 0) begin
      note($sformatf("%s: pixel map of frame %0d not compared, since frame %0d started %0d cycles after its end", case_name,
                     map_frame, frame, MAP_WAIT - int'(map_due - cycle)));
      maps_skipped++;
      map_frame = -1;
    end
    sb_start_pending = 1'b1;
    sb_start_frame = frame;
    sb_start_cycle = cycle;
  endtask

  task automatic sb_frame_ended(int frame);
    map_frame = frame;
    map_due = cycle + MAP_WAIT;
  endtask

  task automatic sb_reset();
    sb_state = SB_IDLE;
    sb_start_pending = 1'b0;
    map_frame = -1;
  endtask

  always @(negedge clk) begin : scoreboard
    if (checks_on && !stopping) begin
      if (sb_state == SB_TRACK || sb_state == SB_DONE)
        sb_advance();
      if (sb_start_pending && sb_state == SB_TRACK && cycle >= sb_start_cycle + CLEAR_START) begin
        fail($sformatf("%s frame %0d: %0d of %0d broadcasts had reached the SRAMs when frame %0d began", case_name,
                       sb_frame, sb_done, sb_broadcasts, sb_start_frame));
        sb_state = SB_IDLE;
      end
      if (sb_start_pending && sb_state != SB_TRACK) begin
        sb_start_pending = 1'b0;
        sb_state = SB_CLEAR_WAIT;
        sb_frame = sb_start_frame;
        sb_due = sb_start_cycle + CLEAR_WAIT;
      end
      if (sb_state == SB_CLEAR_WAIT && cycle >= sb_due)
        sb_take_base();
      if (map_frame >= 0 && cycle >= map_due) begin
        if (sb_frame != map_frame || sb_state != SB_DONE)
          fail($sformatf("%s frame %0d: %0d cycles after its end-of-frame beat, %0d of %0d broadcasts had reached the SRAMs",
                         case_name, map_frame, MAP_WAIT, sb_done, sb_broadcasts));
        compare_pixel_map(map_frame);
        map_frame = -1;
      end
    end
  end

  // the run must not end inside a frame's scoreboard
  task automatic sb_finish();
    if (sb_state == SB_TRACK || sb_state == SB_CLEAR_WAIT || sb_start_pending || map_frame >= 0)
      fail($sformatf("%s frame %0d: the run ended with the scoreboard in state %0d at broadcast %0d of %0d", case_name,
                     sb_frame, sb_state, sb_done, sb_broadcasts));
    note($sformatf("scoreboard: %0d checkpoints with all 16384 histogram words, %0d broadcasts with their words, %0d pixel maps compared, %0d not",
                   checkpoints_compared, broadcasts_compared, maps_compared, maps_skipped));
    if (checkpoints_compared == 0 && frames_since_reset > 0)
      fail("scoreboard: frames ended, but no histogram was compared");
  endtask

  function automatic logic [31:0] expected_counter(int frame, int index);
    return output_file[output_count + 1 + 6 * frame + index][31:0];
  endfunction

  function automatic logic [31:0] frame_config(int frame, int index);
    return config_file[1 + 4 * frame + index];
  endfunction

  function automatic longint frame_cycle_limit(int frame);
    longint launches;
    launches = longint'(expected_counter(frame, 2)) + longint'(expected_counter(frame, 3));
    return 60000 + 8 * FRAME_BEATS + 32 * launches + 16 * longint'(expected_counter(frame, 0))
           + 20000 * longint'(expected_counter(frame, 4));
  endfunction

  // watch and drive the clk ports

  always @(negedge rst_n)
    rst_low_since_edge = 1'b1;

  task automatic watch_input_port();
    bit accepted;
    int kind;
    accepted = s_axis_tvalid && s_axis_tready;
    if (!checks_on)
      return;
    if ($isunknown(s_axis_tready)) begin
      fail("s_axis_tready is unknown");
      return;
    end
    if (reset_window && s_axis_tready)
      fail("s_axis_tready is high at an edge with rst_n asserted since the edge before");
    if (!accepted)
      return;
    idle_cycles = 0;
    if (reset_window)
      return;
    if (edges_since_release < READY_EDGE)
      fail($sformatf("a beat was accepted %0d edges after rst_n was released, inside the reset hold", edges_since_release));
    if (feed_next >= input_count) begin
      fail("a beat was accepted that the bench never offered");
      return;
    end
    kind = beat_kind[feed_next];
    if (kind == KIND_START) begin
      if (frames_started != frames_ended)
        fail($sformatf("frame %0d started before the end-of-frame beat of frame %0d left", frames_started, frames_ended));
      if (frames_started < MOST_FRAMES)
        frame_start_cycle[frames_started] = cycle;
      sb_frame_started(frames_started);
      note($sformatf("%s: frame %0d started (beat %0d)", case_name, frames_started, feed_next));
      frames_started++;
      frame_stalled = 1'b0;
    end else if (kind == KIND_DROP) begin
      dropped_since_reset++;
    end
    feed_next++;
  endtask

  // check the end of the reset hold to the edge
  task automatic watch_reset_hold();
    if (!checks_on || reset_window || edges_since_release > READY_EDGE)
      return;
    if (edges_since_release < READY_EDGE && s_axis_tready !== 1'b0)
      fail($sformatf("s_axis_tready is %b %0d edges after rst_n was released, inside the reset hold", s_axis_tready,
                     edges_since_release));
    if (edges_since_release == READY_EDGE && s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready is %b %0d edges after rst_n was released, where the reset hold has ended",
                     s_axis_tready, edges_since_release));
  endtask

  task automatic drive_input_port();
    bit hold;
    bit offer;
    hold = s_axis_tvalid && !(s_axis_tready && !reset_window);
    offer = feed_next < feed_stop && feed_next < input_count;
    if (offer && !hold && feed_gap_percent > 0)
      offer = random_range(STREAM_INPUT, 0, 99) >= feed_gap_percent;
    if ((hold && feed_next < input_count) || offer) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tuser <= input_file[feed_next + 1][65];
      s_axis_tlast <= input_file[feed_next + 1][64];
      s_axis_tdata <= input_file[feed_next + 1][63:0];
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  endtask

  task automatic take_output_beat();
    logic [64:0] seen;
    logic [67:0] expected;
    seen = {m_axis_tlast, m_axis_tdata};
    idle_cycles = 0;
    if (m_axis_tlast != m_axis_tdata[63])
      fail($sformatf("m_axis_tlast %0d with tdata[63] %0d", m_axis_tlast, m_axis_tdata[63]));
    if (frames_started <= frames_ended) begin
      fail($sformatf("m_axis beat outside a frame: %s", beat_text(seen)));
      return;
    end
    if (output_next >= output_count) begin
      fail($sformatf("m_axis beat beyond the %0d the model gives: %s", output_count, beat_text(seen)));
      return;
    end
    expected = output_file[output_next + 1];
    if (expected[64])
      expected[31:16] = expected[31:16] + frames_offset[15:0];
    if (seen !== expected[64:0]) begin
      fail($sformatf("%s output beat %0d\n    expected %s\n    got      %s", case_name, output_next,
                     beat_text(expected[64:0]), beat_text(seen)));
    end else if (!seen[64]) begin
      note($sformatf("%s: frame %0d %s", case_name, frames_ended, beat_text(seen)));
    end
    output_next++;
    if (seen[64]) begin
      if (frames_ended < MOST_FRAMES) begin
        frame_end_cycle[frames_ended] = cycle;
        frame_end_beat[frames_ended] = seen[63:0];
      end
      sb_frame_ended(frames_ended);
      note($sformatf("%s: frame %0d ended with %0d segments", case_name, frames_ended, seen[15:0]));
      frames_ended++;
      frames_since_reset++;
    end
  endtask

  task automatic watch_output_port();
    if (!checks_on)
      return;
    if ($isunknown(m_axis_tvalid)) begin
      fail("m_axis_tvalid is unknown");
      output_pending = 1'b0;
      return;
    end
    if (reset_window) begin
      if (m_axis_tvalid)
        fail("m_axis_tvalid is high at an edge with rst_n asserted since the edge before");
      output_pending = 1'b0;
      return;
    end
    if (output_pending) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before its beat was taken");
      else if (m_axis_tdata !== pending_data || m_axis_tlast !== pending_last)
        fail($sformatf("m_axis beat changed while m_axis_tready was low: %h/%0d became %h/%0d",
                       pending_data, pending_last, m_axis_tdata, m_axis_tlast));
    end
    if (m_axis_tvalid && $isunknown({m_axis_tlast, m_axis_tdata}))
      fail("m_axis beat with unknown bits");
    if (m_axis_tvalid && m_axis_tready)
      take_output_beat();
    output_pending = m_axis_tvalid && !m_axis_tready;
    pending_data = m_axis_tdata;
    pending_last = m_axis_tlast;
  endtask

  task automatic drive_output_ready();
    bit ready;
    case (ready_mode)
      READY_ALWAYS: ready = 1'b1;
      READY_MOSTLY: ready = random_range(STREAM_OUTPUT, 0, 15) != 0;
      READY_RANDOM: ready = random_range(STREAM_OUTPUT, 0, 1) != 0;
      READY_NEVER: ready = 1'b0;
      default: begin
        // Hold the first beat of every frame long enough for the output queue to fill and the walker to wait.
        if (stall_left == 0 && m_axis_tvalid && !frame_stalled) begin
          frame_stalled = 1'b1;
          stall_left = random_range(STREAM_OUTPUT, 8000, 14000);
          note($sformatf("m_axis_tready held low for %0d cycles", stall_left));
        end else if (stall_left == 0 && random_range(STREAM_OUTPUT, 0, 4095) == 0) begin
          stall_left = random_range(STREAM_OUTPUT, 500, 2500);
        end
        if (stall_left > 0) begin
          stall_left--;
          ready = 1'b0;
        end else begin
          ready = random_range(STREAM_OUTPUT, 0, 9) < 7;
        end
      end
    endcase
    m_axis_tready <= ready;
  endtask

  always @(posedge clk) begin : clk_ports
    cycle++;
    reset_window = rst_low_since_edge || !rst_n;
    rst_low_since_edge = !rst_n;
    if (!rst_n)
      edges_since_release = 0;
    else if (edges_since_release < 1000000)
      edges_since_release++;

    watch_reset_hold();
    watch_input_port();
    watch_output_port();
    drive_input_port();
    drive_output_ready();

    if (checks_on) begin
      idle_cycles++;
      if (idle_cycles > idle_limit) begin
        fail($sformatf("watchdog: no transfer at any port for %0d cycles", idle_limit));
        finish_run();
      end
    end
  end

  // watch the register port

  always @(negedge reg_rst_n)
    reg_rst_low_since_edge = 1'b1;

  always @(negedge rst_n) begin
    rst_low_since_reg_edge = 1'b1;
    reg_edges_since_rst = 0;
  end

  // count reg_clk edges since rst_n
  always @(posedge reg_clk) begin
    last_reg_edge = $realtime;
    if (!rst_n)
      reg_edges_since_rst = 0;
    else if (reg_edges_since_rst < 1000000)
      reg_edges_since_rst++;
  end

  always @(posedge clk)
    last_clk_edge = $realtime;

  // A request that is high and unanswered when either reset is asserted must never be acknowledged.
  always @(negedge rst_n or negedge reg_rst_n)
    if (reg_req && !request_acked)
      request_void = 1'b1;

  // Sample the register port mid-cycle. The requester acts just after this, so both see the same values, and
  // the design sees the requester's changes at the next rising edge in every simulator.
  always @(negedge reg_clk) begin : reg_port
    bit reset_seen;
    reg_reset_window = reg_rst_low_since_edge || !reg_rst_n;
    reg_rst_low_since_edge = !reg_rst_n;
    reset_seen = reg_reset_window || rst_low_since_reg_edge || !rst_n;
    rst_low_since_reg_edge = !rst_n;
    if (!rst_n)
      rst_low_reg_edges++;
    else
      rst_low_reg_edges = 0;

    if (reg_checks_on) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack is unknown");
      end else begin
        if (reg_ack && reg_reset_window)
          fail("reg_ack is high with reg_rst_n asserted since the last sample");
        if (reg_ack && rst_low_reg_edges >= 3)
          fail("reg_ack is high three reg_clk cycles into an rst_n reset");
        if (reg_ack && !ack_before) begin
          idle_cycles = 0;
          if (!reg_req)
            fail("reg_ack rose without reg_req");
          else if (request_void)
            fail("reg_ack rose for a request that was in flight across a reset");
          else if (reg_edges_since_rst < RELEASE_ACK_EDGES)
            fail($sformatf("reg_ack rose %0d reg_clk edges after rst_n was released, before a request raised after the reset can be answered",
                           reg_edges_since_rst));
          else if (request_acked)
            fail("reg_ack rose twice for one request");
          request_acked = 1'b1;
        end
        if (!reg_ack && ack_before && reg_req && !reset_seen)
          fail("reg_ack fell while reg_req was still high");
      end
    end
    ack_before = reg_ack;
  end

  task automatic take_register_port();
    while (register_busy)
      @(posedge reg_clk);
    register_busy = 1'b1;
  endtask

  task automatic give_register_port();
    register_busy = 1'b0;
  endtask

  task automatic reg_step();
    @(negedge reg_clk);
    #(0.1);
  endtask

  // Raise a request once the last acknowledge has fallen. With now set it rises at once, not at the next step.
  task automatic raise_request(bit write, logic [11:0] address, logic [31:0] data, bit now);
    int waited;
    waited = 0;
    if (!now)
      reg_step();
    while (reg_ack && waited < ACK_WAIT) begin
      waited++;
      reg_step();
    end
    request_acked = 1'b0;
    request_void = 1'b0;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'd0;
  endtask

  task automatic finish_request(bit write, logic [11:0] address, output logic [31:0] data);
    int waited;
    waited = 0;
    reg_step();
    while (!reg_ack && waited < ACK_WAIT) begin
      waited++;
      reg_step();
    end
    data = reg_rdata;
    repeat (random_range(STREAM_REGISTER, 0, 2))
      if (reg_ack)
        reg_step();
    if (!reg_ack) begin
      fail($sformatf("no reg_ack within %0d reg_clk cycles for a %s of 0x%03h", ACK_WAIT, write ? "write" : "read", address));
      data = 32'hxxxxxxxx;
    end else if (!write && $isunknown(reg_rdata)) begin
      fail($sformatf("reg_rdata unknown for a read of 0x%03h", address));
    end
    reg_req = 1'b0;
    waited = 0;
    reg_step();
    while (reg_ack && waited < ACK_WAIT) begin
      waited++;
      reg_step();
    end
    if (reg_ack)
      fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", ACK_WAIT));
  endtask

  // Run every ordinary access in this one process. Called inline from many places, the handshake made the
  // compiled bench several times larger and slow to build.
  initial begin : register_server
    logic [31:0] value;
    forever begin
      wait (call_pending);
      raise_request(call_write, call_address, call_data, 1'b0);
      finish_request(call_write, call_address, value);
      call_result = value;
      call_pending = 1'b0;
      call_done = 1'b1;
    end
  end

  task automatic access_register(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] result);
    take_register_port();
    call_write = write;
    call_address = address;
    call_data = data;
    call_done = 1'b0;
    call_pending = 1'b1;
    wait (call_done);
    result = call_result;
    give_register_port();
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    access_register(1'b1, address, data, ignored);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    access_register(1'b0, address, 32'd0, data);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic write_config(int frame);
    logic [11:0] address [0:3];
    address[0] = ADDR_THRESHOLD;
    address[1] = ADDR_MIN_LENGTH;
    address[2] = ADDR_MAX_GAP;
    address[3] = ADDR_SEED;
    for (int k = 0; k < 4; k++)
      write_register(address[k], frame_config(frame, k));
    for (int k = 0; k < 4; k++)
      expect_register(address[k], frame_config(frame, k), "register read-back");
    note($sformatf("%s: frame %0d registers set: threshold %0d, min length %0d, max gap %0d, seed 0x%08h", case_name, frame,
                   frame_config(frame, 0), frame_config(frame, 1), frame_config(frame, 2), frame_config(frame, 3)));
  endtask

  // read registers at random during traffic
  task automatic register_chatter();
    logic [31:0] value;
    logic [11:0] address;
    while (chatter_on) begin
      repeat (random_range(STREAM_REGISTER, 4, 40))
        @(posedge reg_clk);
      if (chatter_on) begin
        address = 12'(4 * random_range(STREAM_REGISTER, 0, 18));
        read_register(address, value);
      end
    end
  endtask

  // play frames

  task automatic begin_case();
    frames_offset = frames_since_reset;
    output_next = 0;
    frames_started = 0;
    frames_ended = 0;
    feed_next = 0;
    feed_stop = 0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_frame_end(int frame);
    longint start;
    longint limit;
    start = cycle;
    limit = frame_cycle_limit(frame);
    idle_limit = 100000 + 32 * int'(expected_counter(frame, 2) + expected_counter(frame, 3))
                 + 16 * int'(expected_counter(frame, 0));
    while (frames_ended <= frame) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("watchdog: %s frame %0d has not ended after %0d cycles", case_name, frame, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_feed(int index);
    longint start;
    start = cycle;
    while (feed_next < index) begin
      @(posedge clk);
      if (cycle - start > 200000) begin
        fail($sformatf("watchdog: %s beat %0d not accepted after 200000 cycles", case_name, index));
        finish_run();
      end
    end
  endtask

  task automatic check_latency(logic [31:0] latency, logic [31:0] votes);
    if (votes != 0 && latency == 0)
      fail("MAX_LATENCY reads 0 after a frame with votes");
    if (latency > LATENCY_BOUND)
      fail($sformatf("MAX_LATENCY %0d exceeds the bound of %0d cycles", latency, LATENCY_BOUND));
    latency_bound : assert (latency <= LATENCY_BOUND)
      else $error("launch-to-decision latency %0d exceeds %0d cycles", latency, LATENCY_BOUND);
    if (int'(latency) > latency_seen)
      latency_seen = int'(latency);
  endtask

  task automatic check_frame(int frame);
    logic [11:0] address [0:5];
    string names [0:5];
    logic [31:0] value;
    logic [31:0] status;
    logic [63:0] end_beat;
    longint seen_cycles;

    address[0] = ADDR_EDGELS;
    address[1] = ADDR_OVERFLOW;
    address[2] = ADDR_VOTES;
    address[3] = ADDR_UNVOTES;
    address[4] = ADDR_HITS;
    address[5] = ADDR_SEGMENTS;
    names[0] = "EDGELS";
    names[1] = "OVERFLOW";
    names[2] = "VOTES";
    names[3] = "UNVOTES";
    names[4] = "HITS";
    names[5] = "SEGMENTS";

    for (int k = 0; k < 6; k++) begin
      read_register(address[k], value);
      last_counter[k] = value;
      if (value !== expected_counter(frame, k))
        fail($sformatf("%s frame %0d: %s reads %0d, the model gives %0d", case_name, frame, names[k], value,
                       expected_counter(frame, k)));
    end
    read_register(ADDR_CYCLES, last_counter[6]);
    read_register(ADDR_UPDATE_CYCLES, last_counter[7]);
    read_register(ADDR_MAX_LATENCY, last_counter[8]);
    read_register(ADDR_FRAMES, last_counter[9]);
    read_register(ADDR_STATUS, status);
    note($sformatf("%s: frame %0d counters: edgels %0d overflow %0d votes %0d unvotes %0d hits %0d segments %0d",
                   case_name, frame, last_counter[0], last_counter[1], last_counter[2], last_counter[3],
                   last_counter[4], last_counter[5]));
    note($sformatf("%s: frame %0d cycles %0d update cycles %0d max latency %0d frames %0d status 0x%02h",
                   case_name, frame, last_counter[6], last_counter[7], last_counter[8], last_counter[9], status));

    check_latency(last_counter[8], last_counter[2]);
    if (last_counter[9] != frames_since_reset)
      fail($sformatf("FRAMES reads %0d after %0d frames since reset", last_counter[9], frames_since_reset));

    end_beat = frame_end_beat[frame];
    if (status[6:4] !== end_beat[34:32])
      fail($sformatf("STATUS flags %03b differ from the end-of-frame beat's %03b", status[6:4], end_beat[34:32]));
    if (!frame_long[frame] && status[3:0] !== 4'b1000)
      fail($sformatf("STATUS[3:0] reads %04b after the frame, expected idle", status[3:0]));

    seen_cycles = frame_end_cycle[frame] - frame_start_cycle[frame];
    if (last_counter[6] < FRAME_BEATS - 1 || longint'(last_counter[6]) > seen_cycles + 2)
      fail($sformatf("CYCLES reads %0d; the ports saw %0d cycles from the first beat to the end-of-frame beat",
                     last_counter[6], seen_cycles));
    if (last_counter[7] > last_counter[6]
        || longint'(last_counter[7]) + 8 < 8 * (longint'(last_counter[2]) + longint'(last_counter[3])))
      fail($sformatf("UPDATE_CYCLES reads %0d with %0d launches in %0d cycles", last_counter[7],
                     last_counter[2] + last_counter[3], last_counter[6]));
    cycles_counted += longint'(last_counter[6]);
  endtask

  task automatic check_dropped();
    expect_register(ADDR_DROPPED, dropped_since_reset, "DROPPED");
    note($sformatf("%s: %0d beats dropped since reset", case_name, dropped_since_reset));
  endtask

  // The next frame's registers must be in place before its first beat, so a back-to-back frame gets them during loading.
  task automatic write_config_during_frame();
    int delay;
    while (frames_started <= config_frame)
      @(posedge clk);
    delay = random_range(STREAM_MAIN, 1, config_latest);
    wait_cycles(delay);
    note($sformatf("%s: writing frame %0d registers %0d cycles into frame %0d", case_name, config_frame + 1, delay,
                   config_frame));
    write_config(config_frame + 1);
    if (frames_ended > config_frame)
      note($sformatf("%s: the write finished after frame %0d had ended", case_name, config_frame));
    config_done = 1'b1;
  endtask

  // Play every frame of the loaded case. With early_config the next frame's registers are written while a frame
  // runs, at a random time. With back_to_back the next frame is offered at once, so its counters are not read.
  task automatic play_case(string name, bit early_config, bit back_to_back);
    load_case(name);
    if (stopping)
      return;
    begin_case();
    config_done = 1'b0;
    for (int frame = 0; frame < frame_count; frame++) begin
      if (frame == 0 || !early_config)
        write_config(frame);
      while (frame > 0 && early_config && !config_done)
        @(posedge clk);
      config_done = 1'b0;
      feed_stop = back_to_back ? input_count : frame_first_beat[frame + 1];
      if (early_config && frame + 1 < frame_count) begin
        config_frame = frame;
        config_latest = back_to_back ? FRAME_BEATS / 2 : FRAME_BEATS + 8 * int'(expected_counter(frame, 2));
        fork
          write_config_during_frame();
        join_none
      end
      wait_frame_end(frame);
      if (back_to_back && frame + 1 < frame_count)
        note($sformatf("%s: frame %0d counters not read, since frame %0d follows at once", case_name, frame, frame + 1));
      else
        check_frame(frame);
    end
    wait_feed(input_count);
    check_dropped();
  endtask

  // apply resets

  task automatic power_on_reset();
    #(1.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    checks_on = 1'b1;
    reg_checks_on = 1'b1;
    repeat (5)
      @(posedge reg_clk);
    #(random_ns(STREAM_MAIN, 0.1, 3.9));
    reg_rst_n = 1'b1;
    release_rst_n();
  endtask

  // wait into the load phase
  task automatic wait_into_load();
    while (frames_started == 0)
      @(posedge clk);
    wait_cycles(random_range(STREAM_MAIN, 8, FRAME_BEATS - 200));
  endtask

  task automatic wait_vote_phase();
    logic [31:0] status;
    longint start;
    start = cycle;
    status = 32'd0;
    while (status[2:1] == 2'b00 && frames_ended == 0) begin
      read_register(ADDR_STATUS, status);
      if (cycle - start > 300000) begin
        fail("watchdog: STATUS never showed the vote or walk phase");
        finish_run();
      end
    end
  endtask

  // Assert rst_n. The design forgets its frames, so frame 0 of the case is offered again at once.
  task automatic assert_rst_n();
    rst_n = 1'b0;
    sb_reset();
    frames_since_reset = 0;
    dropped_since_reset = 0;
    begin_case();
    feed_stop = frame_first_beat[1];
    note("rst_n asserted");
  endtask

  // Release between two clk edges, so that the bench and the synchronizer count the same edges.
  task automatic release_rst_n();
    @(posedge clk);
    #(random_ns(STREAM_MAIN, 0.05, clk_period_ns - 0.05));
    rst_n = 1'b1;
    note("rst_n released");
  endtask

  task automatic require_reset_config();
    if (frame_config(0, 0) != THRESHOLD_RESET || frame_config(0, 1) != MIN_LENGTH_RESET
        || frame_config(0, 2) != MAX_GAP_RESET || frame_config(0, 3) != SEED_RESET) begin
      fail($sformatf("case %s frame 0 must use the reset register values for a frame that starts right after rst_n",
                     case_name));
      finish_run();
    end
  endtask

  // reset inside frame 0, then replay it
  task automatic reset_in_frame(int offset_permille, bit in_vote_phase, bit hold_output);
    int launches;
    begin_case();
    write_config(0);
    ready_mode = hold_output ? READY_NEVER : READY_MOSTLY;
    feed_stop = frame_first_beat[1];
    if (!in_vote_phase) begin
      wait_into_load();
    end else if (hold_output) begin
      while (!m_axis_tvalid)
        @(posedge clk);
      wait_cycles(random_range(STREAM_MAIN, 0, 50));
    end else begin
      wait_vote_phase();
      launches = int'(expected_counter(0, 2) + expected_counter(0, 3));
      wait_cycles(random_range(STREAM_MAIN, 0, launches > 8 ? 4 * launches : 16));
    end
    if (frames_ended != 0) begin
      fail($sformatf("%s: the frame ended before the reset could be placed inside it", case_name));
      return;
    end
    @(posedge clk);
    #(clk_period_ns * real'(offset_permille) / 1000.0);
    note($sformatf("%s: rst_n asserted %0d permille into the clock period, %s, beat %0d, output %s", case_name,
                   offset_permille, in_vote_phase ? string'("vote phase") : string'("loading"), feed_next,
                   m_axis_tvalid ? string'("waiting") : string'("empty")));
    assert_rst_n();
    wait_cycles(random_range(STREAM_MAIN, 2, 6));
    release_rst_n();
    ready_mode = READY_MOSTLY;
    wait_frame_end(0);
    check_frame(0);
    check_dropped();
  endtask

  task automatic run_resets();
    int offsets [0:4];
    offsets[0] = 60;
    offsets[1] = 280;
    offsets[2] = 500;
    offsets[3] = 720;
    offsets[4] = 940;
    load_case(case_choice == "" ? "small" : case_choice);
    if (stopping)
      return;
    require_reset_config();
    if (stopping)
      return;
    for (int k = 0; k < 5; k++)
      reset_in_frame(offsets[k] + random_range(STREAM_MAIN, -50, 50), k >= 3, k == 4);
  endtask

  // A write captured by the reg_clk half before reg_rst_n completes once, with no reg_ack. With pause_clk the clk half
  // cannot take the write before the reset, so it completes only after the reg_clk half has left reset.
  task automatic reg_reset_captured_write(logic [11:0] address, logic [31:0] data, bit pause_clk);
    logic [31:0] value;
    take_register_port();
    if (pause_clk) begin
      clk_paused = 1'b1;
      note("clk stopped");
    end
    raise_request(1'b1, address, data, 1'b0);
    repeat (2)
      @(posedge reg_clk);
    #(random_ns(STREAM_MAIN, 0.2, 1.5));
    if (reg_ack)
      fail("reg_ack within two reg_clk edges of reg_req, before any synchronizer could pass it");
    reg_rst_n = 1'b0;
    note($sformatf("reg_rst_n asserted with a write of 0x%08h to 0x%03h in flight", data, address));
    repeat (random_range(STREAM_MAIN, 1, 3))
      reg_step();
    reg_req = 1'b0;
    repeat (random_range(STREAM_MAIN, 1, 3))
      reg_step();
    release_reg_rst_n();
    raise_request(1'b0, address, 32'd0, 1'b1);
    if (pause_clk) begin
      repeat (random_range(STREAM_MAIN, 1, 3))
        reg_step();
      clk_paused = 1'b0;
      note("clk restarted");
    end
    finish_request(1'b0, address, value);
    if (value !== data)
      fail($sformatf("a write captured before reg_rst_n did not take effect: 0x%03h reads 0x%08h, expected 0x%08h",
                     address, value, data));
    give_register_port();
  endtask

  // lose a write to reg_rst_n
  task automatic reg_reset_lost_write(logic [11:0] address, logic [31:0] data, logic [31:0] kept, bit during_reset);
    logic [31:0] value;
    take_register_port();
    if (during_reset) begin
      reg_step();
      #(random_ns(STREAM_MAIN, 0.1, reg_period_ns - 0.5));
      reg_rst_n = 1'b0;
      reg_step();
      raise_request(1'b1, address, data, 1'b1);
      note($sformatf("write of 0x%08h to 0x%03h raised during reg_rst_n", data, address));
    end else begin
      raise_request(1'b1, address, data, 1'b0);
      #(random_ns(STREAM_MAIN, 0.1, 1.7));
      reg_rst_n = 1'b0;
      note($sformatf("reg_rst_n asserted before the reg_clk edge that takes a write of 0x%08h to 0x%03h", data, address));
    end
    repeat (random_range(STREAM_MAIN, 2, 4))
      reg_step();
    reg_req = 1'b0;
    reg_step();
    release_reg_rst_n();
    raise_request(1'b0, address, 32'd0, 1'b1);
    finish_request(1'b0, address, value);
    if (value !== kept)
      fail($sformatf("a write that reg_rst_n cut off took effect: 0x%03h reads 0x%08h, expected 0x%08h", address, value, kept));
    give_register_port();
  endtask

  task automatic release_reg_rst_n();
    #(random_ns(STREAM_MAIN, 0.1, reg_period_ns - 0.3));
    reg_rst_n = 1'b1;
    note("reg_rst_n released; reading back in the first reg_clk cycle");
    #(0.05);
  endtask

  // reset rst_n with a write in flight
  task automatic rst_with_write_in_flight(logic [11:0] address, logic [31:0] data);
    logic [31:0] value;
    take_register_port();
    raise_request(1'b1, address, data, 1'b0);
    repeat (2)
      @(posedge reg_clk);
    #(random_ns(STREAM_MAIN, 0.2, 1.5));
    if (reg_ack)
      fail("reg_ack within two reg_clk edges of reg_req, before any synchronizer could pass it");
    note($sformatf("%s: rst_n asserted at beat %0d with a write of 0x%08h to 0x%03h in flight", case_name, feed_next,
                   data, address));
    assert_rst_n();
    repeat (random_range(STREAM_MAIN, 2, 4))
      reg_step();
    reg_req = 1'b0;
    repeat (random_range(STREAM_MAIN, 1, 3))
      reg_step();
    release_rst_n();
    #(0.05);
    note("reading THRESHOLD from the first reg_clk cycle after rst_n");
    raise_request(1'b0, ADDR_THRESHOLD, 32'd0, 1'b1);
    finish_request(1'b0, ADDR_THRESHOLD, value);
    if (value !== THRESHOLD_RESET)
      fail($sformatf("THRESHOLD reads 0x%08h after rst_n, expected its reset value", value));
    give_register_port();
    expect_register(ADDR_MIN_LENGTH, MIN_LENGTH_RESET, "MIN_LENGTH after rst_n");
    expect_register(ADDR_MAX_GAP, MAX_GAP_RESET, "MAX_GAP after rst_n");
    expect_register(ADDR_SEED, SEED_RESET, "SEED after rst_n");
    expect_register(ADDR_ID, ID_VALUE, "ID after rst_n");
    expect_register(ADDR_FRAMES, 32'd0, "FRAMES after rst_n");
    expect_register(ADDR_DROPPED, 32'd0, "DROPPED after rst_n");
  endtask

  // place pulses against both clocks

  function automatic real edge_phase(real at, real origin, real period);
    real since;
    since = at - origin;
    return since - period * $floor(since / period);
  endfunction

  function automatic real edge_clearance(real at);
    real clk_phase;
    real reg_phase;
    real clearance;
    clk_phase = edge_phase(at, last_clk_edge, clk_period_ns);
    reg_phase = edge_phase(at, last_reg_edge, reg_period_ns);
    clearance = clk_phase;
    if (clk_period_ns - clk_phase < clearance)
      clearance = clk_period_ns - clk_phase;
    if (reg_phase < clearance)
      clearance = reg_phase;
    if (reg_period_ns - reg_phase < clearance)
      clearance = reg_period_ns - reg_phase;
    return clearance;
  endfunction

  // Find a start for a pulse after the reg_clk edge at `taken` or one of the next two, before reg_ack can rise, and
  // with late set no earlier than three clk periods after `taken`. Placement 0 starts just after a reg_clk edge and
  // ends just before a clk edge, which gives the clk half the longest time to act on a held request before the reg_clk
  // half sees the reset. Placement 2 is the opposite corner and 1 is anywhere. Neither end may lie on an edge of either
  // clock, where the simulator's order of events would decide the outcome.
  function automatic real pulse_start(real taken, real width_ns, int placement, bit late);
    real low;
    real high;
    real end_low;
    real end_high;
    real span;
    real offset;
    real candidate;
    real end_phase;
    int first;
    int edges_after;
    low = EDGE_CLEARANCE_NS;
    high = reg_period_ns - EDGE_CLEARANCE_NS;
    end_low = EDGE_CLEARANCE_NS;
    end_high = clk_period_ns - EDGE_CLEARANCE_NS;
    if (placement == 0) begin
      high = CORNER_NS;
      end_low = clk_period_ns - CORNER_NS;
    end else if (placement == 2) begin
      low = reg_period_ns - CORNER_NS;
      end_high = CORNER_NS;
    end
    span = high - low;
    first = random_range(STREAM_MAIN, 0, 2);
    offset = random_ns(STREAM_MAIN, 0.0, span);
    for (int k = 0; k < 3; k++) begin
      edges_after = (first + k) % 3;
      for (int step = 0; 0.005 * real'(step) <= span; step++) begin
        candidate = taken + reg_period_ns * real'(edges_after) + low
                    + edge_phase(offset + 0.005 * real'(step), 0.0, span);
        end_phase = edge_phase(candidate + width_ns, last_clk_edge, clk_period_ns);
        if (edge_clearance(candidate) >= EDGE_CLEARANCE_NS && edge_clearance(candidate + width_ns) >= EDGE_CLEARANCE_NS
            && end_phase >= end_low && end_phase <= end_high
            && (!late || candidate >= taken + 3.0 * clk_period_ns))
          return candidate;
      end
    end
    return -1.0;
  endfunction

  function automatic logic [11:0] config_address(int index);
    case (index)
      0: return ADDR_THRESHOLD;
      1: return ADDR_MIN_LENGTH;
      2: return ADDR_MAX_GAP;
      default: return ADDR_SEED;
    endcase
  endfunction

  function automatic logic [31:0] config_reset_value(int index);
    case (index)
      0: return THRESHOLD_RESET;
      1: return MIN_LENGTH_RESET;
      2: return MAX_GAP_RESET;
      default: return SEED_RESET;
    endcase
  endfunction

  // draw a value that the register holds and that differs from its reset value
  function automatic logic [31:0] config_value(int index);
    logic [31:0] value;
    value = next_random(STREAM_MAIN);
    if (index == 0 || index == 2)
      value = value & 32'h000000FF;
    else if (index == 1)
      value = value & 32'h000003FF;
    if (value == config_reset_value(index))
      value = value ^ 32'h00000001;
    return value;
  endfunction

  // Pulse rst_n for width_ns while the reg_clk half holds a write to configuration register `index`, then access
  // the port in the first reg_clk cycle after the pulse. In a frame the access is a read of the same register, since
  // the frame is replayed at the reset values.
  task automatic short_rst_with_write(int index, logic [31:0] data, real width_ns, int placement, bit in_frame,
                                      bit open_output);
    logic [11:0] address;
    logic [11:0] access_address;
    logic [31:0] access_data;
    logic [31:0] value;
    bit access_write;
    int other;
    real taken;
    real start;
    real wait_ns;

    address = config_address(index);
    take_register_port();
    raise_request(1'b1, address, data, 1'b0);
    @(posedge reg_clk);
    taken = $realtime;

    // place the pulse
    start = pulse_start(taken, width_ns, placement, open_output);
    if (start < 0.0) begin
      note($sformatf("no start for placement %0d of a %0.3f ns pulse, so it starts anywhere", placement, width_ns));
      start = pulse_start(taken, width_ns, 1, open_output);
    end

    // Open the segment port one edge before the pulse, so that the waiting beat leaves at the last clk edge before
    // it and the reset cuts the beat behind it.
    if (open_output) begin
      wait_ns = start - edge_phase(start, last_clk_edge, clk_period_ns) - 1.5 * clk_period_ns - $realtime;
      #(wait_ns > 0.0 ? wait_ns : 0.0);
      ready_mode = READY_ALWAYS;
    end
    wait_ns = start - $realtime;
    #(wait_ns > 0.0 ? wait_ns : 0.0);

    // pulse rst_n with reg_req dropped
    if (reg_ack)
      fail("reg_ack within three reg_clk edges of the edge that took a write");
    if (in_frame && frames_ended != 0)
      fail($sformatf("%s: the frame ended before the reset could be placed inside it", case_name));
    note($sformatf("rst_n pulse of %0.3f ns with a write of 0x%08h to 0x%03h in flight: from %0.3f ns after reg_clk edge %0d of the write and %0.3f ns after a clk edge to %0.3f ns after a reg_clk edge and %0.3f ns after a clk edge",
                   width_ns, data, address, edge_phase(start, last_reg_edge, reg_period_ns),
                   int'($floor((start - taken) / reg_period_ns)), edge_phase(start, last_clk_edge, clk_period_ns),
                   edge_phase(start + width_ns, last_reg_edge, reg_period_ns),
                   edge_phase(start + width_ns, last_clk_edge, clk_period_ns)));
    if (in_frame)
      note($sformatf("%s: beat %0d, %0d output beats taken", case_name, feed_next, output_next));
    assert_rst_n();
    if (!in_frame)
      feed_stop = 0;
    reg_req = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
    note("rst_n released");

    // access in the first reg_clk cycle
    #(EDGE_CLEARANCE_NS / 2.0);
    access_write = !in_frame && random_range(STREAM_MAIN, 0, 1) == 1;
    other = (index + random_range(STREAM_MAIN, 1, 3)) % 4;
    access_address = access_write ? config_address(other) : address;
    access_data = access_write ? config_value(other) : 32'd0;
    note($sformatf("%s 0x%03h in the first reg_clk cycle after rst_n", access_write ? "writing" : "reading", access_address));
    raise_request(access_write, access_address, access_data, 1'b1);
    finish_request(access_write, access_address, value);
    if (!access_write && value !== config_reset_value(index))
      fail($sformatf("0x%03h reads 0x%08h after a %0.3f ns rst_n pulse with a write in flight, expected its reset value 0x%08h",
                     address, value, width_ns, config_reset_value(index)));
    give_register_port();

    // read back after a first write
    if (access_write) begin
      expect_register(address, config_reset_value(index), $sformatf("after a %0.3f ns rst_n pulse with a write in flight",
                                                                    width_ns));
      expect_register(access_address, access_data, "write in the first reg_clk cycle after rst_n");
    end
  endtask

  // pulse rst_n with a write in flight in the load or with a segment leaving, then replay frame 0
  task automatic short_reset_in_frame(bit at_output, real width_ns);
    int index;
    int placement;
    logic [31:0] data;
    begin_case();
    write_config(0);
    ready_mode = at_output ? READY_NEVER : READY_MOSTLY;
    feed_stop = frame_first_beat[1];
    if (at_output) begin
      while (!m_axis_tvalid)
        @(posedge clk);
      wait_cycles(random_range(STREAM_MAIN, 0, 50));
    end else begin
      wait_into_load();
    end
    index = random_range(STREAM_MAIN, 0, 3);
    data = config_value(index);
    placement = random_range(STREAM_MAIN, 0, 2);
    short_rst_with_write(index, data, width_ns, placement, 1'b1, at_output);
    ready_mode = READY_MOSTLY;
    if (stopping)
      return;
    wait_frame_end(0);
    check_frame(0);
    check_dropped();
  endtask

  // rst_n pulses from one clk period to 16 ns
  task automatic run_short_resets();
    real widths [0:SHORT_PULSES - 1];
    int index;
    int placement;
    logic [31:0] data;
    for (int k = 0; k < 3; k++) begin
      widths[k] = clk_period_ns;
      widths[k + 3] = 2.0;
    end
    for (int k = 6; k < SHORT_PULSES; k++)
      widths[k] = k == SHORT_PULSES - 1 ? 16.0 : 2.0 * real'(k - 4);

    // pulse with the block idle
    for (int k = 0; k < SHORT_PULSES && !stopping; k++) begin
      index = random_range(STREAM_MAIN, 0, 3);
      data = config_value(index);
      placement = k < 6 ? k % 3 : random_range(STREAM_MAIN, 0, 2);
      short_rst_with_write(index, data, widths[k], placement, 1'b0, 1'b0);
    end

    // pulse in traffic
    if (!stopping)
      short_reset_in_frame(1'b0, widths[random_range(STREAM_MAIN, 0, SHORT_PULSES - 1)]);
    if (!stopping)
      short_reset_in_frame(1'b1, widths[random_range(STREAM_MAIN, 0, SHORT_PULSES - 1)]);
  endtask

  task automatic check_register_map();
    logic [31:0] value;
    logic [31:0] threshold;
    expect_register(ADDR_ID, ID_VALUE, "ID");
    read_register(ADDR_STATUS, value);
    if (value[3:0] !== 4'b1000)
      fail($sformatf("STATUS reads 0x%08h after reset, expected idle", value));
    expect_register(ADDR_THRESHOLD, THRESHOLD_RESET, "THRESHOLD reset value");
    expect_register(ADDR_MIN_LENGTH, MIN_LENGTH_RESET, "MIN_LENGTH reset value");
    expect_register(ADDR_MAX_GAP, MAX_GAP_RESET, "MAX_GAP reset value");
    expect_register(ADDR_SEED, SEED_RESET, "SEED reset value");
    expect_register(ADDR_FRAMES, 32'd0, "FRAMES after reset");
    expect_register(ADDR_DROPPED, 32'd0, "DROPPED after reset");
    check_register_bits();
    threshold = 32'(random_range(STREAM_MAIN, 1, 255));
    write_register(ADDR_THRESHOLD, threshold);
    write_register(ADDR_MIN_LENGTH, 32'(random_range(STREAM_MAIN, 0, 1023)));
    write_register(ADDR_MAX_GAP, 32'(random_range(STREAM_MAIN, 0, 255)));
    write_register(ADDR_SEED, next_random(STREAM_MAIN));
    expect_register(ADDR_THRESHOLD, threshold, "THRESHOLD read-back");
    expect_register(ADDR_THRESHOLD | 12'h003, threshold, "THRESHOLD with reg_addr[1:0] set");

    write_register(ADDR_ID, 32'h0BAD0BAD);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write to it");
    write_register(ADDR_FRAMES, 32'h00000007);
    expect_register(ADDR_FRAMES, 32'd0, "FRAMES after a write to it");
    write_register(12'h100, 32'hFFFFFFFF);
    expect_register(12'h008, 32'd0, "unmapped 0x008");
    expect_register(12'h04C, 32'd0, "unmapped 0x04C");
    expect_register(12'h100, 32'd0, "unmapped 0x100");
    expect_register(12'hFFC, 32'd0, "unmapped 0xFFC");
    note("register map checked");
  endtask

  task automatic run_register_resets();
    logic [31:0] value;
    check_register_map();
    load_case(case_choice == "" ? "small" : case_choice);
    if (stopping)
      return;
    require_reset_config();
    if (stopping)
      return;

    // reset reg_rst_n alone during loading
    begin_case();
    write_config(0);
    ready_mode = READY_MOSTLY;
    feed_stop = frame_first_beat[1];
    wait_into_load();
    value = 32'(random_range(STREAM_MAIN, 1, 255));
    if (value == frame_config(0, 0))
      value = value ^ 32'h80;
    reg_reset_captured_write(ADDR_THRESHOLD, value, 1'b0);
    reg_reset_captured_write(ADDR_SEED, next_random(STREAM_MAIN), 1'b1);
    reg_reset_lost_write(ADDR_MIN_LENGTH, frame_config(0, 1) ^ 32'h155, frame_config(0, 1), 1'b0);
    reg_reset_lost_write(ADDR_MAX_GAP, frame_config(0, 2) ^ 32'h5A, frame_config(0, 2), 1'b1);
    if (frames_ended != 0 || feed_next >= frame_first_beat[1])
      note("the reg_rst_n cases ended after frame 0 had loaded");
    wait_frame_end(0);
    check_frame(0);

    // reset rst_n alone during loading
    begin_case();
    write_config(0);
    feed_stop = frame_first_beat[1];
    wait_into_load();
    rst_with_write_in_flight(ADDR_SEED, 32'h13572468);
    wait_frame_end(0);
    check_frame(0);
    check_dropped();

    // pulse rst_n briefly with a write in flight
    run_short_resets();
  endtask

  // pick the run

  task automatic print_figures(bit with_update_cycles);
    real update;
    if (stopping)
      return;
    if (with_update_cycles) begin
      if (last_counter[2] + last_counter[3] == 0) begin
        fail("the workload launched no votes, so update_cycles has no value");
      end else begin
        update = real'(last_counter[7]) / real'(last_counter[2] + last_counter[3]);
        $display("FIGURE update_cycles %0.2f", update);
      end
    end
    $display("FIGURE decision_latency %0d", latency_seen);
    $display("FIGURE cycles %0d", cycles_counted);
  endtask

  // Set and clear every bit of the RW registers. This stands apart from check_register_map, so that the lines up to
  // run_register_resets stay where eco/1_reset_crossing/tb.patch expects them.
  task automatic check_register_bits();
    logic [31:0] patterns [0:3];
    patterns = '{32'hFFFFFFFF, 32'h00000000, 32'hAAAAAAAA, 32'h55555555};
    foreach (patterns[k]) begin
      write_register(ADDR_SEED, patterns[k]);
      write_register(ADDR_THRESHOLD, patterns[k]);
      write_register(ADDR_MIN_LENGTH, patterns[k]);
      write_register(ADDR_MAX_GAP, patterns[k]);
      expect_register(ADDR_SEED, patterns[k], "SEED read-back");
      expect_register(ADDR_THRESHOLD, patterns[k] & 32'h000000FF, "THRESHOLD read-back");
      expect_register(ADDR_MIN_LENGTH, patterns[k] & 32'h000003FF, "MIN_LENGTH read-back");
      expect_register(ADDR_MAX_GAP, patterns[k] & 32'h000000FF, "MAX_GAP read-back");
    end
  endtask

  initial begin : timeout
    #1;
    #(timeout_us * 1000.0);
    fail($sformatf("watchdog: the run passed %0.0f us of simulated time", timeout_us));
    finish_run();
  end

  initial begin : main
    string name;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_choice));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.714;
    $timeformat(-9, 3, " ns", 12);
    for (int k = 0; k < 4; k++)
      random_state[k] = (seed + 1) * 32'h9E3779B1 + 32'(k) * 32'h7F4A7C15 + 32'd1;
    for (int k = 0; k < 4; k++)
      void'(next_random(k));
    reg_offset_ns = random_ns(STREAM_MAIN, 0.2, 3.8);
    note($sformatf("test %s, seed %0d, clk %0.3f ns, reg_clk %0.1f ns from %0.3f ns", test_name, seed, clk_period_ns,
                   reg_period_ns, reg_offset_ns));

    fork
      forever begin
        #(clk_period_ns / 2.0);
        if (clk || !clk_paused)
          clk = ~clk;
      end
      begin
        #(reg_offset_ns);
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      end
    join_none

    power_on_reset();

    case (test_name)
      "workload": begin
        ready_mode = READY_MOSTLY;
        play_case(case_choice == "" ? "workload" : case_choice, 1'b0, 1'b0);
        print_figures(1'b1);
      end
      "directed": begin
        string names [0:10];
        names[0] = "r1_next_on_line";
        names[1] = "r2_ten_edgels";
        names[2] = "r9_corners";
        names[3] = "r10_pop_walk_word";
        names[4] = "c3_discarded_hit";
        names[5] = "c4_corridor";
        names[6] = "walker_paths";
        names[7] = "walker_ties";
        names[8] = "stale_window";
        names[9] = "bottom_row";
        names[10] = "odd_threshold";
        ready_mode = READY_MOSTLY;
        feed_gap_percent = 10;
        for (int k = 0; k < 11; k++)
          play_case(names[k], 1'b0, 1'b0);
        print_figures(1'b0);
      end
      "r6_two_frames": begin
        ready_mode = READY_MOSTLY;
        play_case("r6_two_frames", 1'b1, 1'b0);
        print_figures(1'b0);
      end
      "backpressure": begin
        ready_mode = READY_LONG_STALLS;
        feed_gap_percent = 30;
        chatter_on = 1'b1;
        fork
          register_chatter();
        join_none
        play_case(case_choice == "" ? "workload" : case_choice, 1'b0, 1'b0);
        play_case("r6_two_frames", 1'b1, 1'b1);
        chatter_on = 1'b0;
        print_figures(1'b0);
      end
      "overflow": begin
        ready_mode = READY_MOSTLY;
        play_case("overflow", 1'b0, 1'b0);
        play_case("overflow_carry", 1'b0, 1'b0);
        print_figures(1'b0);
      end
      "saturate": begin
        ready_mode = READY_MOSTLY;
        play_case("saturate", 1'b0, 1'b0);
        play_case("dense_counts", 1'b0, 1'b0);
        play_case("high_peaks", 1'b0, 1'b0);
        print_figures(1'b0);
      end
      "sensitive": begin
        ready_mode = READY_MOSTLY;
        play_case("sensitive", 1'b0, 1'b0);
        play_case("peak_ties", 1'b0, 1'b0);
        play_case("lane_ties", 1'b0, 1'b0);
        print_figures(1'b0);
      end
      "resets": begin
        run_resets();
        print_figures(1'b0);
      end
      "reg_resets": begin
        run_register_resets();
        print_figures(1'b0);
      end
      default: begin
        ready_mode = READY_MOSTLY;
        play_case(test_name, 1'b0, 1'b0);
        print_figures(1'b0);
      end
    endcase

    wait_cycles(MAP_WAIT + 4);
    sb_finish();
    finish_run();
  end

endmodule
