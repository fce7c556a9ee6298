// Accumulator lane group
module ppht_accum_group #(
  parameter LANES = 16,
  parameter GROUP = 0
) (
  input wire clk,
  input wire rst_n,
  input wire scan_en,
  input wire [1:0] acc_id,
  input wire bc_valid,
  input wire [1:0] bc_op,
  input wire [8:0] bc_x,
  input wire [8:0] bc_y,
  output reg peak_valid,
  output reg [7:0] peak_count,
  output wire [5:0] peak_angle
);

  localparam SLOT_BITS = $clog2(64 / LANES);
  localparam LOCAL_BITS = SLOT_BITS + 2;
  localparam integer GROUP_BASE_VALUE = GROUP * (1 << LOCAL_BITS);
  localparam [5:0] GROUP_BASE = GROUP_BASE_VALUE[5:0];

  wire group_clk;
  wire group_busy;

  wire [8:0] x_centered;
  wire [8:0] y_centered;
  wire [4:0] x_one;
  wire [3:0] x_two;
  wire [4:0] x_negative;
  wire [4:0] y_one;
  wire [3:0] y_two;
  wire [4:0] y_negative;

  reg start_valid;
  reg [1:0] start_op;
  reg [4:0] x_one_q;
  reg [3:0] x_two_q;
  reg [4:0] x_negative_q;
  reg [4:0] y_one_q;
  reg [3:0] y_two_q;
  reg [4:0] y_negative_q;

  wire [3:0] lane_peak_valid;
  wire [31:0] lane_peak_count;
  wire [4*SLOT_BITS-1:0] lane_peak_slot;
  wire [4*LOCAL_BITS-1:0] lane_peak_angle;
  wire [7:0] tree_count;
  wire [LOCAL_BITS-1:0] tree_angle;
  reg [LOCAL_BITS-1:0] peak_local;

  // gate the group clock, open in reset
  assign group_busy = ~rst_n | bc_valid | start_valid | (|lane_peak_valid) | peak_valid;

  ppht_clock_gate u_clock_gate (
    .clk(clk),
    .enable(group_busy),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  // center the pixel and encode it
  // x - 256 only inverts bit 8, and y - 192 adds 320 modulo 512.
  assign x_centered = {~bc_x[8], bc_x[7:0]};
  assign y_centered = {bc_y[8:6] + 3'd5, bc_y[5:0]};

  ppht_accum_booth u_x_booth (
    .value(x_centered),
    .one(x_one),
    .two(x_two),
    .negative(x_negative)
  );

  ppht_accum_booth u_y_booth (
    .value(y_centered),
    .one(y_one),
    .two(y_two),
    .negative(y_negative)
  );

  // register the broadcast for the group
  always @(posedge group_clk) begin
    if (!rst_n)
      start_valid <= 1'b0;
    else
      start_valid <= bc_valid;
  end

  always @(posedge group_clk) begin
    if (bc_valid) begin
      start_op <= bc_op;
      x_one_q <= x_one;
      x_two_q <= x_two;
      x_negative_q <= x_negative;
      y_one_q <= y_one;
      y_two_q <= y_two;
      y_negative_q <= y_negative;
    end
  end

  // lanes
  // Each lane's angle within the group is its index above its slot.
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      localparam [1:0] INDEX = lane;

      ppht_accum_lane #(
        .LANES(LANES),
        .LANE(4 * GROUP + lane)
      ) u_lane (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .acc_id(acc_id),
        .start_valid(start_valid),
        .start_op(start_op),
        .x_one(x_one_q),
        .x_two(x_two_q),
        .x_negative(x_negative_q),
        .y_one(y_one_q),
        .y_two(y_two_q),
        .y_negative(y_negative_q),
        .peak_valid(lane_peak_valid[lane]),
        .peak_count(lane_peak_count[8*lane+7:8*lane]),
        .peak_slot(lane_peak_slot[SLOT_BITS*lane+SLOT_BITS-1:SLOT_BITS*lane])
      );

      assign lane_peak_angle[LOCAL_BITS*lane+LOCAL_BITS-1:LOCAL_BITS*lane] = {INDEX, lane_peak_slot[SLOT_BITS*lane+SLOT_BITS-1:SLOT_BITS*lane]};
    end
  endgenerate

  // pick the group peak
  ppht_accum_peak_tree #(
    .INPUTS(4),
    .WIDTH(LOCAL_BITS)
  ) u_peak_tree (
    .counts(lane_peak_count),
    .angles(lane_peak_angle),
    .best_count(tree_count),
    .best_angle(tree_angle)
  );

  // register the group peak
  // Every lane of the partition runs in step, so the flags are all equal.
  always @(posedge group_clk) begin
    if (!rst_n)
      peak_valid <= 1'b0;
    else
      peak_valid <= |lane_peak_valid;
  end

  always @(posedge group_clk) begin
    if (|lane_peak_valid) begin
      peak_count <= tree_count;
      peak_local <= tree_angle;
    end
  end

  // put the group index above the local angle
  assign peak_angle = GROUP_BASE | {{(6 - LOCAL_BITS){1'b0}}, peak_local};
endmodule
