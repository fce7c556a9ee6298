// Line stepper and word fetch
module ppht_walker_stepper (
  input wire clk,
  input wire rst_n,

  input wire table_load,
  input wire magnitude_load,
  input wire constant_load,
  input wire [7:0] angle,
  input wire [8:0] start_x,
  input wire [8:0] start_y,

  input wire start,
  input wire [1:0] phase,
  input wire [9:0] seek_count,
  input wire [9:0] emit_count,
  input wire flush,

  input wire read_space,
  input wire read_grant,
  output wire read_request,
  output wire [11:0] read_addr,
  output wire [1:0] read_slot,

  input wire step_space,
  output wire step_push,
  output wire [29:0] step_data,

  output reg [8:0] first_x,
  output reg [8:0] first_y,
  output reg [8:0] last_x,
  output reg [8:0] last_y
);

  localparam PHASE_MINUS = 2'd1;
  localparam PHASE_CLEAR = 2'd2;

  localparam STATE_IDLE = 2'd0;
  localparam STATE_SEEK = 2'd1;
  localparam STATE_EMIT = 2'd2;
  localparam STATE_DONE = 2'd3;

  // look up the angle constants
  wire signed [12:0] table_cos;
  wire signed [12:0] table_sin;

  ppht_angle_table u_table (
    .angle(angle),
    .cos_term(table_cos),
    .sin_term(table_sin)
  );

  reg signed [12:0] cos_q;
  reg signed [12:0] sin_q;
  reg [8:0] start_x_q;
  reg [8:0] start_y_q;

  always @(posedge clk) begin
    if (table_load) begin
      cos_q <= table_cos;
      sin_q <= table_sin;
      start_x_q <= start_x;
      start_y_q <= start_y;
    end
  end

  // take magnitudes and minor direction
  reg [11:0] cos_magnitude;
  reg [11:0] sin_magnitude;
  reg minor_down;

  wire [11:0] cos_negated = 12'd0 - cos_q[11:0];
  wire [11:0] sin_negated = 12'd0 - sin_q[11:0];

  always @(posedge clk) begin
    if (magnitude_load) begin
      cos_magnitude <= cos_q[12] ? cos_negated : cos_q[11:0];
      sin_magnitude <= sin_q[12] ? sin_negated : sin_q[11:0];
      minor_down <= cos_q[12] == sin_q[12];
    end
  end

  // derive the step constants (A minor, B major)
  reg major_y;
  reg signed [14:0] forward_low;
  reg signed [14:0] forward_high;
  reg signed [14:0] backward_low;
  reg signed [14:0] backward_high;
  reg signed [13:0] error_start;
  reg [8:0] start_major;
  reg [8:0] start_minor;

  wire major_is_x = sin_magnitude >= cos_magnitude;
  wire [11:0] minor_magnitude = major_is_x ? cos_magnitude : sin_magnitude;
  wire [11:0] major_magnitude = major_is_x ? sin_magnitude : cos_magnitude;
  wire signed [14:0] twice_minor = {2'b00, minor_magnitude, 1'b0};
  wire signed [14:0] twice_major = {2'b00, major_magnitude, 1'b0};
  wire signed [14:0] twice_difference = twice_minor - twice_major;
  wire signed [13:0] major_negated = -{2'b00, major_magnitude};

  always @(posedge clk) begin
    if (constant_load) begin
      major_y <= !major_is_x;
      forward_low <= twice_minor;
      forward_high <= twice_difference;
      backward_low <= -twice_minor;
      backward_high <= -twice_difference;
      error_start <= major_negated;
      start_major <= major_is_x ? start_x_q : start_y_q;
      start_minor <= major_is_x ? start_y_q : start_x_q;
    end
  end

  // hold the position
  reg [1:0] state;
  reg [1:0] phase_q;
  reg signed [10:0] position_major;
  reg signed [10:0] position_minor;
  reg signed [13:0] position_error;
  reg signed [10:0] position_step;
  reg [9:0] seek_left;
  reg [9:0] emit_left;
  reg first_emit;

  // select the step mode
  wire seeking = state == STATE_SEEK;
  wire clearing = phase_q == PHASE_CLEAR;
  wire major_down = (phase_q == PHASE_MINUS) | (clearing & seeking);
  wire backward = clearing & !seeking & position_step[10];
  wire minor_up = major_down ? minor_down : !minor_down;

  // Keep the Bresenham error as r - 2B, because then the sign of one sum
  // decides the minor step in both directions.
  wire signed [14:0] error_wide = {position_error[13], position_error};
  wire signed [14:0] sum_low = error_wide + (backward ? backward_low : forward_low);
  wire signed [14:0] sum_high = error_wide + (backward ? backward_high : forward_high);
  wire minor_step = backward ? sum_high[14] : !sum_low[14];
  wire signed [13:0] next_error = minor_step ? sum_high[13:0] : sum_low[13:0];
  wire signed [10:0] next_major = major_down ? position_major - 11'sd1 : position_major + 11'sd1;
  wire signed [10:0] next_step = major_down ? position_step - 11'sd1 : position_step + 11'sd1;
  wire signed [10:0] minor_above = position_minor + 11'sd1;
  wire signed [10:0] minor_below = position_minor - 11'sd1;
  wire signed [10:0] next_minor = minor_step ? (minor_up ? minor_above : minor_below) : position_minor;

  // locate the corridor pixels
  wire [10:0] pixel_minor [0:2];
  wire [10:0] pixel_x [0:2];
  wire [10:0] pixel_y [0:2];
  wire [2:0] pixel_inside;
  wire [11:0] pixel_tag [0:2];
  wire [5:0] pixel_index [0:2];

  assign pixel_minor[0] = minor_below;
  assign pixel_minor[1] = position_minor;
  assign pixel_minor[2] = minor_above;

  genvar side;
  generate
    for (side = 0; side < 3; side = side + 1) begin : g_pixel
      assign pixel_x[side] = major_y ? pixel_minor[side] : position_major;
      assign pixel_y[side] = major_y ? position_major : pixel_minor[side];
      assign pixel_inside[side] = (pixel_x[side][10:9] == 2'b00) & (pixel_y[side][10:9] == 2'b00) & !(pixel_y[side][8] & pixel_y[side][7]);
      assign pixel_tag[side] = {pixel_y[side][8:0], pixel_x[side][8:6]};
      assign pixel_index[side] = pixel_x[side][5:0];
    end
  endgenerate

  // hold the corridor under fetch
  reg corridor_valid;
  reg corridor_end;
  reg [2:0] corridor_inside;
  reg [11:0] corridor_tag [0:2];
  reg [5:0] corridor_index [0:2];
  reg [1:0] corridor_fill;

  wire corridor_ready = !corridor_valid | step_push;
  wire emit_now = (state == STATE_EMIT) & corridor_ready;
  wire emit_last = clearing ? (emit_left == 10'd0) : !pixel_inside[1];

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else if (start) begin
      state <= (seek_count == 10'd0) ? STATE_EMIT : STATE_SEEK;
    end else if (flush) begin
      state <= STATE_IDLE;
    end else if (seeking & (seek_left == 10'd1)) begin
      state <= STATE_EMIT;
    end else if (emit_now & emit_last) begin
      state <= STATE_DONE;
    end
  end

  // advance the position
  wire position_advance = seeking | (emit_now & !emit_last);

  always @(posedge clk) begin
    if (start) begin
      phase_q <= phase;
      position_major <= {2'b00, start_major};
      position_minor <= {2'b00, start_minor};
      position_error <= error_start;
      position_step <= 11'sd0;
      seek_left <= seek_count;
      emit_left <= emit_count;
      first_emit <= 1'b1;
    end else if (position_advance) begin
      position_major <= next_major;
      position_minor <= next_minor;
      position_error <= next_error;
      position_step <= next_step;
      if (seeking)
        seek_left <= seek_left - 10'd1;
      else
        emit_left <= emit_left - 10'd1;
      if (!seeking)
        first_emit <= 1'b0;
    end
  end

  // record the segment ends
  always @(posedge clk) begin
    if (emit_now & !emit_last & clearing & first_emit) begin
      first_x <= pixel_x[1][8:0];
      first_y <= pixel_y[1][8:0];
    end
  end

  always @(posedge clk) begin
    if (emit_now & !emit_last & clearing & (emit_left == 10'd1)) begin
      last_x <= pixel_x[1][8:0];
      last_y <= pixel_y[1][8:0];
    end
  end

  // track the window tags
  reg [2:0] window_valid;
  reg [11:0] window_tag [0:2];

  wire [2:0] slot_hit [0:2];
  wire [2:0] pixel_present;
  wire [1:0] slot_used;

  generate
    for (side = 0; side < 3; side = side + 1) begin : g_match
      assign slot_hit[side][0] = corridor_inside[side] & window_valid[0] & (window_tag[0] == corridor_tag[side]);
      assign slot_hit[side][1] = corridor_inside[side] & window_valid[1] & (window_tag[1] == corridor_tag[side]);
      assign slot_hit[side][2] = corridor_inside[side] & window_valid[2] & (window_tag[2] == corridor_tag[side]);
      assign pixel_present[side] = !corridor_inside[side] | (|slot_hit[side]);
    end
  endgenerate

  assign slot_used = slot_hit[0][1:0] | slot_hit[1][1:0] | slot_hit[2][1:0];

  // Fetch the first missing word into a slot that no pixel of this step
  // uses, to keep the words that the step still needs.
  wire missing = !(&pixel_present);
  wire [1:0] missing_side = !pixel_present[0] ? 2'd0 : (!pixel_present[1] ? 2'd1 : 2'd2);
  wire [1:0] victim = !slot_used[0] ? 2'd0 : (!slot_used[1] ? 2'd1 : 2'd2);

  assign read_request = corridor_valid & !corridor_end & missing & read_space;
  assign read_addr = corridor_tag[missing_side];
  assign read_slot = victim;

  wire read_taken = read_request & read_grant;

  always @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 3'b000;
    end else if (start) begin
      window_valid <= 3'b000;
    end else if (read_taken) begin
      window_valid[victim] <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (read_taken)
      window_tag[victim] <= read_addr;
  end

  // hand complete steps to the corridor queue
  wire [1:0] pixel_slot [0:2];

  generate
    for (side = 0; side < 3; side = side + 1) begin : g_slot
      assign pixel_slot[side] = {slot_hit[side][2], slot_hit[side][1]};
    end
  endgenerate

  assign step_push = corridor_valid & (corridor_end | !missing) & step_space;
  assign step_data = {corridor_end, corridor_fill, corridor_inside,
                      pixel_slot[2], pixel_slot[1], pixel_slot[0],
                      corridor_index[2], corridor_index[1], corridor_index[0]};

  always @(posedge clk) begin
    if (!rst_n) begin
      corridor_valid <= 1'b0;
    end else if (flush | start) begin
      corridor_valid <= 1'b0;
    end else if (corridor_ready) begin
      corridor_valid <= emit_now;
    end
  end

  always @(posedge clk) begin
    if (emit_now) begin
      corridor_end <= emit_last;
      corridor_inside <= emit_last ? 3'b000 : pixel_inside;
      corridor_tag[0] <= pixel_tag[0];
      corridor_tag[1] <= pixel_tag[1];
      corridor_tag[2] <= pixel_tag[2];
      corridor_index[0] <= pixel_index[0];
      corridor_index[1] <= pixel_index[1];
      corridor_index[2] <= pixel_index[2];
    end
  end

  always @(posedge clk) begin
    if (emit_now)
      corridor_fill <= 2'd0;
    else if (read_taken)
      corridor_fill <= corridor_fill + 2'd1;
  end
endmodule
