// Peak station and threshold decision
module ppht_peak_station (
  input wire clk,
  input wire rst_n,
  input wire frame_start,
  input wire [7:0] threshold,
  input wire launch,
  input wire [8:0] launch_x,
  input wire [8:0] launch_y,
  input wire [3:0] pk_valid,
  input wire [31:0] pk_count,
  input wire [31:0] pk_angle,
  output wire decision_valid,
  output wire decision_hit,
  output wire [7:0] decision_angle,
  output wire [8:0] decision_x,
  output wire [8:0] decision_y,
  output wire pending,
  output wire [7:0] max_latency
);

  reg ch0_valid_a_q;
  reg ch0_valid_b_q;
  reg ch0_valid_c_q;
  reg [15:0] ch0_a_q;
  reg [15:0] ch0_b_q;
  reg [15:0] ch0_c_q;
  reg [15:0] ch1_a_q;
  reg [15:0] ch1_b_q;
  reg [15:0] ch2_a_q;

  reg station_valid_q;
  reg [7:0] station_count_q [0:3];
  reg [7:0] station_angle_q [0:3];

  reg decision_valid_q;
  reg decision_hit_q;
  reg [7:0] decision_angle_q;
  reg [8:0] decision_x_q;
  reg [8:0] decision_y_q;
  reg [7:0] max_latency_q;
  reg latency_valid_q;
  reg [7:0] latency_q;

  reg [7:0] stamp_q;
  reg [8:0] fifo_x_q [0:3];
  reg [8:0] fifo_y_q [0:3];
  reg [7:0] fifo_stamp_q [0:3];
  reg [1:0] fifo_write_q;
  reg [1:0] fifo_read_q;
  reg [2:0] fifo_count_q;

  // align the four channels
  // Channel c arrives at L+16+c, and all four meet in the station at L+20.
  always @(posedge clk) begin
    if (!rst_n) begin
      ch0_valid_a_q <= 1'b0;
      ch0_valid_b_q <= 1'b0;
      ch0_valid_c_q <= 1'b0;
      station_valid_q <= 1'b0;
    end else begin
      ch0_valid_a_q <= pk_valid[0];
      ch0_valid_b_q <= ch0_valid_a_q;
      ch0_valid_c_q <= ch0_valid_b_q;
      station_valid_q <= ch0_valid_c_q;
    end
  end

  // zero the absent channels
  always @(posedge clk) begin
    ch0_a_q <= pk_valid[0] ? {pk_angle[7:0], pk_count[7:0]} : 16'd0;
    ch0_b_q <= ch0_a_q;
    ch0_c_q <= ch0_b_q;
    ch1_a_q <= pk_valid[1] ? {pk_angle[15:8], pk_count[15:8]} : 16'd0;
    ch1_b_q <= ch1_a_q;
    ch2_a_q <= pk_valid[2] ? {pk_angle[23:16], pk_count[23:16]} : 16'd0;
    station_count_q[0] <= ch0_c_q[7:0];
    station_angle_q[0] <= ch0_c_q[15:8];
    station_count_q[1] <= ch1_b_q[7:0];
    station_angle_q[1] <= ch1_b_q[15:8];
    station_count_q[2] <= ch2_a_q[7:0];
    station_angle_q[2] <= ch2_a_q[15:8];
    station_count_q[3] <= pk_valid[3] ? pk_count[31:24] : 8'd0;
    station_angle_q[3] <= pk_angle[31:24];
  end

  // pick the largest count
  // A tie goes to the lower channel, which holds the lower angles. All six
  // comparisons run side by side to keep the decision cycle short.
  wire [7:0] count0 = station_count_q[0];
  wire [7:0] count1 = station_count_q[1];
  wire [7:0] count2 = station_count_q[2];
  wire [7:0] count3 = station_count_q[3];
  wire above10 = count1 > count0;
  wire above20 = count2 > count0;
  wire above30 = count3 > count0;
  wire above21 = count2 > count1;
  wire above31 = count3 > count1;
  wire above32 = count3 > count2;
  wire win1 = above10 & ~above21 & ~above31;
  wire win2 = above20 & above21 & ~above32;
  wire win3 = above30 & above31 & above32;
  wire [7:0] best_angle = win3 ? station_angle_q[3] : (win2 ? station_angle_q[2] : (win1 ? station_angle_q[1] : station_angle_q[0]));

  // compare with the threshold
  wire hit0 = count0 >= threshold;
  wire hit1 = count1 >= threshold;
  wire hit2 = count2 >= threshold;
  wire hit3 = count3 >= threshold;
  wire hit = hit0 | hit1 | hit2 | hit3;

  // match decisions to launches
  wire pop = station_valid_q & (fifo_count_q != 3'd0);

  // MAX_LATENCY updates one edge after the decision, from a registered latency.
  always @(posedge clk) begin
    if (!rst_n) begin
      stamp_q <= 8'd0;
      fifo_write_q <= 2'd0;
      fifo_read_q <= 2'd0;
      fifo_count_q <= 3'd0;
      decision_valid_q <= 1'b0;
      latency_valid_q <= 1'b0;
      max_latency_q <= 8'd0;
    end else begin
      stamp_q <= stamp_q + 8'd1;
      if (launch)
        fifo_write_q <= fifo_write_q + 2'd1;
      if (pop)
        fifo_read_q <= fifo_read_q + 2'd1;
      fifo_count_q <= fifo_count_q + {2'd0, launch} - {2'd0, pop};
      decision_valid_q <= station_valid_q;
      latency_valid_q <= pop;
      if (frame_start)
        max_latency_q <= 8'd0;
      else if (latency_valid_q && latency_q > max_latency_q)
        max_latency_q <= latency_q;
    end
  end

  always @(posedge clk) begin
    if (launch) begin
      fifo_x_q[fifo_write_q] <= launch_x;
      fifo_y_q[fifo_write_q] <= launch_y;
      fifo_stamp_q[fifo_write_q] <= stamp_q;
    end
    if (station_valid_q) begin
      decision_hit_q <= hit;
      decision_angle_q <= best_angle;
      decision_x_q <= fifo_x_q[fifo_read_q];
      decision_y_q <= fifo_y_q[fifo_read_q];
      latency_q <= stamp_q - fifo_stamp_q[fifo_read_q];
    end
  end

  assign decision_valid = decision_valid_q;
  assign decision_hit = decision_hit_q;
  assign decision_angle = decision_angle_q;
  assign decision_x = decision_x_q;
  assign decision_y = decision_y_q;
  assign pending = (fifo_count_q != 3'd0);
  assign max_latency = max_latency_q;
endmodule
