// STATUS phase probe
`timescale 1ns / 1ps

module ppht_phase_probe (
  input wire clk,
  input wire rst_n,
  input wire s_axis_tvalid,
  input wire s_axis_tready,
  input wire s_axis_tlast,
  input wire s_axis_tuser,
  input wire m_axis_tvalid,
  input wire m_axis_tready,
  input wire m_axis_tlast,
  input wire load_done,
  input wire wk_start,
  input wire bc_valid,
  input wire [1:0] bc_op,
  input wire ps_req_valid,
  input wire ps_req_op,
  input wire [2:0] mode,
  input wire status_loading,
  input wire status_voting,
  input wire status_walking,
  input wire status_idle
);

  localparam int FRAME_BEATS = 3072;
  // The reset hold ends at the tenth edge after rst_n rises, so the block is idle from there.
  localparam int HOLD_END_EDGE = 10;
  localparam int MOST_REPORTS = 3;

  // expected phase of one cycle
  localparam int KIND_NONE = 0;
  localparam int KIND_IDLE = 1;
  localparam int KIND_LOADING = 2;
  localparam int KIND_VOTING = 3;
  localparam int KIND_WALKING = 4;
  localparam int KIND_OPEN = 5;
  localparam int KIND_RESET_EDGE = 6;

  // probe state between edges
  localparam int STATE_RESET = 0;
  localparam int STATE_IDLE = 1;
  localparam int STATE_LOADING = 2;
  localparam int STATE_VOTING = 3;
  localparam int STATE_WALK = 4;

  // framing at s_axis
  localparam int FRAMING_OUT = 0;
  localparam int FRAMING_IN = 1;
  localparam int FRAMING_TAIL = 2;
  localparam int FRAMING_WAIT = 3;

  typedef struct {
    logic [3:0] bits;
    real at;
  } sample_t;

  int state = STATE_RESET;
  int framing = FRAMING_OUT;
  int beats = 0;
  int since_release = 0;
  bit reset_fell = 1'b0;
  bit started = 1'b0;
  bit resumed = 1'b0;
  sample_t open_samples [$];

  longint edges [0:6];
  longint mode_edges [0:7];
  longint walks = 0;
  longint resumes_by_pop = 0;
  longint resumes_unseen = 0;
  longint one_hot_errors = 0;
  longint phase_errors = 0;
  longint open_longest = 0;
  longint kind_errors [0:6];

  always @(negedge rst_n) begin
    reset_fell = 1'b1;
    started = 1'b1;
  end

  function automatic string kind_name(int kind);
    case (kind)
      KIND_NONE: return "none";
      KIND_IDLE: return "idle";
      KIND_LOADING: return "loading";
      KIND_VOTING: return "voting";
      KIND_WALKING: return "walking";
      KIND_OPEN: return "walking or voting";
      default: return "none or one phase";
    endcase
  endfunction

  function automatic logic [3:0] kind_bits(int kind);
    case (kind)
      KIND_IDLE: return 4'b1000;
      KIND_LOADING: return 4'b0001;
      KIND_VOTING: return 4'b0010;
      KIND_WALKING: return 4'b0100;
      default: return 4'b0000;
    endcase
  endfunction

  task automatic report(int kind, string message, real at);
    kind_errors[kind]++;
    if (kind_errors[kind] <= MOST_REPORTS)
      $display("PHASE PROBE VIOLATION at %0.3f ns: %s", at, message);
  endtask

  // Judge one cycle, given as the bits before the edge at `at`
  task automatic judge(sample_t sample, int kind);
    bit one_hot;
    one_hot = $countones(sample.bits) == 1;
    edges[kind]++;
    if (kind == KIND_RESET_EDGE) begin
      if ($countones(sample.bits) > 1) begin
        one_hot_errors++;
        report(kind, $sformatf("bits 3 to 0 read %04b with rst_n asserted in the cycle", sample.bits), sample.at);
      end
    end else if (kind == KIND_NONE) begin
      if (sample.bits !== 4'b0000) begin
        phase_errors++;
        report(kind, $sformatf("bits 3 to 0 read %04b in a clk reset or its hold, expected 0000", sample.bits),
               sample.at);
      end
    end else if (!one_hot) begin
      one_hot_errors++;
      report(kind, $sformatf("bits 3 to 0 read %04b, not exactly one set, expected %s", sample.bits, kind_name(kind)),
             sample.at);
    end else if (kind == KIND_OPEN) begin
      if (sample.bits == 4'b0010)
        resumed = 1'b1;
      if (sample.bits == 4'b0100 && resumed) begin
        phase_errors++;
        report(kind, "bits 3 to 0 read walking after voting had resumed", sample.at);
      end else if (sample.bits != 4'b0010 && sample.bits != 4'b0100) begin
        phase_errors++;
        report(kind, $sformatf("bits 3 to 0 read %04b, expected walking or voting", sample.bits), sample.at);
      end
    end else if (sample.bits !== kind_bits(kind)) begin
      phase_errors++;
      report(kind, $sformatf("bits 3 to 0 read %04b, expected %s (%04b)", sample.bits, kind_name(kind), kind_bits(kind)),
             sample.at);
    end
  endtask

  // Judge the cycles held since a walk began, the last `voting_tail` of them as voting
  task automatic settle_open(int kind, int voting_tail);
    int count;
    count = open_samples.size();
    if (count > open_longest)
      open_longest = count;
    resumed = 1'b0;
    for (int k = 0; k < count; k++)
      judge(open_samples[k], k >= count - voting_tail ? KIND_VOTING : kind);
    open_samples.delete();
  endtask

  always @(posedge clk) begin : follow
    sample_t sample;
    bit in_reset;
    bit beat;
    bit first_beat;
    bit frame_end;
    bit end_waiting;
    bit unvote;
    bit vote;
    bit pop_request;
    int kind;

    sample.bits = {status_idle, status_walking, status_voting, status_loading};
    sample.at = $realtime;
    // count the dispatcher's modes, for coverage alone
    if (!$isunknown(mode))
      mode_edges[mode]++;

    // count the edges from the release of rst_n
    in_reset = !rst_n || reset_fell;
    if (!rst_n)
      since_release = 0;
    else if (reset_fell)
      since_release = 1;
    else if (since_release < 1000000)
      since_release++;

    // see the port handshakes and the broadcasts
    beat = s_axis_tvalid && s_axis_tready;
    first_beat = beat && s_axis_tuser && (framing == FRAMING_OUT || framing == FRAMING_WAIT);
    frame_end = m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end_waiting = m_axis_tvalid && m_axis_tlast;
    unvote = bc_valid && bc_op == 2'd1;
    vote = bc_valid && bc_op == 2'd0;
    pop_request = ps_req_valid && !ps_req_op;

    // name the cycle that ends at this edge
    case (state)
      STATE_RESET: kind = KIND_NONE;
      STATE_IDLE: kind = KIND_IDLE;
      STATE_LOADING: kind = KIND_LOADING;
      STATE_VOTING: kind = wk_start ? KIND_WALKING : KIND_VOTING;
      default: kind = KIND_OPEN;
    endcase
    if (reset_fell && state != STATE_RESET)
      kind = KIND_RESET_EDGE;

    // Hold a walk's cycles until its end is known. An un-vote launches only in a walk or its return step, and
    // the first pixel request of a pop reaches the walker two edges after the edge at which voting resumes.
    if (started && kind == KIND_OPEN) begin
      open_samples.push_back(sample);
      if (pop_request) begin
        settle_open(KIND_WALKING, 3);
        resumes_by_pop++;
        state = STATE_VOTING;
      end else if (unvote) begin
        settle_open(KIND_WALKING, 0);
      end else if (vote || end_waiting) begin
        settle_open(KIND_OPEN, 1);
        resumes_unseen++;
        state = STATE_VOTING;
      end
    end else if (started) begin
      judge(sample, kind);
    end

    // step the framing at s_axis
    if (beat) begin
      if (first_beat) begin
        beats = 1;
        framing = s_axis_tlast ? FRAMING_WAIT : FRAMING_IN;
      end else if (framing == FRAMING_IN) begin
        beats++;
        if (s_axis_tlast)
          framing = FRAMING_WAIT;
        else if (beats == FRAME_BEATS)
          framing = FRAMING_TAIL;
      end else if (framing == FRAMING_TAIL && s_axis_tlast) begin
        framing = FRAMING_WAIT;
      end
    end

    // step the phase
    if (in_reset || since_release < HOLD_END_EDGE) begin
      state = STATE_RESET;
      framing = FRAMING_OUT;
    end else if (since_release == HOLD_END_EDGE) begin
      state = STATE_IDLE;
    end else if (frame_end) begin
      state = STATE_IDLE;
    end else if (state == STATE_IDLE && first_beat) begin
      state = STATE_LOADING;
    end else if (state == STATE_LOADING && load_done) begin
      state = STATE_VOTING;
    end else if (state == STATE_VOTING && wk_start) begin
      state = STATE_WALK;
      walks++;
    end
    if (state != STATE_WALK && open_samples.size() != 0)
      settle_open(KIND_OPEN, 0);
    reset_fell = 1'b0;
  end

  final begin
    settle_open(KIND_OPEN, 0);
    $display("PHASE PROBE edges: none %0d, idle %0d, loading %0d, voting %0d, walking %0d, walking or voting %0d, at a reset %0d",
             edges[KIND_NONE], edges[KIND_IDLE], edges[KIND_LOADING], edges[KIND_VOTING], edges[KIND_WALKING],
             edges[KIND_OPEN], edges[KIND_RESET_EDGE]);
    $display("PHASE PROBE walks: %0d started, %0d ended by a pop, %0d by a vote or the end of the frame, longest %0d edges",
             walks, resumes_by_pop, resumes_unseen, open_longest);
    $display("PHASE PROBE modes: idle %0d, settle %0d, vote %0d, hit %0d, walk %0d, return %0d, resume %0d, end %0d",
             mode_edges[0], mode_edges[1], mode_edges[2], mode_edges[3], mode_edges[4], mode_edges[5], mode_edges[6],
             mode_edges[7]);
    $display("PHASE PROBE violations: %0d not one-hot, %0d of the wrong phase", one_hot_errors, phase_errors);
    $display("PHASE PROBE violations by expected phase: none %0d, idle %0d, loading %0d, voting %0d, walking %0d, walking or voting %0d, at a reset %0d",
             kind_errors[KIND_NONE], kind_errors[KIND_IDLE], kind_errors[KIND_LOADING], kind_errors[KIND_VOTING],
             kind_errors[KIND_WALKING], kind_errors[KIND_OPEN], kind_errors[KIND_RESET_EDGE]);
  end
endmodule

bind keady_ppht ppht_phase_probe u_phase_probe (
  .clk(clk),
  .rst_n(rst_n),
  .s_axis_tvalid(s_axis_tvalid),
  .s_axis_tready(s_axis_tready),
  .s_axis_tlast(s_axis_tlast),
  .s_axis_tuser(s_axis_tuser),
  .m_axis_tvalid(m_axis_tvalid),
  .m_axis_tready(m_axis_tready),
  .m_axis_tlast(m_axis_tlast),
  .load_done(load_done),
  .wk_start(wk_start),
  .bc_valid(bc_valid),
  .bc_op(bc_op),
  .ps_req_valid(ps_req_valid),
  .ps_req_op(ps_req_op),
  .mode(u_dispatcher.mode_q),
  .status_loading(u_register_file.status_loading),
  .status_voting(u_register_file.status_voting),
  .status_walking(u_register_file.status_walking),
  .status_idle(u_register_file.status_idle)
);
