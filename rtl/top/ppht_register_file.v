// Register file, clk half of the register port
module ppht_register_file (
  input wire clk,
  input wire rst_n,
  input wire request_level,
  input wire hold_we,
  input wire [9:0] hold_addr,
  input wire [31:0] hold_wdata,
  output wire acknowledge_level,
  output wire [31:0] read_data,
  input wire frame_start,
  input wire frame_end,
  input wire edgel_found,
  input wire edgel_overflow,
  input wire vote_launched,
  input wire unvote_launched,
  input wire hit_taken,
  input wire segment_queued,
  input wire update_cycle,
  input wire beat_dropped,
  input wire [7:0] max_latency,
  input wire status_loading,
  input wire status_voting,
  input wire status_walking,
  input wire status_idle,
  input wire status_overflow,
  input wire status_short,
  input wire status_long,
  output wire [31:0] seed,
  output wire [7:0] threshold_shadow,
  output wire [9:0] min_length_shadow,
  output wire [7:0] max_gap_shadow,
  output wire [15:0] segment_count,
  output wire [15:0] frame_count
);

  localparam [31:0] ID_VALUE = 32'h50504854;

  reg acknowledge_q;
  reg [31:0] read_data_q;
  reg [7:0] threshold_q;
  reg [9:0] min_length_q;
  reg [7:0] max_gap_q;
  reg [31:0] seed_q;
  reg [7:0] threshold_shadow_q;
  reg [9:0] min_length_shadow_q;
  reg [7:0] max_gap_shadow_q;
  reg counting_q;
  reg [31:0] read_value;

  wire request_seen;
  wire [31:0] edgels_value;
  wire [31:0] overflow_value;
  wire [31:0] votes_value;
  wire [31:0] unvotes_value;
  wire [31:0] hits_value;
  wire [31:0] segments_value;
  wire [31:0] cycles_value;
  wire [31:0] update_cycles_value;
  wire [31:0] frames_value;
  wire [31:0] dropped_value;

  // synchronize the request
  ppht_sync2 u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_level),
    .q(request_seen)
  );

  // access once per request
  wire access = request_seen & ~acknowledge_q;

  always @(posedge clk) begin
    if (!rst_n)
      acknowledge_q <= 1'b0;
    else if (access)
      acknowledge_q <= 1'b1;
    else if (!request_seen)
      acknowledge_q <= 1'b0;
  end

  // select the read data
  wire [31:0] status_value = {25'd0, status_long, status_short, status_overflow, status_idle, status_walking, status_voting, status_loading};

  always @(*) begin
    case (hold_addr)
      10'h000: read_value = ID_VALUE;
      10'h001: read_value = status_value;
      10'h004: read_value = {24'd0, threshold_q};
      10'h005: read_value = {22'd0, min_length_q};
      10'h006: read_value = {24'd0, max_gap_q};
      10'h007: read_value = seed_q;
      10'h008: read_value = edgels_value;
      10'h009: read_value = overflow_value;
      10'h00a: read_value = votes_value;
      10'h00b: read_value = unvotes_value;
      10'h00c: read_value = hits_value;
      10'h00d: read_value = segments_value;
      10'h00e: read_value = cycles_value;
      10'h00f: read_value = update_cycles_value;
      10'h010: read_value = {24'd0, max_latency};
      10'h011: read_value = frames_value;
      10'h012: read_value = dropped_value;
      default: read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (access)
      read_data_q <= read_value;
  end

  // write the registers
  always @(posedge clk) begin
    if (!rst_n) begin
      threshold_q <= 8'd20;
      min_length_q <= 10'd16;
      max_gap_q <= 8'd3;
      seed_q <= 32'd1;
    end else if (access && hold_we) begin
      case (hold_addr)
        10'h004: threshold_q <= hold_wdata[7:0];
        10'h005: min_length_q <= hold_wdata[9:0];
        10'h006: max_gap_q <= hold_wdata[7:0];
        10'h007: seed_q <= hold_wdata;
        default: ;
      endcase
    end
  end

  // Shadows load at the first beat of a frame. The seed needs none, since
  // the dispatcher loads its LFSR from it at that same edge.
  always @(posedge clk) begin
    if (!rst_n) begin
      threshold_shadow_q <= 8'd20;
      min_length_shadow_q <= 10'd16;
      max_gap_shadow_q <= 8'd3;
    end else if (frame_start) begin
      threshold_shadow_q <= threshold_q;
      min_length_shadow_q <= min_length_q;
      max_gap_shadow_q <= max_gap_q;
    end
  end

  // open the counting window
  always @(posedge clk) begin
    if (!rst_n)
      counting_q <= 1'b0;
    else if (frame_start)
      counting_q <= 1'b1;
    else if (frame_end)
      counting_q <= 1'b0;
  end

  // count frame events
  ppht_event_counter u_edgels (
    .clk(clk),
    .rst_n(rst_n),
    .clear(frame_start),
    .increment(edgel_found),
    .value(edgels_value)
  );

  ppht_event_counter u_overflow (
    .clk(clk),
    .rst_n(rst_n),
    .clear(frame_start),
    .increment(edgel_overflow),
    .value(overflow_value)
  );

  ppht_event_counter u_votes (
    .clk(clk),
    .rst_n(rst_n),
    .clear(frame_start),
    .increment(vote_launched),
    .value(votes_value)
  );

  ppht_event_counter u_unvotes (
    .clk(clk),
    .rst_n(rst_n),
    .clear(frame_start),
    .increment(unvote_launched),
    .value(unvotes_value)
  );

  ppht_event_counter u_hits (
    .clk(clk),
    .rst_n(rst_n),
    .clear(frame_start),
    .increment(hit_taken),
    .value(hits_value)
  );

  ppht_event_counter u_segments (
    .clk(clk),
    .rst_n(rst_n),
    .clear(frame_start),
    .increment(segment_queued),
    .value(segments_value)
  );

  ppht_event_counter u_cycles (
    .clk(clk),
    .rst_n(rst_n),
    .clear(frame_start),
    .increment(counting_q),
    .value(cycles_value)
  );

  ppht_event_counter u_update_cycles (
    .clk(clk),
    .rst_n(rst_n),
    .clear(frame_start),
    .increment(counting_q & update_cycle),
    .value(update_cycles_value)
  );

  ppht_event_counter u_frames (
    .clk(clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .increment(frame_end),
    .value(frames_value)
  );

  ppht_event_counter u_dropped (
    .clk(clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .increment(beat_dropped),
    .value(dropped_value)
  );

  assign acknowledge_level = acknowledge_q;
  assign read_data = read_data_q;
  assign seed = seed_q;
  assign threshold_shadow = threshold_shadow_q;
  assign min_length_shadow = min_length_shadow_q;
  assign max_gap_shadow = max_gap_shadow_q;
  assign segment_count = segments_value[15:0];
  assign frame_count = frames_value[15:0];
endmodule
