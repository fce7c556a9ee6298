// Keady-PPHT top level
module keady_ppht (
  input wire clk,
  input wire rst_n,
  input wire reg_clk,
  input wire reg_rst_n,
  input wire s_axis_tvalid,
  output wire s_axis_tready,
  input wire [63:0] s_axis_tdata,
  input wire s_axis_tlast,
  input wire s_axis_tuser,
  output wire m_axis_tvalid,
  input wire m_axis_tready,
  output wire [63:0] m_axis_tdata,
  output wire m_axis_tlast,
  input wire reg_req,
  input wire reg_we,
  input wire [11:0] reg_addr,
  input wire [31:0] reg_wdata,
  output wire reg_ack,
  output wire [31:0] reg_rdata,
  input wire scan_en,
  input wire [11:0] scan_in,
  output wire [11:0] scan_out
);

  localparam [3:0] RESET_HOLD = 4'd8;

  wire clk_reset_n;
  wire reg_reset_n;

  reg part_rst_n_q;
  reg [3:0] hold_count_q;
  reg hold_done_q;
  reg phase_q;

  // synchronize both resets
  // Either reset holds the reg_clk half, so reg_ack drops at once on rst_n too.
  ppht_reset_sync u_clk_reset_sync (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(scan_en),
    .rst_n_out(clk_reset_n)
  );

  ppht_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .arst_n(rst_n & reg_rst_n),
    .test_mode(scan_en),
    .rst_n_out(reg_reset_n)
  );

  // register the partition reset
  always @(posedge clk) begin
    part_rst_n_q <= clk_reset_n;
  end

  // count the reset hold
  always @(posedge clk) begin
    if (!clk_reset_n) begin
      hold_count_q <= 4'd0;
      hold_done_q <= 1'b0;
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
      if (!hold_done_q)
        hold_count_q <= hold_count_q + 4'd1;
      if (hold_count_q == RESET_HOLD - 4'd1)
        hold_done_q <= 1'b1;
    end
  end

  // cross the register port
  wire request_level;
  wire hold_we;
  wire [9:0] hold_addr;
  wire [31:0] hold_wdata;
  wire acknowledge_level;
  wire [31:0] register_read_data;
  wire reg_ack_raw;

  ppht_register_bridge u_register_bridge (
    .reg_clk(reg_clk),
    .reg_reset_n(reg_reset_n),
    .clk_reset_n(clk_reset_n),
    .test_mode(scan_en),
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

  wire [31:0] seed;
  wire [7:0] threshold_shadow;
  wire [9:0] min_length_shadow;
  wire [7:0] max_gap_shadow;
  wire [15:0] segment_count;
  wire [15:0] frame_count;

  wire frame_start;
  wire eof_push;
  wire eof_sent;
  wire edgel_found;
  wire edgel_overflow;
  wire vote_launch;
  wire unvote_launch;
  wire hit_taken;
  wire segment_queued;
  wire update_cycle;
  wire beat_dropped;
  wire [7:0] max_latency;
  wire loading;
  wire voting;
  wire walking;
  wire waiting;
  wire overflow;
  wire short_frame;
  wire long_frame;

  ppht_register_file u_register_file (
    .clk(clk),
    .rst_n(clk_reset_n),
    .request_level(request_level),
    .hold_we(hold_we),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .acknowledge_level(acknowledge_level),
    .read_data(register_read_data),
    .frame_start(frame_start),
    .frame_end(eof_push),
    .edgel_found(edgel_found),
    .edgel_overflow(edgel_overflow),
    .vote_launched(vote_launch),
    .unvote_launched(unvote_launch),
    .hit_taken(hit_taken),
    .segment_queued(segment_queued),
    .update_cycle(update_cycle),
    .beat_dropped(beat_dropped),
    .max_latency(max_latency),
    .status_loading(loading),
    .status_voting(voting),
    .status_walking(walking),
    .status_idle(waiting),
    .status_overflow(overflow),
    .status_short(short_frame),
    .status_long(long_frame),
    .seed(seed),
    .threshold_shadow(threshold_shadow),
    .min_length_shadow(min_length_shadow),
    .max_gap_shadow(max_gap_shadow),
    .segment_count(segment_count),
    .frame_count(frame_count)
  );

  // load the edge map
  wire s_axis_tready_raw;
  wire pm_wr_valid;
  wire pm_wr_ready;
  wire [11:0] pm_wr_addr;
  wire [127:0] pm_wr_data;
  wire load_write;
  wire [11:0] load_word;
  wire [35:0] load_wdata;
  wire load_done;
  wire [13:0] load_count;

  ppht_loader u_loader (
    .clk(clk),
    .rst_n(clk_reset_n),
    .scan_en(scan_en),
    .hold_done(hold_done_q),
    .frame_done(eof_sent),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready_raw),
    .pm_wr_valid(pm_wr_valid),
    .pm_wr_ready(pm_wr_ready),
    .pm_wr_addr(pm_wr_addr),
    .pm_wr_data(pm_wr_data),
    .pool_write(load_write),
    .pool_word(load_word),
    .pool_wdata(load_wdata),
    .loading(loading),
    .load_done(load_done),
    .load_count(load_count),
    .frame_start(frame_start),
    .waiting(waiting),
    .edgel_found(edgel_found),
    .edgel_overflow(edgel_overflow),
    .beat_dropped(beat_dropped),
    .short_frame(short_frame),
    .long_frame(long_frame),
    .overflow(overflow)
  );

  // store the edgel pool
  wire pool_access;
  wire pool_access_write;
  wire [11:0] pool_access_word;
  wire [35:0] pool_access_wdata;
  wire [35:0] pool_read_data;

  ppht_pool u_pool (
    .clk(clk),
    .rst_n(clk_reset_n),
    .scan_en(scan_en),
    .load_select(loading),
    .load_write(load_write),
    .load_word(load_word),
    .load_wdata(load_wdata),
    .access(pool_access),
    .access_write(pool_access_write),
    .access_word(pool_access_word),
    .access_wdata(pool_access_wdata),
    .read_data(pool_read_data)
  );

  // pop and launch
  wire ps_req_valid;
  wire ps_req_op;
  wire [8:0] ps_req_x;
  wire [8:0] ps_req_y;
  wire ps_rsp_valid;
  wire ps_rsp_hit;
  wire bc_valid;
  wire [1:0] bc_op;
  wire [8:0] bc_x;
  wire [8:0] bc_y;
  wire [8:0] vote_x;
  wire [8:0] vote_y;
  wire decision_valid;
  wire decision_hit;
  wire [7:0] decision_angle;
  wire [8:0] decision_x;
  wire [8:0] decision_y;
  wire decisions_pending;
  wire wk_start;
  wire [8:0] wk_x;
  wire [8:0] wk_y;
  wire [7:0] wk_angle;
  wire wk_busy;
  wire uv_valid;
  wire uv_ready;
  wire [8:0] uv_x;
  wire [8:0] uv_y;
  wire eof_space;

  ppht_dispatcher u_dispatcher (
    .clk(clk),
    .rst_n(clk_reset_n),
    .launch_phase(phase_q),
    .frame_start(frame_start),
    .seed(seed),
    .load_done(load_done),
    .load_count(load_count),
    .pool_access(pool_access),
    .pool_access_write(pool_access_write),
    .pool_access_word(pool_access_word),
    .pool_access_wdata(pool_access_wdata),
    .pool_read_data(pool_read_data),
    .ps_req_valid(ps_req_valid),
    .ps_req_op(ps_req_op),
    .ps_req_x(ps_req_x),
    .ps_req_y(ps_req_y),
    .ps_rsp_valid(ps_rsp_valid),
    .ps_rsp_hit(ps_rsp_hit),
    .bc_valid(bc_valid),
    .bc_op(bc_op),
    .bc_x(bc_x),
    .bc_y(bc_y),
    .vote_launch(vote_launch),
    .unvote_launch(unvote_launch),
    .vote_x(vote_x),
    .vote_y(vote_y),
    .decision_valid(decision_valid),
    .decision_hit(decision_hit),
    .decision_angle(decision_angle),
    .decision_x(decision_x),
    .decision_y(decision_y),
    .decisions_pending(decisions_pending),
    .wk_start(wk_start),
    .wk_x(wk_x),
    .wk_y(wk_y),
    .wk_angle(wk_angle),
    .wk_busy(wk_busy),
    .uv_valid(uv_valid),
    .uv_ready(uv_ready),
    .uv_x(uv_x),
    .uv_y(uv_y),
    .eof_push(eof_push),
    .eof_space(eof_space),
    .eof_sent(eof_sent),
    .voting(voting),
    .walking(walking),
    .hit_taken(hit_taken),
    .update_cycle(update_cycle)
  );

  // decide on the peaks
  wire [3:0] pk0_valid;
  wire [31:0] pk0_count;
  wire [31:0] pk0_angle;

  ppht_peak_station u_peak_station (
    .clk(clk),
    .rst_n(clk_reset_n),
    .frame_start(frame_start),
    .threshold(threshold_shadow),
    .launch(vote_launch),
    .launch_x(vote_x),
    .launch_y(vote_y),
    .pk_valid(pk0_valid),
    .pk_count(pk0_count),
    .pk_angle(pk0_angle),
    .decision_valid(decision_valid),
    .decision_hit(decision_hit),
    .decision_angle(decision_angle),
    .decision_x(decision_x),
    .decision_y(decision_y),
    .pending(decisions_pending),
    .max_latency(max_latency)
  );

  // queue the output beats
  wire sg_valid;
  wire sg_ready;
  wire [8:0] sg_x0;
  wire [8:0] sg_y0;
  wire [8:0] sg_x1;
  wire [8:0] sg_y1;
  wire [7:0] sg_angle;
  wire [9:0] sg_length;
  wire m_axis_tvalid_raw;
  wire [15:0] frames_after = frame_count + 16'd1;
  wire [63:0] eof_data = {1'b1, 28'd0, long_frame, short_frame, overflow, frames_after, segment_count};

  ppht_output_queue u_output_queue (
    .clk(clk),
    .rst_n(clk_reset_n),
    .sg_valid(sg_valid),
    .sg_ready(sg_ready),
    .sg_x0(sg_x0),
    .sg_y0(sg_y0),
    .sg_x1(sg_x1),
    .sg_y1(sg_y1),
    .sg_angle(sg_angle),
    .sg_length(sg_length),
    .eof_push(eof_push),
    .eof_data(eof_data),
    .eof_space(eof_space),
    .eof_sent(eof_sent),
    .segment_queued(segment_queued),
    .m_axis_tvalid(m_axis_tvalid_raw),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast)
  );

  // close the ports on reset
  assign s_axis_tready = s_axis_tready_raw & clk_reset_n;
  assign m_axis_tvalid = m_axis_tvalid_raw & clk_reset_n;
  assign reg_ack = reg_ack_raw & reg_reset_n;

  // stack the accumulator partitions
  wire clk1;
  wire clk2;
  wire clk3;
  wire rst1_n;
  wire rst2_n;
  wire rst3_n;
  wire [1:0] id1;
  wire [1:0] id2;
  wire [1:0] id3;
  wire scan_en1;
  wire scan_en2;
  wire scan_en3;
  wire bc1_valid;
  wire [1:0] bc1_op;
  wire [8:0] bc1_x;
  wire [8:0] bc1_y;
  wire bc2_valid;
  wire [1:0] bc2_op;
  wire [8:0] bc2_x;
  wire [8:0] bc2_y;
  wire bc3_valid;
  wire [1:0] bc3_op;
  wire [8:0] bc3_x;
  wire [8:0] bc3_y;
  wire [3:0] pk1_valid;
  wire [31:0] pk1_count;
  wire [31:0] pk1_angle;
  wire [3:0] pk2_valid;
  wire [31:0] pk2_count;
  wire [31:0] pk2_angle;
  wire [3:0] pk3_valid;
  wire [31:0] pk3_count;
  wire [31:0] pk3_angle;
  wire [5:0] scan_fwd1;
  wire [5:0] scan_fwd2;
  wire [5:0] scan_fwd3;
  wire [7:0] scan_out0;
  wire [7:0] scan_out1;
  wire [7:0] scan_out2;
  wire [7:0] scan_out3;

  ppht_accum u_accum0 (
    .clk(clk),
    .rst_n(part_rst_n_q),
    .clk_out(clk1),
    .rst_n_out(rst1_n),
    .bc_in_valid(bc_valid),
    .bc_in_op(bc_op),
    .bc_in_x(bc_x),
    .bc_in_y(bc_y),
    .bc_out_valid(bc1_valid),
    .bc_out_op(bc1_op),
    .bc_out_x(bc1_x),
    .bc_out_y(bc1_y),
    .pk_out_valid(pk0_valid),
    .pk_out_count(pk0_count),
    .pk_out_angle(pk0_angle),
    .pk_in_valid(pk1_valid[2:0]),
    .pk_in_count(pk1_count[23:0]),
    .pk_in_angle(pk1_angle[23:0]),
    .acc_id_in(2'd0),
    .acc_id_out(id1),
    .scan_en(scan_en),
    .scan_en_out(scan_en1),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out0),
    .scan_fwd_out(scan_fwd1),
    .scan_ret_in(scan_out1[5:0])
  );

  ppht_accum u_accum1 (
    .clk(clk1),
    .rst_n(rst1_n),
    .clk_out(clk2),
    .rst_n_out(rst2_n),
    .bc_in_valid(bc1_valid),
    .bc_in_op(bc1_op),
    .bc_in_x(bc1_x),
    .bc_in_y(bc1_y),
    .bc_out_valid(bc2_valid),
    .bc_out_op(bc2_op),
    .bc_out_x(bc2_x),
    .bc_out_y(bc2_y),
    .pk_out_valid(pk1_valid),
    .pk_out_count(pk1_count),
    .pk_out_angle(pk1_angle),
    .pk_in_valid(pk2_valid[2:0]),
    .pk_in_count(pk2_count[23:0]),
    .pk_in_angle(pk2_angle[23:0]),
    .acc_id_in(id1),
    .acc_id_out(id2),
    .scan_en(scan_en1),
    .scan_en_out(scan_en2),
    .scan_in({2'b00, scan_fwd1}),
    .scan_out(scan_out1),
    .scan_fwd_out(scan_fwd2),
    .scan_ret_in(scan_out2[5:0])
  );

  ppht_accum u_accum2 (
    .clk(clk2),
    .rst_n(rst2_n),
    .clk_out(clk3),
    .rst_n_out(rst3_n),
    .bc_in_valid(bc2_valid),
    .bc_in_op(bc2_op),
    .bc_in_x(bc2_x),
    .bc_in_y(bc2_y),
    .bc_out_valid(bc3_valid),
    .bc_out_op(bc3_op),
    .bc_out_x(bc3_x),
    .bc_out_y(bc3_y),
    .pk_out_valid(pk2_valid),
    .pk_out_count(pk2_count),
    .pk_out_angle(pk2_angle),
    .pk_in_valid(pk3_valid[2:0]),
    .pk_in_count(pk3_count[23:0]),
    .pk_in_angle(pk3_angle[23:0]),
    .acc_id_in(id2),
    .acc_id_out(id3),
    .scan_en(scan_en2),
    .scan_en_out(scan_en3),
    .scan_in({2'b00, scan_fwd2}),
    .scan_out(scan_out2),
    .scan_fwd_out(scan_fwd3),
    .scan_ret_in(scan_out3[5:0])
  );

  // u_accum3 has nothing above it, so its north inputs are tied low.
  ppht_accum u_accum3 (
    .clk(clk3),
    .rst_n(rst3_n),
    .clk_out(),
    .rst_n_out(),
    .bc_in_valid(bc3_valid),
    .bc_in_op(bc3_op),
    .bc_in_x(bc3_x),
    .bc_in_y(bc3_y),
    .bc_out_valid(),
    .bc_out_op(),
    .bc_out_x(),
    .bc_out_y(),
    .pk_out_valid(pk3_valid),
    .pk_out_count(pk3_count),
    .pk_out_angle(pk3_angle),
    .pk_in_valid(3'd0),
    .pk_in_count(24'd0),
    .pk_in_angle(24'd0),
    .acc_id_in(id3),
    .acc_id_out(),
    .scan_en(scan_en3),
    .scan_en_out(),
    .scan_in({2'b00, scan_fwd3}),
    .scan_out(scan_out3),
    .scan_fwd_out(),
    .scan_ret_in(6'd0)
  );

  // connect the walker
  ppht_walker u_walker (
    .clk(clk),
    .rst_n(part_rst_n_q),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .cfg_max_gap(max_gap_shadow),
    .cfg_min_length(min_length_shadow),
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
    .wk_start(wk_start),
    .wk_x(wk_x),
    .wk_y(wk_y),
    .wk_angle(wk_angle),
    .wk_busy(wk_busy),
    .uv_valid(uv_valid),
    .uv_ready(uv_ready),
    .uv_x(uv_x),
    .uv_y(uv_y),
    .sg_valid(sg_valid),
    .sg_ready(sg_ready),
    .sg_x0(sg_x0),
    .sg_y0(sg_y0),
    .sg_x1(sg_x1),
    .sg_y1(sg_y1),
    .sg_angle(sg_angle),
    .sg_length(sg_length)
  );

  // Own chains are stitched after placement, so they read low here.
  assign scan_out[7:0] = scan_out0;
  assign scan_out[10] = 1'b0;
  assign scan_out[11] = 1'b0;
endmodule
