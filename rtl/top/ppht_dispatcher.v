// Dispatcher and pop scheduler
module ppht_dispatcher (
  input wire clk,
  input wire rst_n,
  input wire launch_phase,
  input wire frame_start,
  input wire [31:0] seed,
  input wire load_done,
  input wire [13:0] load_count,
  output wire pool_access,
  output wire pool_access_write,
  output wire [11:0] pool_access_word,
  output wire [35:0] pool_access_wdata,
  input wire [35:0] pool_read_data,
  output wire ps_req_valid,
  output wire ps_req_op,
  output wire [8:0] ps_req_x,
  output wire [8:0] ps_req_y,
  input wire ps_rsp_valid,
  input wire ps_rsp_hit,
  output wire bc_valid,
  output wire [1:0] bc_op,
  output wire [8:0] bc_x,
  output wire [8:0] bc_y,
  output wire vote_launch,
  output wire unvote_launch,
  output wire [8:0] vote_x,
  output wire [8:0] vote_y,
  input wire decision_valid,
  input wire decision_hit,
  input wire [7:0] decision_angle,
  input wire [8:0] decision_x,
  input wire [8:0] decision_y,
  input wire decisions_pending,
  output wire wk_start,
  output wire [8:0] wk_x,
  output wire [8:0] wk_y,
  output wire [7:0] wk_angle,
  input wire wk_busy,
  input wire uv_valid,
  output wire uv_ready,
  input wire [8:0] uv_x,
  input wire [8:0] uv_y,
  output wire eof_push,
  input wire eof_space,
  input wire eof_sent,
  output wire voting,
  output wire walking,
  output wire hit_taken,
  output wire update_cycle
);

  // SPACING must follow the LANES default of ppht_accum (8 at 16 lanes, 16 at 8 lanes).
  localparam [4:0] SPACING = 5'd8;
  localparam [3:0] AGE_DONE = 4'd11;
  localparam [3:0] AGE_READY = 4'd12;
  localparam [4:0] SETTLE_CYCLES = 5'd16;

  localparam [2:0] M_IDLE = 3'd0;
  localparam [2:0] M_SETTLE = 3'd1;
  localparam [2:0] M_VOTE = 3'd2;
  localparam [2:0] M_HIT = 3'd3;
  localparam [2:0] M_WALK = 3'd4;
  localparam [2:0] M_RETURN = 3'd5;
  localparam [2:0] M_RESUME = 3'd6;
  localparam [2:0] M_END = 3'd7;

  localparam [2:0] RET_NEXT = 3'd0;
  localparam [2:0] RET_WAIT = 3'd1;
  localparam [2:0] RET_PUSH = 3'd2;
  localparam [2:0] RET_READ = 3'd3;
  localparam [2:0] RET_WRITE = 3'd4;

  // name the slot fields
  localparam SLOT_VALID = 24;
  localparam SLOT_KNOWN = 19;
  localparam SLOT_HIT = 18;

  reg [2:0] mode_q;
  reg [4:0] settle_q;
  reg eof_pushed_q;

  reg [31:0] lfsr_q;
  reg [13:0] count_q;
  reg [19:0] product0_q;
  reg [19:0] product1_q;
  reg [19:0] product2_q;
  reg [17:0] product3_q;
  reg [15:0] sum_low_q;
  reg [21:0] sum_high_q;
  reg [12:0] index_q;
  reg [1:0] index_age_q;

  reg [1:0] pop_gap_q;
  reg [2:0] pop_stage_q;
  reg [12:0] pop_index_q;
  reg pop_last_odd_q;
  reg [35:0] taken_word_q;

  reg [24:0] older_q;
  reg [24:0] newer_q;
  reg [24:0] older_d;
  reg [24:0] newer_d;

  reg rsp_valid_q;
  reg rsp_hit_q;
  reg req_valid_q;
  reg req_op_q;
  reg [8:0] req_x_q;
  reg [8:0] req_y_q;

  reg bc_valid_q;
  reg [1:0] bc_op_q;
  reg [8:0] bc_x_q;
  reg [8:0] bc_y_q;
  reg [4:0] gap_q;
  reg window_update_q;
  reg stall_q;
  reg clear_pending_q;

  reg [8:0] uv_x_q [0:1];
  reg [8:0] uv_y_q [0:1];
  reg uv_write_q;
  reg uv_read_q;
  reg [1:0] uv_count_q;
  reg uv_ready_q;

  reg [8:0] discard_x_q [0:3];
  reg [8:0] discard_y_q [0:3];
  reg [1:0] discard_write_q;
  reg [1:0] discard_read_q;
  reg [2:0] discard_count_q;
  reg [2:0] ret_state_q;

  reg wk_start_q;
  reg [8:0] wk_x_q;
  reg [8:0] wk_y_q;
  reg [7:0] wk_angle_q;
  reg [1:0] walk_timer_q;
  reg wk_busy_q;

  // step the Galois LFSR once
  function [31:0] lfsr_step;
    input [31:0] value;
    begin
      lfsr_step = (value >> 1) ^ (value[0] ? 32'h80200003 : 32'h00000000);
    end
  endfunction

  // form the next pool index
  // The LFSR register holds the state after the next step, so the product
  // for the next pop is formed while the previous pop is still running. It
  // changes only at pops and appends and is ready three edges later.
  wire [15:0] random = lfsr_q[31:16];
  wire [23:0] sum_low = {4'd0, product0_q} + {product1_q, 4'd0};
  wire [21:0] sum_high = {2'd0, product2_q} + {product3_q, 4'd0};
  wire [21:0] sum_top = {6'd0, sum_low_q} + sum_high_q;
  wire index_ready = (index_age_q == 2'd3);

  always @(posedge clk) begin
    product0_q <= random * count_q[3:0];
    product1_q <= random * count_q[7:4];
    product2_q <= random * count_q[11:8];
    product3_q <= random * count_q[13:12];
    sum_low_q <= sum_low[23:8];
    sum_high_q <= sum_high;
    index_q <= sum_top[20:8];
  end

  // unpack the pop slots
  wire [24:0] older_slot = older_q;
  wire [24:0] newer_slot = newer_q;
  wire older_valid = older_slot[SLOT_VALID];
  wire newer_valid = newer_slot[SLOT_VALID];
  wire [3:0] older_age = older_slot[23:20];
  wire [3:0] newer_age = newer_slot[23:20];

  // route each answer in order
  wire to_older = rsp_valid_q & older_valid & ~older_slot[SLOT_KNOWN];
  wire to_newer = rsp_valid_q & ~to_older & newer_valid & ~newer_slot[SLOT_KNOWN];
  wire older_known = older_slot[SLOT_KNOWN] | to_older;
  wire newer_known = newer_slot[SLOT_KNOWN] | to_newer;
  wire older_hit = older_slot[SLOT_KNOWN] ? older_slot[SLOT_HIT] : rsp_hit_q;
  wire newer_hit = newer_slot[SLOT_KNOWN] ? newer_slot[SLOT_HIT] : rsp_hit_q;

  // A slot completes at the edge T_POP after its start, or later if the
  // walker has not answered by then.
  wire older_done = older_valid & (older_age == AGE_DONE) & older_known;
  wire newer_done = newer_valid & (newer_age == AGE_DONE) & newer_known;
  wire vote_ready = older_valid & ((older_age == AGE_READY) | (older_done & older_hit));

  // apply the launch rule
  wire gap_ok = (gap_q <= 5'd1);
  wire launch_ok = launch_phase & gap_ok;
  wire launch_clear = launch_ok & clear_pending_q;
  wire launch_vote = launch_ok & ~clear_pending_q & vote_ready;
  wire launch_unvote = launch_ok & ~clear_pending_q & ~vote_ready & (uv_count_q != 2'd0);
  wire launch_any = launch_clear | launch_vote | launch_unvote;

  // count the slots kept
  wire older_leaves = launch_vote | (older_done & ~older_hit);
  wire newer_leaves = newer_done & ~newer_hit;
  wire older_stays = older_valid & ~older_leaves;
  wire newer_stays = newer_valid & ~newer_leaves;
  wire slots_full = older_stays & newer_stays;

  // apply the pop rule
  wire hit_now = (mode_q == M_VOTE) & decision_valid & decision_hit;
  wire resume_now = (mode_q == M_RESUME) & launch_phase & gap_ok & index_ready;
  wire pop_mode = (mode_q == M_VOTE) | resume_now;
  wire pop_start = launch_phase & pop_mode & ~hit_now & (count_q != 14'd0) & (pop_gap_q == 2'd0) & index_ready & ~slots_full;

  // pick the taken entry
  wire [17:0] taken_entry = pop_index_q[0] ? pool_read_data[35:18] : pool_read_data[17:0];
  wire fill_now = pop_stage_q[1];

  // age and fill the slots
  reg [24:0] older_next;
  reg [24:0] newer_next;
  wire [24:0] new_slot = {1'b1, 4'd0, 1'b0, 1'b0, 18'd0};

  always @(*) begin
    older_next = older_slot;
    older_next[SLOT_KNOWN] = older_known;
    older_next[SLOT_HIT] = older_hit;
    if (older_age < AGE_DONE)
      older_next[23:20] = older_age + 4'd1;
    else if (older_done)
      older_next[23:20] = AGE_READY;
    if (fill_now && older_age == 4'd1)
      older_next[17:0] = taken_entry;

    newer_next = newer_slot;
    newer_next[SLOT_KNOWN] = newer_known;
    newer_next[SLOT_HIT] = newer_hit;
    if (newer_age < AGE_DONE)
      newer_next[23:20] = newer_age + 4'd1;
    else if (newer_done)
      newer_next[23:20] = AGE_READY;
    if (fill_now && newer_age == 4'd1)
      newer_next[17:0] = taken_entry;
  end

  // shift in the new pop
  always @(*) begin
    if (older_stays) begin
      older_d = older_next;
      if (newer_stays)
        newer_d = newer_next;
      else if (pop_start)
        newer_d = new_slot;
      else
        newer_d = 25'd0;
    end else if (newer_stays) begin
      older_d = newer_next;
      newer_d = pop_start ? new_slot : 25'd0;
    end else begin
      older_d = pop_start ? new_slot : 25'd0;
      newer_d = 25'd0;
    end
  end

  // decode the return step
  wire returning = (mode_q == M_RETURN);
  wire [8:0] discard_x = discard_x_q[discard_read_q];
  wire [8:0] discard_y = discard_y_q[discard_read_q];
  wire ret_request = returning & (ret_state_q == RET_NEXT) & (discard_count_q != 3'd0);
  wire ret_finished = returning & (ret_state_q == RET_NEXT) & (discard_count_q == 3'd0) & (uv_count_q == 2'd0);
  wire ret_push = returning & (ret_state_q == RET_PUSH) & (uv_count_q != 2'd2);
  wire ret_write = returning & (ret_state_q == RET_WRITE);
  wire ret_drop = returning & (ret_state_q == RET_WAIT) & rsp_valid_q & ~rsp_hit_q;
  wire discard_pop = ret_drop | ret_write;
  wire discard_push = decision_valid & ((mode_q == M_HIT) | (mode_q == M_WALK));

  // drive the pool port
  // A pop reads its own word at s and the last word at s+1, and writes at s+3.
  wire [17:0] last_entry = pop_last_odd_q ? pool_read_data[35:18] : pool_read_data[17:0];
  wire [35:0] pop_merge = pop_index_q[0] ? {last_entry, taken_word_q[17:0]} : {taken_word_q[35:18], last_entry};
  wire [35:0] append_merge = count_q[0] ? {discard_y, discard_x, pool_read_data[17:0]} : {pool_read_data[35:18], discard_y, discard_x};

  assign pool_access = pop_start | pop_stage_q[0] | pop_stage_q[2] | ret_push | ret_write;
  assign pool_access_write = pop_stage_q[2] | ret_write;
  // The word is selected by registered state alone, so only the enable
  // waits for the pop decision.
  wire word_from_count = pop_stage_q[0] | returning;
  assign pool_access_word = pop_stage_q[2] ? pop_index_q[12:1] : (word_from_count ? count_q[12:1] : index_q[12:1]);
  assign pool_access_wdata = pop_stage_q[2] ? pop_merge : append_merge;

  // detect the frame end
  wire slots_empty = ~older_valid & ~newer_valid;
  wire frame_over = (count_q == 14'd0) & slots_empty & ~decisions_pending & ~decision_valid & (uv_count_q == 2'd0) & ~wk_busy_q;
  wire walk_over = (walk_timer_q == 2'd3) & ~wk_busy_q & ~decisions_pending & ~decision_valid;
  assign eof_push = (mode_q == M_END) & ~eof_pushed_q & eof_space;

  // step the mode
  always @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= M_IDLE;
      settle_q <= 5'd0;
      eof_pushed_q <= 1'b0;
      wk_start_q <= 1'b0;
      walk_timer_q <= 2'd0;
      ret_state_q <= RET_NEXT;
    end else begin
      wk_start_q <= 1'b0;
      if (walk_timer_q != 2'd3)
        walk_timer_q <= walk_timer_q + 2'd1;
      case (mode_q)
        M_IDLE: begin
          settle_q <= 5'd0;
          if (load_done)
            mode_q <= M_SETTLE;
        end
        M_SETTLE: begin
          settle_q <= settle_q + 5'd1;
          if (settle_q == SETTLE_CYCLES - 5'd1)
            mode_q <= M_VOTE;
        end
        M_VOTE: begin
          if (hit_now)
            mode_q <= M_HIT;
          else if (frame_over)
            mode_q <= M_END;
        end
        M_HIT: begin
          if (slots_empty) begin
            wk_start_q <= 1'b1;
            walk_timer_q <= 2'd0;
            mode_q <= M_WALK;
          end
        end
        M_WALK: begin
          if (walk_over) begin
            ret_state_q <= RET_NEXT;
            mode_q <= M_RETURN;
          end
        end
        M_RETURN: begin
          case (ret_state_q)
            RET_NEXT: begin
              if (ret_request)
                ret_state_q <= RET_WAIT;
              else if (ret_finished)
                mode_q <= M_RESUME;
            end
            RET_WAIT: begin
              if (rsp_valid_q)
                ret_state_q <= rsp_hit_q ? RET_PUSH : RET_NEXT;
            end
            RET_PUSH: begin
              if (ret_push)
                ret_state_q <= RET_READ;
            end
            RET_READ: ret_state_q <= RET_WRITE;
            default: ret_state_q <= RET_NEXT;
          endcase
        end
        M_RESUME: begin
          if (resume_now)
            mode_q <= M_VOTE;
        end
        default: begin
          if (eof_push)
            eof_pushed_q <= 1'b1;
          if (eof_sent) begin
            eof_pushed_q <= 1'b0;
            mode_q <= M_IDLE;
          end
        end
      endcase
    end
  end

  // track LFSR and pool count
  wire count_change = frame_start | load_done | pop_start | ret_write;

  always @(posedge clk) begin
    if (!rst_n) begin
      lfsr_q <= lfsr_step(32'd1);
      count_q <= 14'd0;
      index_age_q <= 2'd0;
    end else begin
      if (frame_start)
        lfsr_q <= lfsr_step((seed == 32'd0) ? 32'd1 : seed);
      else if (pop_start)
        lfsr_q <= lfsr_step(lfsr_q);
      if (frame_start)
        count_q <= 14'd0;
      else if (load_done)
        count_q <= load_count;
      else if (pop_start)
        count_q <= count_q - 14'd1;
      else if (ret_write)
        count_q <= count_q + 14'd1;
      if (count_change)
        index_age_q <= 2'd0;
      else if (!index_ready)
        index_age_q <= index_age_q + 2'd1;
    end
  end

  // advance the pop pipeline
  always @(posedge clk) begin
    if (!rst_n) begin
      pop_gap_q <= 2'd0;
      pop_stage_q <= 3'd0;
      older_q <= 25'd0;
      newer_q <= 25'd0;
      rsp_valid_q <= 1'b0;
      req_valid_q <= 1'b0;
    end else begin
      if (pop_start)
        pop_gap_q <= 2'd3;
      else if (pop_gap_q != 2'd0)
        pop_gap_q <= pop_gap_q - 2'd1;
      pop_stage_q <= {pop_stage_q[1:0], pop_start};
      older_q <= older_d;
      newer_q <= newer_d;
      rsp_valid_q <= ps_rsp_valid;
      req_valid_q <= fill_now | ret_request;
    end
  end

  always @(posedge clk) begin
    rsp_hit_q <= ps_rsp_hit;
    if (pop_start)
      pop_index_q <= index_q;
    if (pop_stage_q[0])
      pop_last_odd_q <= count_q[0];
    if (fill_now)
      taken_word_q <= pool_read_data;
  end

  // request pixel states
  always @(posedge clk) begin
    if (!rst_n) begin
      req_op_q <= 1'b0;
      req_x_q <= 9'd0;
      req_y_q <= 9'd0;
    end else if (fill_now) begin
      req_op_q <= 1'b0;
      req_x_q <= taken_entry[8:0];
      req_y_q <= taken_entry[17:9];
    end else if (ret_request) begin
      req_op_q <= 1'b1;
      req_x_q <= discard_x;
      req_y_q <= discard_y;
    end
  end

  // load the launch register
  // Every broadcast, the clear included, goes out on an even edge and at
  // least SPACING after the previous one, so lanes keep one read phase.
  always @(posedge clk) begin
    if (!rst_n) begin
      bc_valid_q <= 1'b0;
      gap_q <= 5'd0;
      window_update_q <= 1'b0;
      stall_q <= 1'b0;
      clear_pending_q <= 1'b0;
    end else begin
      bc_valid_q <= launch_any;
      if (launch_any)
        gap_q <= SPACING;
      else if (gap_q != 5'd0)
        gap_q <= gap_q - 5'd1;
      if (launch_any)
        window_update_q <= ~launch_clear;
      if (launch_phase)
        stall_q <= (vote_ready & ~launch_vote) | ((uv_count_q != 2'd0) & ~launch_unvote);
      if (frame_start)
        clear_pending_q <= 1'b1;
      else if (launch_clear)
        clear_pending_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      bc_op_q <= 2'd0;
      bc_x_q <= 9'd0;
      bc_y_q <= 9'd0;
    end else if (launch_clear) begin
      bc_op_q <= 2'd2;
      bc_x_q <= 9'd0;
      bc_y_q <= 9'd0;
    end else if (launch_vote) begin
      bc_op_q <= 2'd0;
      bc_x_q <= older_slot[8:0];
      bc_y_q <= older_slot[17:9];
    end else if (launch_unvote) begin
      bc_op_q <= 2'd1;
      bc_x_q <= uv_x_q[uv_read_q];
      bc_y_q <= uv_y_q[uv_read_q];
    end
  end

  // queue the un-votes
  wire uv_take = uv_valid & uv_ready_q;
  wire uv_push = uv_take | ret_push;
  wire [1:0] uv_count_d = uv_count_q + {1'b0, uv_push} - {1'b0, launch_unvote};

  always @(posedge clk) begin
    if (!rst_n) begin
      uv_write_q <= 1'b0;
      uv_read_q <= 1'b0;
      uv_count_q <= 2'd0;
      uv_ready_q <= 1'b0;
    end else begin
      if (uv_push)
        uv_write_q <= ~uv_write_q;
      if (launch_unvote)
        uv_read_q <= ~uv_read_q;
      uv_count_q <= uv_count_d;
      uv_ready_q <= (uv_count_d != 2'd2);
    end
  end

  always @(posedge clk) begin
    if (uv_take) begin
      uv_x_q[uv_write_q] <= uv_x;
      uv_y_q[uv_write_q] <= uv_y;
    end else if (ret_push) begin
      uv_x_q[uv_write_q] <= discard_x;
      uv_y_q[uv_write_q] <= discard_y;
    end
  end

  // keep the discard list
  always @(posedge clk) begin
    if (!rst_n) begin
      discard_write_q <= 2'd0;
      discard_read_q <= 2'd0;
      discard_count_q <= 3'd0;
    end else begin
      if (discard_push)
        discard_write_q <= discard_write_q + 2'd1;
      if (discard_pop)
        discard_read_q <= discard_read_q + 2'd1;
      discard_count_q <= discard_count_q + {2'd0, discard_push} - {2'd0, discard_pop};
    end
  end

  always @(posedge clk) begin
    if (discard_push) begin
      discard_x_q[discard_write_q] <= decision_x;
      discard_y_q[discard_write_q] <= decision_y;
    end
  end

  // hold the walk command
  always @(posedge clk) begin
    if (!rst_n) begin
      wk_busy_q <= 1'b0;
      wk_x_q <= 9'd0;
      wk_y_q <= 9'd0;
      wk_angle_q <= 8'd0;
    end else begin
      wk_busy_q <= wk_busy;
      if (hit_now) begin
        wk_x_q <= decision_x;
        wk_y_q <= decision_y;
        wk_angle_q <= decision_angle;
      end
    end
  end

  assign ps_req_valid = req_valid_q;
  assign ps_req_op = req_op_q;
  assign ps_req_x = req_x_q;
  assign ps_req_y = req_y_q;
  assign bc_valid = bc_valid_q;
  assign bc_op = bc_op_q;
  assign bc_x = bc_x_q;
  assign bc_y = bc_y_q;
  assign vote_launch = launch_vote;
  assign unvote_launch = launch_unvote;
  assign vote_x = older_slot[8:0];
  assign vote_y = older_slot[17:9];
  assign wk_start = wk_start_q;
  assign wk_x = wk_x_q;
  assign wk_y = wk_y_q;
  assign wk_angle = wk_angle_q;
  assign uv_ready = uv_ready_q;
  assign voting = (mode_q == M_VOTE) | (mode_q == M_HIT) | (mode_q == M_WALK) | (mode_q == M_RETURN) | (mode_q == M_RESUME);
  assign walking = (mode_q == M_WALK);
  assign hit_taken = hit_now;
  assign update_cycle = ((gap_q != 5'd0) & window_update_q) | stall_q;
endmodule
