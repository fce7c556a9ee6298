// Edge map loader
module ppht_loader (
  input wire clk,
  input wire rst_n,
  input wire scan_en,
  input wire hold_done,
  input wire frame_done,
  input wire s_axis_tvalid,
  input wire [63:0] s_axis_tdata,
  input wire s_axis_tlast,
  input wire s_axis_tuser,
  output wire s_axis_tready,
  output wire pm_wr_valid,
  input wire pm_wr_ready,
  output wire [11:0] pm_wr_addr,
  output wire [127:0] pm_wr_data,
  output wire pool_write,
  output wire [11:0] pool_word,
  output wire [35:0] pool_wdata,
  output wire loading,
  output wire load_done,
  output wire [13:0] load_count,
  output wire frame_start,
  output wire waiting,
  output wire edgel_found,
  output wire edgel_overflow,
  output wire beat_dropped,
  output wire short_frame,
  output wire long_frame,
  output wire overflow
);

  localparam [11:0] LAST_BEAT = 12'd3071;
  localparam [1:0] IN_IDLE = 2'd0;
  localparam [1:0] IN_FRAME = 2'd1;
  localparam [1:0] IN_TAIL = 2'd2;
  localparam [1:0] IN_WAIT = 2'd3;

  integer i;

  reg [1:0] in_state_q;
  reg [1:0] in_state_d;
  reg [11:0] in_beat_q;
  reg frame_busy_q;
  reg tready_q;
  reg short_q;
  reg long_q;
  reg overflow_q;
  reg frame_start_q;
  reg dropped_q;

  reg [63:0] fifo_data_q [0:1];
  reg fifo_last_q [0:1];
  reg fifo_write_q;
  reg fifo_read_q;
  reg [1:0] fifo_count_q;

  reg active_q;
  reg [11:0] word_q;
  reg words_done_q;
  reg fill_q;
  reg pm_valid_q;
  reg [11:0] pm_addr_q;
  reg [127:0] pm_data_q;

  reg [63:0] compact_bits_q;
  reg [11:0] compact_word_q;
  reg compact_busy_q;
  reg edgel_valid_q;
  reg [8:0] edgel_x_q;
  reg [8:0] edgel_y_q;

  reg [13:0] count_q;
  reg [17:0] pair_q;
  reg pool_valid_q;
  reg [11:0] pool_word_q;
  reg [35:0] pool_data_q;

  wire input_clk;
  wire load_clk;

  // gate the buffers
  ppht_clock_gate u_input_gate (
    .clk(clk),
    .enable(tready_q),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  ppht_clock_gate u_load_gate (
    .clk(clk),
    .enable(active_q),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  // classify accepted beats
  wire accept = s_axis_tvalid & tready_q;
  wire starting = accept & (in_state_q == IN_IDLE) & s_axis_tuser;
  wire in_frame = accept & (in_state_q == IN_FRAME);
  wire at_last_beat = (in_state_q == IN_FRAME) & (in_beat_q == LAST_BEAT);
  wire data_beat = starting | in_frame;
  wire idle_drop = accept & (in_state_q == IN_IDLE) & ~s_axis_tuser;
  wire tail_drop = accept & (in_state_q == IN_TAIL);

  always @(*) begin
    in_state_d = in_state_q;
    case (in_state_q)
      IN_IDLE: begin
        if (starting)
          in_state_d = s_axis_tlast ? IN_WAIT : IN_FRAME;
      end
      IN_FRAME: begin
        if (accept && s_axis_tlast)
          in_state_d = IN_WAIT;
        else if (accept && at_last_beat)
          in_state_d = IN_TAIL;
      end
      IN_TAIL: begin
        if (accept && s_axis_tlast)
          in_state_d = IN_WAIT;
      end
      default: begin
        if (!frame_busy_q)
          in_state_d = IN_IDLE;
      end
    endcase
  end

  // count buffer entries
  wire fifo_push = data_beat;
  wire take;
  wire fifo_pop = take & ~fill_q;
  wire [1:0] fifo_count_d = fifo_count_q + {1'b0, fifo_push} - {1'b0, fifo_pop};
  wire accepting_state = (in_state_d == IN_IDLE) | (in_state_d == IN_FRAME) | (in_state_d == IN_TAIL);

  // Ready is registered, so it looks one beat ahead: it stays high only if
  // the buffer keeps a free entry after this edge.
  always @(posedge clk) begin
    if (!rst_n) begin
      in_state_q <= IN_IDLE;
      in_beat_q <= 12'd0;
      frame_busy_q <= 1'b0;
      tready_q <= 1'b0;
      fifo_write_q <= 1'b0;
      fifo_read_q <= 1'b0;
      fifo_count_q <= 2'd0;
    end else begin
      in_state_q <= in_state_d;
      tready_q <= hold_done & accepting_state & (fifo_count_d != 2'd2);
      fifo_count_q <= fifo_count_d;
      if (accept)
        in_beat_q <= (in_state_q == IN_IDLE) ? 12'd1 : in_beat_q + 12'd1;
      if (starting)
        frame_busy_q <= 1'b1;
      else if (frame_done)
        frame_busy_q <= 1'b0;
      if (fifo_push)
        fifo_write_q <= ~fifo_write_q;
      if (fifo_pop)
        fifo_read_q <= ~fifo_read_q;
    end
  end

  // The free entry takes the port data on every ready cycle, so the wide
  // write enable does not wait for tvalid. Only a push moves the pointer.
  always @(posedge input_clk) begin
    fifo_data_q[fifo_write_q] <= s_axis_tdata;
    fifo_last_q[fifo_write_q] <= s_axis_tlast | at_last_beat;
  end

  // Frame start and drops leave as registered pulses, one edge after the
  // beat, to keep the s_axis input paths short.
  always @(posedge clk) begin
    if (!rst_n) begin
      frame_start_q <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      frame_start_q <= starting;
      dropped_q <= idle_drop | tail_drop;
    end
  end

  // set the frame flags
  always @(posedge clk) begin
    if (!rst_n) begin
      short_q <= 1'b0;
      long_q <= 1'b0;
      overflow_q <= 1'b0;
    end else if (starting) begin
      short_q <= s_axis_tlast;
      long_q <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      if (in_frame && s_axis_tlast && !at_last_beat)
        short_q <= 1'b1;
      if (in_frame && at_last_beat && !s_axis_tlast)
        long_q <= 1'b1;
      if (edgel_overflow)
        overflow_q <= 1'b1;
    end
  end

  // send pixel-map words
  // After an early tlast the remaining words go out empty.
  wire [63:0] fifo_head = fifo_data_q[fifo_read_q];
  wire fifo_head_last = fifo_last_q[fifo_read_q];
  wire [63:0] compact_less = compact_bits_q - 64'd1;
  wire [63:0] compact_lowest = compact_bits_q & ~compact_less;
  wire [63:0] compact_rest = compact_bits_q & compact_less;
  wire compact_last = (compact_rest == 64'd0);
  wire compact_free = ~compact_busy_q | compact_last;
  wire source_ready = fill_q | (fifo_count_q != 2'd0);
  wire pm_free = ~pm_valid_q | pm_wr_ready;
  assign take = active_q & ~words_done_q & source_ready & pm_free & compact_free;
  wire [63:0] take_bits = fill_q ? 64'd0 : fifo_head;
  wire finish_early = ~fill_q & fifo_head_last & (word_q != LAST_BEAT);

  always @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      word_q <= 12'd0;
      words_done_q <= 1'b0;
      fill_q <= 1'b0;
      pm_valid_q <= 1'b0;
      compact_busy_q <= 1'b0;
      edgel_valid_q <= 1'b0;
    end else begin
      if (frame_start_q) begin
        active_q <= 1'b1;
        word_q <= 12'd0;
        words_done_q <= 1'b0;
        fill_q <= 1'b0;
      end else begin
        if (load_done)
          active_q <= 1'b0;
        if (take) begin
          word_q <= word_q + 12'd1;
          if (word_q == LAST_BEAT)
            words_done_q <= 1'b1;
          if (finish_early)
            fill_q <= 1'b1;
        end
      end
      if (take)
        pm_valid_q <= 1'b1;
      else if (pm_wr_ready)
        pm_valid_q <= 1'b0;
      if (take)
        compact_busy_q <= (take_bits != 64'd0);
      else if (compact_last)
        compact_busy_q <= 1'b0;
      edgel_valid_q <= compact_busy_q;
    end
  end

  // encode the lowest edgel
  wire [5:0] compact_position;
  assign compact_position[0] = |(compact_lowest & 64'haaaaaaaaaaaaaaaa);
  assign compact_position[1] = |(compact_lowest & 64'hcccccccccccccccc);
  assign compact_position[2] = |(compact_lowest & 64'hf0f0f0f0f0f0f0f0);
  assign compact_position[3] = |(compact_lowest & 64'hff00ff00ff00ff00);
  assign compact_position[4] = |(compact_lowest & 64'hffff0000ffff0000);
  assign compact_position[5] = |(compact_lowest & 64'hffffffff00000000);

  // load word and compactor
  always @(posedge load_clk) begin
    if (take) begin
      pm_addr_q <= word_q;
      for (i = 0; i < 64; i = i + 1)
        pm_data_q[2 * i] <= take_bits[i];
      for (i = 0; i < 64; i = i + 1)
        pm_data_q[2 * i + 1] <= 1'b0;
      compact_bits_q <= take_bits;
      compact_word_q <= word_q;
    end else if (compact_busy_q) begin
      compact_bits_q <= compact_rest;
    end
    edgel_x_q <= {compact_word_q[2:0], compact_position};
    edgel_y_q <= compact_word_q[11:3];
  end

  // append to the pool
  // Every edgel writes its whole word, so the even entry is kept in a register.
  wire pool_full = count_q[13];
  wire append = edgel_valid_q & ~pool_full;
  wire [17:0] entry = {edgel_y_q, edgel_x_q};

  always @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 14'd0;
      pool_valid_q <= 1'b0;
    end else begin
      if (frame_start_q)
        count_q <= 14'd0;
      else if (append)
        count_q <= count_q + 14'd1;
      pool_valid_q <= append;
    end
  end

  always @(posedge load_clk) begin
    if (append) begin
      pool_word_q <= count_q[12:1];
      if (count_q[0])
        pool_data_q <= {entry, pair_q};
      else
        pool_data_q <= {18'd0, entry};
      if (!count_q[0])
        pair_q <= entry;
    end
  end

  assign load_done = active_q & words_done_q & ~pm_valid_q & ~compact_busy_q & ~edgel_valid_q & ~pool_valid_q;

  assign s_axis_tready = tready_q;
  assign pm_wr_valid = pm_valid_q;
  assign pm_wr_addr = pm_addr_q;
  assign pm_wr_data = pm_data_q;
  assign pool_write = pool_valid_q;
  assign pool_word = pool_word_q;
  assign pool_wdata = pool_data_q;
  assign loading = active_q;
  assign load_count = count_q;
  assign frame_start = frame_start_q;
  assign waiting = (in_state_q == IN_IDLE);
  assign edgel_found = edgel_valid_q;
  assign edgel_overflow = edgel_valid_q & pool_full;
  assign beat_dropped = dropped_q;
  assign short_frame = short_q;
  assign long_frame = long_q;
  assign overflow = overflow_q;
endmodule
