// Corridor test and clear
module ppht_walker_corridor (
  input wire clk,
  input wire rst_n,
  input wire scan_en,

  input wire start,
  input wire clearing,
  input wire emit,
  input wire [7:0] max_gap,
  input wire flush,

  input wire step_push,
  input wire [29:0] step_data,
  output wire step_space,

  input wire read_request,
  input wire [11:0] read_addr,
  input wire [1:0] read_slot,
  output wire read_grant,
  output wire read_space,

  output reg walk_req_valid,
  output reg walk_req_clear,
  output reg [11:0] walk_req_addr,
  output reg [5:0] walk_req_index,
  input wire walk_req_accept,

  input wire walk_rsp_read,
  input wire walk_rsp_clear,
  input wire [63:0] walk_rsp_nonzero,
  input wire [1:0] walk_rsp_state,
  input wire [11:0] walk_rsp_addr,
  input wire [5:0] walk_rsp_index,

  output reg direction_done,
  output reg [9:0] last_hit,
  output wire pass_done,
  output wire quiet,

  input wire [2:0] unvote_count,
  output wire unvote_push,
  output wire [8:0] unvote_x,
  output wire [8:0] unvote_y
);

  // queue the steps
  reg [29:0] step_entry [0:3];
  reg [2:0] step_count;

  wire [29:0] head = step_entry[0];
  wire head_end = head[29];
  wire [1:0] head_fill = head[28:27];
  wire [2:0] head_inside = head[26:24];
  wire [1:0] head_slot [0:2];
  wire [5:0] head_index [0:2];

  assign head_slot[0] = head[19:18];
  assign head_slot[1] = head[21:20];
  assign head_slot[2] = head[23:22];
  assign head_index[0] = head[5:0];
  assign head_index[1] = head[11:6];
  assign head_index[2] = head[17:12];

  assign step_space = step_count != 3'd4;

  // queue the fetched words
  wire [77:0] response_entry [0:3];
  reg [1:0] response_write_ptr;
  reg [1:0] response_read_ptr;
  reg [2:0] response_count;
  reg [2:0] reads_outstanding;
  reg [2:0] clears_outstanding;

  wire [77:0] response_head = response_entry[response_read_ptr];
  wire response_push = walk_rsp_read & !flush;

  wire [3:0] read_load_total = {1'b0, response_count} + {1'b0, reads_outstanding};
  wire [3:0] clear_load_total = {1'b0, unvote_count} + {1'b0, clears_outstanding};

  assign read_space = read_load_total < 4'd4;

  wire [3:0] response_clock;

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_response
      ppht_clock_gate u_response_gate (
        .clk(clk),
        .enable(response_push & (response_write_ptr == entry)),
        .test_enable(scan_en),
        .gated_clk(response_clock[entry])
      );

      reg [77:0] word;

      always @(posedge response_clock[entry]) begin
        word <= {walk_rsp_nonzero, walk_rsp_addr, walk_rsp_index[1:0]};
      end

      assign response_entry[entry] = word;
    end
  endgenerate

  // fill the window, test the head
  reg [1:0] fills_done;
  reg check_valid;

  wire head_valid = step_count != 3'd0;
  wire filling = head_valid & (fills_done != head_fill);
  wire fill_now = filling & (response_count != 3'd0) & !flush;
  wire check_ready;
  wire evaluate = head_valid & !filling & check_ready & !flush;

  wire [63:0] window_nonzero [0:2];
  wire [11:0] window_tag [0:2];
  wire [2:0] window_clock;

  genvar slot;
  generate
    for (slot = 0; slot < 3; slot = slot + 1) begin : g_window
      ppht_clock_gate u_window_gate (
        .clk(clk),
        .enable(fill_now & (response_head[1:0] == slot)),
        .test_enable(scan_en),
        .gated_clk(window_clock[slot])
      );

      reg [63:0] nonzero;
      reg [11:0] tag;

      always @(posedge window_clock[slot]) begin
        nonzero <= response_head[77:14];
        tag <= response_head[13:2];
      end

      assign window_nonzero[slot] = nonzero;
      assign window_tag[slot] = tag;
    end
  endgenerate

  // look up the three corridor pixels
  wire [2:0] pixel_nonzero;
  wire [63:0] pixel_word [0:2];
  wire [11:0] slot_tag [0:2];

  genvar side;
  generate
    for (side = 0; side < 3; side = side + 1) begin : g_lookup
      assign pixel_word[side] = head_slot[side][1] ? window_nonzero[2] : (head_slot[side][0] ? window_nonzero[1] : window_nonzero[0]);
      assign pixel_nonzero[side] = head_inside[side] & pixel_word[side][head_index[side]];
      assign slot_tag[side] = head_slot[side][1] ? window_tag[2] : (head_slot[side][0] ? window_tag[1] : window_tag[0]);
    end
  endgenerate

  // update the queue counts
  always @(posedge clk) begin
    if (!rst_n | flush) begin
      step_count <= 3'd0;
      fills_done <= 2'd0;
      response_write_ptr <= 2'd0;
      response_read_ptr <= 2'd0;
      response_count <= 3'd0;
    end else begin
      step_count <= step_count + {2'b00, step_push} - {2'b00, evaluate};
      if (evaluate)
        fills_done <= 2'd0;
      else if (fill_now)
        fills_done <= fills_done + 2'd1;
      if (response_push)
        response_write_ptr <= response_write_ptr + 2'd1;
      if (fill_now)
        response_read_ptr <= response_read_ptr + 2'd1;
      response_count <= response_count + {2'b00, response_push} - {2'b00, fill_now};
    end
  end

  // The step queue shifts on a pop to keep its head in entry 0, where it
  // needs no read multiplexer.
  wire [2:0] step_kept = step_count - {2'b00, evaluate};

  genvar place;
  generate
    for (place = 0; place < 4; place = place + 1) begin : g_step
      wire write_here = step_push & (step_kept == place);
      wire shift_here = evaluate & (place < 3);

      always @(posedge clk) begin
        if (write_here)
          step_entry[place] <= step_data;
        else if (shift_here)
          step_entry[place] <= step_entry[(place + 1) % 4];
      end
    end
  endgenerate

  // hold the step under check
  reg check_end;
  reg [2:0] check_pending;
  reg [11:0] check_tag [0:2];
  reg [5:0] check_index [0:2];

  // Clears issue in corridor order, and only while the un-vote queue has
  // room for all results still to come.
  wire clear_credit = clear_load_total < 4'd4;
  wire clear_wanted = clearing & check_valid & (check_pending != 3'b000) & clear_credit;
  wire request_free = !walk_req_valid | walk_req_accept;
  wire clear_issue = clear_wanted & request_free;
  wire [1:0] clear_side = check_pending[0] ? 2'd0 : (check_pending[1] ? 2'd1 : 2'd2);
  wire [2:0] clear_bit = check_pending[0] ? 3'b001 : (check_pending[1] ? 3'b010 : 3'b100);
  wire [2:0] pending_next = clear_issue ? (check_pending & ~clear_bit) : check_pending;

  assign check_ready = !check_valid | !clearing | (pending_next == 3'b000);
  assign read_grant = request_free & !clear_wanted & !flush;

  wire read_load = read_request & read_grant;

  always @(posedge clk) begin
    if (!rst_n | flush)
      check_valid <= 1'b0;
    else if (check_ready)
      check_valid <= evaluate;
  end

  always @(posedge clk) begin
    if (evaluate) begin
      check_end <= head_end;
      check_pending <= clearing ? pixel_nonzero : 3'b000;
      check_tag[0] <= slot_tag[0];
      check_tag[1] <= slot_tag[1];
      check_tag[2] <= slot_tag[2];
      check_index[0] <= head_index[0];
      check_index[1] <= head_index[1];
      check_index[2] <= head_index[2];
    end else begin
      check_pending <= pending_next;
    end
  end

  // count hits and gaps
  reg [2:0] check_hit;
  reg [9:0] steps;
  reg [8:0] gap;
  reg stopped;

  always @(posedge clk) begin
    if (evaluate)
      check_hit <= pixel_nonzero;
  end

  wire check_step = check_valid & !clearing & !stopped;
  wire step_hit = |check_hit;
  wire gap_exceeded = gap >= {1'b0, max_gap};

  always @(posedge clk) begin
    if (!rst_n | start) begin
      steps <= 10'd0;
      gap <= 9'd0;
      last_hit <= 10'd0;
      stopped <= 1'b0;
      direction_done <= 1'b0;
    end else if (check_step) begin
      if (check_end) begin
        stopped <= 1'b1;
        direction_done <= 1'b1;
      end else begin
        steps <= steps + 10'd1;
        if (step_hit) begin
          gap <= 9'd0;
          last_hit <= steps + 10'd1;
        end else if (gap_exceeded) begin
          stopped <= 1'b1;
          direction_done <= 1'b1;
        end else begin
          gap <= gap + 9'd1;
        end
      end
    end
  end

  // detect the end of clearing
  reg end_seen;

  always @(posedge clk) begin
    if (!rst_n | start)
      end_seen <= 1'b0;
    else if (clearing & check_valid & check_end)
      end_seen <= 1'b1;
  end

  assign quiet = (reads_outstanding == 3'd0) & (clears_outstanding == 3'd0) & !walk_req_valid;
  assign pass_done = end_seen & quiet;

  // load the walker request
  always @(posedge clk) begin
    if (!rst_n)
      walk_req_valid <= 1'b0;
    else
      walk_req_valid <= clear_issue | read_load | (walk_req_valid & !walk_req_accept);
  end

  always @(posedge clk) begin
    if (clear_issue) begin
      walk_req_clear <= 1'b1;
      walk_req_addr <= check_tag[clear_side];
      walk_req_index <= check_index[clear_side];
    end else if (read_load) begin
      walk_req_clear <= 1'b0;
      walk_req_addr <= read_addr;
      walk_req_index <= {4'd0, read_slot};
    end
  end

  // count requests in flight
  reg clear_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      reads_outstanding <= 3'd0;
      clears_outstanding <= 3'd0;
    end else begin
      reads_outstanding <= reads_outstanding + {2'b00, read_load} - {2'b00, walk_rsp_read};
      clears_outstanding <= clears_outstanding + {2'b00, clear_issue} - {2'b00, clear_done};
    end
  end

  // register each clear result
  reg clear_voted;
  reg [8:0] clear_x;
  reg [8:0] clear_y;

  always @(posedge clk) begin
    if (!rst_n)
      clear_done <= 1'b0;
    else
      clear_done <= walk_rsp_clear;
  end

  always @(posedge clk) begin
    if (walk_rsp_clear) begin
      clear_voted <= walk_rsp_state == 2'b10;
      clear_x <= {walk_rsp_addr[2:0], walk_rsp_index};
      clear_y <= walk_rsp_addr[11:3];
    end
  end

  // un-vote pixels that had voted
  assign unvote_push = clear_done & clear_voted & emit;
  assign unvote_x = clear_x;
  assign unvote_y = clear_y;
endmodule
