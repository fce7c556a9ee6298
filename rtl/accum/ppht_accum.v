// Accumulator partition
module ppht_accum #(
  parameter LANES = 16
) (
  input wire clk,
  input wire rst_n,
  output wire clk_out,
  output wire rst_n_out,
  input wire bc_in_valid,
  input wire [1:0] bc_in_op,
  input wire [8:0] bc_in_x,
  input wire [8:0] bc_in_y,
  output wire bc_out_valid,
  output wire [1:0] bc_out_op,
  output wire [8:0] bc_out_x,
  output wire [8:0] bc_out_y,
  output wire [3:0] pk_out_valid,
  output wire [31:0] pk_out_count,
  output wire [31:0] pk_out_angle,
  input wire [2:0] pk_in_valid,
  input wire [23:0] pk_in_count,
  input wire [23:0] pk_in_angle,
  input wire [1:0] acc_id_in,
  output wire [1:0] acc_id_out,
  input wire scan_en,
  output wire scan_en_out,
  /* verilator lint_off UNUSEDSIGNAL */
  input wire [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0] scan_out,
  output wire [5:0] scan_fwd_out,
  input wire [5:0] scan_ret_in
);

  localparam GROUPS = LANES / 4;

  reg rst_q;
  reg [1:0] acc_id_q;

  reg bc_valid_q;
  reg [1:0] bc_op_q;
  reg [8:0] bc_x_q;
  reg [8:0] bc_y_q;

  wire [GROUPS-1:0] group_peak_valid;
  wire [8*GROUPS-1:0] group_peak_count;
  wire [6*GROUPS-1:0] group_peak_angle;
  wire [7:0] tree_count;
  wire [5:0] tree_angle;

  reg out_valid;
  reg [7:0] out_count;
  reg [7:0] out_angle;

  reg [2:0] return_valid;
  reg [23:0] return_count;
  reg [23:0] return_angle;

  // pass the feedthroughs
  assign clk_out = clk;
  assign bc_out_valid = bc_in_valid;
  assign bc_out_op = bc_in_op;
  assign bc_out_x = bc_in_x;
  assign bc_out_y = bc_in_y;
  assign acc_id_out = acc_id_in + 2'd1;
  assign scan_en_out = scan_en;
  assign scan_fwd_out = scan_in[7:2];

  // Own chains are tied low here and stitched after placement.
  assign scan_out = {scan_ret_in, 2'b00};

  // register the reset for the partition and the one above
  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign rst_n_out = rst_q;

  // register the static position for the angle tables, without reset
  always @(posedge clk) begin
    acc_id_q <= acc_id_in;
  end

  // register the broadcast
  always @(posedge clk) begin
    if (!rst_q)
      bc_valid_q <= 1'b0;
    else
      bc_valid_q <= bc_in_valid;
  end

  always @(posedge clk) begin
    if (bc_in_valid) begin
      bc_op_q <= bc_in_op;
      bc_x_q <= bc_in_x;
      bc_y_q <= bc_in_y;
    end
  end

  // lane groups
  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : g_group
      ppht_accum_group #(
        .LANES(LANES),
        .GROUP(group)
      ) u_group (
        .clk(clk),
        .rst_n(rst_q),
        .scan_en(scan_en),
        .acc_id(acc_id_q),
        .bc_valid(bc_valid_q),
        .bc_op(bc_op_q),
        .bc_x(bc_x_q),
        .bc_y(bc_y_q),
        .peak_valid(group_peak_valid[group]),
        .peak_count(group_peak_count[8*group+7:8*group]),
        .peak_angle(group_peak_angle[6*group+5:6*group])
      );
    end
  endgenerate

  // pick and register the partition peak
  ppht_accum_peak_tree #(
    .INPUTS(GROUPS)
  ) u_peak_tree (
    .counts(group_peak_count),
    .angles(group_peak_angle),
    .best_count(tree_count),
    .best_angle(tree_angle)
  );

  always @(posedge clk) begin
    if (!rst_q) begin
      out_valid <= 1'b0;
      out_count <= 8'd0;
      out_angle <= 8'd0;
    end else begin
      out_valid <= |group_peak_valid;
      if (|group_peak_valid) begin
        out_count <= tree_count;
        out_angle <= {acc_id_q, tree_angle};
      end
    end
  end

  // register the channels from above
  always @(posedge clk) begin
    if (!rst_q) begin
      return_valid <= 3'd0;
      return_count <= 24'd0;
      return_angle <= 24'd0;
    end else begin
      return_valid <= pk_in_valid;
      return_count <= pk_in_count;
      return_angle <= pk_in_angle;
    end
  end

  assign pk_out_valid = {return_valid, out_valid};
  assign pk_out_count = {return_count, out_count};
  assign pk_out_angle = {return_angle, out_angle};
endmodule
