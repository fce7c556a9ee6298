// Walker partition stand-in (unit test only)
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
  output reg ps_rsp_valid,
  output reg ps_rsp_hit,
  input wire wk_start,
  input wire [8:0] wk_x,
  input wire [8:0] wk_y,
  input wire [7:0] wk_angle,
  output reg wk_busy,
  output reg uv_valid,
  input wire uv_ready,
  output reg [8:0] uv_x,
  output reg [8:0] uv_y,
  output reg sg_valid,
  input wire sg_ready,
  output reg [8:0] sg_x0,
  output reg [8:0] sg_y0,
  output reg [8:0] sg_x1,
  output reg [8:0] sg_y1,
  output reg [7:0] sg_angle,
  output reg [9:0] sg_length
);

  // Pixel-state answers come back a fixed +ps_latency=N edges after the
  // top's request register loads (default 4, at least 2).
  integer ps_latency;
  integer now;
  integer i;
  integer slot;
  integer major_x;
  integer m0;
  integer n0;
  integer a_term;
  integer b_term;
  integer direction;
  integer k;
  integer k_lo;
  integer k_hi;
  integer gap;
  integer n;
  integer d;
  integer px;
  integer py;
  integer running;
  integer uv_total;
  integer uv_next;
  integer emit;
  integer length;
  integer hand_state;
  reg rst_q;
  reg [1:0] pixels [0:512 * 384 - 1];
  reg due_valid [0:63];
  reg due_hit [0:63];
  reg [8:0] uv_list_x [0:4095];
  reg [8:0] uv_list_y [0:4095];
  wire signed [12:0] cos_term;
  wire signed [12:0] sin_term;

  initial begin
    ps_latency = 4;
    if ($value$plusargs("ps_latency=%d", ps_latency))
      $display("walker stand-in: pixel-state latency %0d", ps_latency);
    if (ps_latency < 2)
      ps_latency = 2;
    now = 0;
    for (i = 0; i < 64; i = i + 1)
      due_valid[i] = 1'b0;
    for (i = 0; i < 512 * 384; i = i + 1)
      pixels[i] = 2'd0;
  end

  assign scan_out = 2'b00;
  assign pm_wr_ready = 1'b1;

  ppht_angle_table u_table (
    .angle(wk_angle),
    .cos_term(cos_term),
    .sin_term(sin_term)
  );

  function integer sign_of;
    input integer value;
    begin
      sign_of = (value > 0) ? 1 : ((value < 0) ? -1 : 0);
    end
  endfunction

  function integer abs_of;
    input integer value;
    begin
      abs_of = (value < 0) ? -value : value;
    end
  endfunction

  // find the line pixel
  function integer minor_at;
    input integer step;
    integer sgn;
    begin
      sgn = -sign_of(cos_term) * sign_of(sin_term);
      minor_at = n0 + sgn * sign_of(step) * ((2 * abs_of(step) * a_term + b_term) / (2 * b_term));
    end
  endfunction

  function integer in_image;
    input integer major;
    input integer minor;
    begin
      if (major_x != 0)
        in_image = (major >= 0 && major < 512 && minor >= 0 && minor < 384) ? 1 : 0;
      else
        in_image = (minor >= 0 && minor < 512 && major >= 0 && major < 384) ? 1 : 0;
    end
  endfunction

  function integer pixel_index;
    input integer major;
    input integer minor;
    begin
      if (major_x != 0)
        pixel_index = minor * 512 + major;
      else
        pixel_index = major * 512 + minor;
    end
  endfunction

  function integer corridor_hit;
    input integer step;
    integer c;
    integer hit;
    begin
      hit = 0;
      for (c = -1; c <= 1; c = c + 1) begin
        if (in_image(m0 + step, minor_at(step) + c) != 0) begin
          if (pixels[pixel_index(m0 + step, minor_at(step) + c)] == 2'd1 || pixels[pixel_index(m0 + step, minor_at(step) + c)] == 2'd2)
            hit = 1;
        end
      end
      corridor_hit = hit;
    end
  endfunction

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // serve the pixel map
  always @(posedge clk) begin
    now = now + 1;
    slot = now % 64;
    ps_rsp_valid <= due_valid[slot];
    ps_rsp_hit <= due_hit[slot];
    due_valid[slot] = 1'b0;
    if (rst_q && pm_wr_valid) begin
      for (i = 0; i < 64; i = i + 1)
        pixels[pm_wr_addr * 64 + i] = pm_wr_data[2 * i +: 2];
    end
    if (rst_q && ps_req_valid) begin
      slot = (now + ps_latency - 1) % 64;
      due_valid[slot] = 1'b1;
      due_hit[slot] = 1'b0;
      if (ps_req_op == 1'b0 && pixels[ps_req_y * 512 + ps_req_x] == 2'd1) begin
        pixels[ps_req_y * 512 + ps_req_x] = 2'd2;
        due_hit[slot] = 1'b1;
      end
      if (ps_req_op == 1'b1 && pixels[ps_req_y * 512 + ps_req_x] == 2'd2) begin
        pixels[ps_req_y * 512 + ps_req_x] = 2'd1;
        due_hit[slot] = 1'b1;
      end
    end
    if (!rst_q)
      ps_rsp_valid <= 1'b0;
  end

  // walk, then hand over results
  always @(posedge clk) begin
    if (!rst_q) begin
      wk_busy <= 1'b0;
      uv_valid <= 1'b0;
      sg_valid <= 1'b0;
      hand_state = 0;
    end else if (hand_state == 0) begin
      if (wk_start) begin
        major_x = (abs_of(sin_term) >= abs_of(cos_term)) ? 1 : 0;
        if (major_x != 0) begin
          m0 = wk_x;
          n0 = wk_y;
          b_term = abs_of(sin_term);
          a_term = abs_of(cos_term);
        end else begin
          m0 = wk_y;
          n0 = wk_x;
          b_term = abs_of(cos_term);
          a_term = abs_of(sin_term);
        end
        k_hi = 0;
        k_lo = 0;
        for (direction = 1; direction >= -1; direction = direction - 2) begin
          gap = 0;
          k = direction;
          running = 1;
          while (running != 0 && in_image(m0 + k, minor_at(k)) != 0) begin
            if (corridor_hit(k) != 0) begin
              if (direction > 0)
                k_hi = k;
              else
                k_lo = k;
              gap = 0;
            end else begin
              gap = gap + 1;
              if (gap > cfg_max_gap)
                running = 0;
            end
            k = k + direction;
          end
        end
        length = k_hi - k_lo + 1;
        emit = (length >= cfg_min_length) ? 1 : 0;
        uv_total = 0;
        for (k = k_lo; k <= k_hi; k = k + 1) begin
          n = minor_at(k);
          for (d = -1; d <= 1; d = d + 1) begin
            if (in_image(m0 + k, n + d) != 0) begin
              if (pixels[pixel_index(m0 + k, n + d)] != 2'd0) begin
                if (emit != 0 && pixels[pixel_index(m0 + k, n + d)] == 2'd2) begin
                  uv_list_x[uv_total] = (major_x != 0) ? m0 + k : n + d;
                  uv_list_y[uv_total] = (major_x != 0) ? n + d : m0 + k;
                  uv_total = uv_total + 1;
                end
                pixels[pixel_index(m0 + k, n + d)] = 2'd0;
              end
            end
          end
        end
        px = (major_x != 0) ? m0 + k_lo : minor_at(k_lo);
        py = (major_x != 0) ? minor_at(k_lo) : m0 + k_lo;
        sg_x0 <= px[8:0];
        sg_y0 <= py[8:0];
        px = (major_x != 0) ? m0 + k_hi : minor_at(k_hi);
        py = (major_x != 0) ? minor_at(k_hi) : m0 + k_hi;
        sg_x1 <= px[8:0];
        sg_y1 <= py[8:0];
        sg_angle <= wk_angle;
        sg_length <= length[9:0];
        wk_busy <= 1'b1;
        uv_next = 0;
        hand_state = 1;
      end
    end else if (hand_state == 1) begin
      if (uv_valid && uv_ready)
        uv_next = uv_next + 1;
      if (uv_next < uv_total) begin
        uv_valid <= 1'b1;
        uv_x <= uv_list_x[uv_next];
        uv_y <= uv_list_y[uv_next];
      end else begin
        uv_valid <= 1'b0;
        sg_valid <= (emit != 0);
        hand_state = 2;
      end
    end else if (hand_state == 2) begin
      if (!sg_valid || sg_ready) begin
        sg_valid <= 1'b0;
        wk_busy <= 1'b0;
        hand_state = 0;
      end
    end
  end
endmodule
