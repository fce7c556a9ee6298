// Walker partition
module ppht_walker (
  input wire clk,
  input wire rst_n,
  input wire scan_en,
  input wire [1:0] scan_in,
  output wire [1:0] scan_out,

  input wire [7:0] cfg_max_gap,
  input wire [9:0] cfg_min_length,

  input wire pm_wr_valid,
  output wire pm_wr_ready,
  input wire [11:0] pm_wr_addr,
  input wire [127:0] pm_wr_data,

  input wire ps_req_valid,
  input wire ps_req_op,
  input wire [8:0] ps_req_x,
  input wire [8:0] ps_req_y,
  output wire ps_rsp_valid,
  output wire ps_rsp_hit,

  input wire wk_start,
  input wire [8:0] wk_x,
  input wire [8:0] wk_y,
  input wire [7:0] wk_angle,
  output reg wk_busy,

  output wire uv_valid,
  input wire uv_ready,
  output wire [8:0] uv_x,
  output wire [8:0] uv_y,

  output reg sg_valid,
  input wire sg_ready,
  output reg [8:0] sg_x0,
  output reg [8:0] sg_y0,
  output reg [8:0] sg_x1,
  output reg [8:0] sg_y1,
  output reg [7:0] sg_angle,
  output reg [9:0] sg_length
);

  localparam IDLE = 0;
  localparam TABLE = 1;
  localparam MAGNITUDE = 2;
  localparam CONSTANTS = 3;
  localparam PLUS = 4;
  localparam PLUS_FLUSH = 5;
  localparam MINUS_START = 6;
  localparam MINUS = 7;
  localparam MINUS_FLUSH = 8;
  localparam LENGTH = 9;
  localparam DECIDE = 10;
  localparam CLEAR = 11;
  localparam FINISH = 12;

  localparam PHASE_PLUS = 2'd0;
  localparam PHASE_MINUS = 2'd1;
  localparam PHASE_CLEAR = 2'd2;

  // Scan chains are stitched after placement.
  assign scan_out = 2'b00;

  // register the partition reset
  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // register the walk command
  reg start_q;
  reg [8:0] start_x_q;
  reg [8:0] start_y_q;
  reg [7:0] angle_q;
  reg sg_ready_q;

  always @(posedge clk) begin
    if (!rst_q) begin
      start_q <= 1'b0;
      sg_ready_q <= 1'b0;
    end else begin
      start_q <= wk_start;
      sg_ready_q <= sg_ready;
    end
  end

  always @(posedge clk) begin
    start_x_q <= wk_x;
    start_y_q <= wk_y;
    angle_q <= wk_angle;
  end

  // The walk states are one-hot to drive the phase commands straight from
  // flops.
  reg [12:0] state;
  reg [12:0] state_next;
  reg [7:0] max_gap_q;
  reg [9:0] min_length_q;
  reg [7:0] walk_angle;
  reg [9:0] hit_plus;
  reg [9:0] hit_minus;
  reg [9:0] length_q;
  reg emit_q;

  wire direction_done;
  wire [9:0] last_hit;
  wire pass_done;
  wire quiet;
  wire [2:0] unvote_count;
  reg sg_pending;

  wire start_table = state[IDLE] & start_q;
  wire finished = !sg_pending & (unvote_count == 3'd0);

  always @(*) begin
    state_next = 13'd0;
    state_next[IDLE] = (state[IDLE] & !start_q) | (state[FINISH] & finished);
    state_next[TABLE] = start_table;
    state_next[MAGNITUDE] = state[TABLE];
    state_next[CONSTANTS] = state[MAGNITUDE];
    state_next[PLUS] = state[CONSTANTS] | (state[PLUS] & !direction_done);
    state_next[PLUS_FLUSH] = (state[PLUS] & direction_done) | (state[PLUS_FLUSH] & !quiet);
    state_next[MINUS_START] = state[PLUS_FLUSH] & quiet;
    state_next[MINUS] = state[MINUS_START] | (state[MINUS] & !direction_done);
    state_next[MINUS_FLUSH] = (state[MINUS] & direction_done) | (state[MINUS_FLUSH] & !quiet);
    state_next[LENGTH] = state[MINUS_FLUSH] & quiet;
    state_next[DECIDE] = state[LENGTH];
    state_next[CLEAR] = state[DECIDE] | (state[CLEAR] & !pass_done);
    state_next[FINISH] = (state[CLEAR] & pass_done) | (state[FINISH] & !finished);
  end

  always @(posedge clk) begin
    if (!rst_q)
      state <= 13'd1;
    else
      state <= state_next;
  end

  // The start pulse enters the busy register through one gate, because busy
  // must be high in the cycle after the pulse.
  always @(posedge clk) begin
    if (!rst_q)
      wk_busy <= 1'b0;
    else
      wk_busy <= wk_start | !state_next[IDLE];
  end

  // capture the frame settings
  always @(posedge clk) begin
    if (start_table) begin
      max_gap_q <= cfg_max_gap;
      min_length_q <= cfg_min_length;
      walk_angle <= angle_q;
    end
  end

  // decode the phase commands
  wire table_load = start_table;
  wire magnitude_load = state[TABLE];
  wire constant_load = state[MAGNITUDE];
  wire start_plus = state[CONSTANTS];
  wire start_minus = state[MINUS_START];
  wire start_clear = state[DECIDE];
  wire phase_start = start_plus | start_minus | start_clear;
  wire flush = state[PLUS_FLUSH] | state[MINUS_FLUSH] | state[FINISH];
  wire clearing = state[CLEAR];
  wire [1:0] phase = start_clear ? PHASE_CLEAR : (start_minus ? PHASE_MINUS : PHASE_PLUS);
  wire [9:0] seek_count = start_clear ? hit_minus : 10'd1;

  // measure the segment
  always @(posedge clk) begin
    if (state[PLUS] & direction_done)
      hit_plus <= last_hit;
  end

  always @(posedge clk) begin
    if (state[MINUS] & direction_done)
      hit_minus <= last_hit;
  end

  always @(posedge clk) begin
    if (state[LENGTH])
      length_q <= hit_plus + hit_minus + 10'd1;
  end

  always @(posedge clk) begin
    if (!rst_q)
      emit_q <= 1'b0;
    else if (state[DECIDE])
      emit_q <= length_q >= min_length_q;
  end

  // connect stepper, corridor and pixel map
  wire read_space;
  wire read_grant;
  wire read_request;
  wire [11:0] read_addr;
  wire [1:0] read_slot;
  wire step_space;
  wire step_push;
  wire [29:0] step_data;
  wire [8:0] first_x;
  wire [8:0] first_y;
  wire [8:0] last_x;
  wire [8:0] last_y;

  ppht_walker_stepper u_stepper (
    .clk(clk),
    .rst_n(rst_q),
    .table_load(table_load),
    .magnitude_load(magnitude_load),
    .constant_load(constant_load),
    .angle(angle_q),
    .start_x(start_x_q),
    .start_y(start_y_q),
    .start(phase_start),
    .phase(phase),
    .seek_count(seek_count),
    .emit_count(length_q),
    .flush(flush),
    .read_space(read_space),
    .read_grant(read_grant),
    .read_request(read_request),
    .read_addr(read_addr),
    .read_slot(read_slot),
    .step_space(step_space),
    .step_push(step_push),
    .step_data(step_data),
    .first_x(first_x),
    .first_y(first_y),
    .last_x(last_x),
    .last_y(last_y)
  );

  wire walk_req_valid;
  wire walk_req_clear;
  wire [11:0] walk_req_addr;
  wire [5:0] walk_req_index;
  wire walk_req_accept;
  wire walk_rsp_read;
  wire walk_rsp_clear;
  wire [63:0] walk_rsp_nonzero;
  wire [1:0] walk_rsp_state;
  wire [11:0] walk_rsp_addr;
  wire [5:0] walk_rsp_index;
  wire unvote_push;
  wire [8:0] unvote_x;
  wire [8:0] unvote_y;

  ppht_walker_corridor u_corridor (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .start(phase_start),
    .clearing(clearing),
    .emit(emit_q),
    .max_gap(max_gap_q),
    .flush(flush),
    .step_push(step_push),
    .step_data(step_data),
    .step_space(step_space),
    .read_request(read_request),
    .read_addr(read_addr),
    .read_slot(read_slot),
    .read_grant(read_grant),
    .read_space(read_space),
    .walk_req_valid(walk_req_valid),
    .walk_req_clear(walk_req_clear),
    .walk_req_addr(walk_req_addr),
    .walk_req_index(walk_req_index),
    .walk_req_accept(walk_req_accept),
    .walk_rsp_read(walk_rsp_read),
    .walk_rsp_clear(walk_rsp_clear),
    .walk_rsp_nonzero(walk_rsp_nonzero),
    .walk_rsp_state(walk_rsp_state),
    .walk_rsp_addr(walk_rsp_addr),
    .walk_rsp_index(walk_rsp_index),
    .direction_done(direction_done),
    .last_hit(last_hit),
    .pass_done(pass_done),
    .quiet(quiet),
    .unvote_count(unvote_count),
    .unvote_push(unvote_push),
    .unvote_x(unvote_x),
    .unvote_y(unvote_y)
  );

  ppht_walker_port u_port (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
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
    .walk_req_valid(walk_req_valid),
    .walk_req_clear(walk_req_clear),
    .walk_req_addr(walk_req_addr),
    .walk_req_index(walk_req_index),
    .walk_req_accept(walk_req_accept),
    .walk_rsp_read(walk_rsp_read),
    .walk_rsp_clear(walk_rsp_clear),
    .walk_rsp_nonzero(walk_rsp_nonzero),
    .walk_rsp_state(walk_rsp_state),
    .walk_rsp_addr(walk_rsp_addr),
    .walk_rsp_index(walk_rsp_index)
  );

  // queue the un-votes
  ppht_walker_unvote_queue u_unvote (
    .clk(clk),
    .rst_n(rst_q),
    .push(unvote_push),
    .push_x(unvote_x),
    .push_y(unvote_y),
    .count(unvote_count),
    .uv_valid(uv_valid),
    .uv_ready(uv_ready),
    .uv_x(uv_x),
    .uv_y(uv_y)
  );

  // offer the segment until taken
  reg sg_offered;

  wire sg_taken = sg_offered & sg_ready_q;
  wire segment_load = state[CLEAR] & pass_done & emit_q;
  wire sg_left = sg_pending & !sg_taken;

  always @(posedge clk) begin
    if (!rst_q) begin
      sg_pending <= 1'b0;
      sg_offered <= 1'b0;
      sg_valid <= 1'b0;
    end else begin
      sg_pending <= segment_load | sg_left;
      sg_offered <= sg_valid;
      sg_valid <= !sg_valid & sg_left;
    end
  end

  always @(posedge clk) begin
    if (segment_load) begin
      sg_x0 <= first_x;
      sg_y0 <= first_y;
      sg_x1 <= last_x;
      sg_y1 <= last_y;
      sg_angle <= walk_angle;
      sg_length <= length_q;
    end
  end
endmodule
