// Accumulator partition stand-in (unit test only)
module ppht_accum (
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
  output reg [3:0] pk_out_valid,
  output reg [31:0] pk_out_count,
  output reg [31:0] pk_out_angle,
  input wire [2:0] pk_in_valid,
  input wire [23:0] pk_in_count,
  input wire [23:0] pk_in_angle,
  input wire [1:0] acc_id_in,
  output wire [1:0] acc_id_out,
  input wire scan_en,
  output wire scan_en_out,
  input wire [7:0] scan_in,
  output wire [7:0] scan_out,
  output wire [5:0] scan_fwd_out,
  input wire [5:0] scan_ret_in
);

  // The own peak leaves the output register 15 edges after the partition
  // input register (L+16). +accum_extra_delay=N adds N edges, to show that
  // the test catches a late peak.
  localparam DEPTH = 24;

  integer extra_delay;
  integer j;
  integer rho_bin;
  integer best;
  integer best_angle;
  integer level;
  reg rst_q;
  reg in_valid_q;
  reg [1:0] in_op_q;
  reg [8:0] in_x_q;
  reg [8:0] in_y_q;
  reg [7:0] histogram [0:64 * 512 - 1];
  reg pipe_valid [0:DEPTH - 1];
  reg [7:0] pipe_count [0:DEPTH - 1];
  reg [7:0] pipe_angle [0:DEPTH - 1];
  wire signed [12:0] cos_term [0:63];
  wire signed [12:0] sin_term [0:63];

  initial begin
    extra_delay = 0;
    if ($value$plusargs("accum_extra_delay=%d", extra_delay))
      $display("accum stand-in: peak %0d edges late", extra_delay);
    for (j = 0; j < 64 * 512; j = j + 1)
      histogram[j] = 8'd0;
  end

  assign clk_out = clk;
  assign rst_n_out = rst_q;
  assign bc_out_valid = bc_in_valid;
  assign bc_out_op = bc_in_op;
  assign bc_out_x = bc_in_x;
  assign bc_out_y = bc_in_y;
  assign acc_id_out = acc_id_in + 2'd1;
  assign scan_en_out = scan_en;
  assign scan_fwd_out = scan_in[7:2];
  assign scan_out = {scan_ret_in, 2'b00};

  genvar g;
  generate
    for (g = 0; g < 64; g = g + 1) begin : table_gen
      localparam [5:0] LOCAL_ANGLE = g;
      ppht_angle_table u_table (
        .angle({acc_id_in, LOCAL_ANGLE}),
        .cos_term(cos_term[g]),
        .sin_term(sin_term[g])
      );
    end
  endgenerate

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // register the broadcast at L+1
  always @(posedge clk) begin
    if (!rst_q) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= bc_in_valid;
      in_op_q <= bc_in_op;
      in_x_q <= bc_in_x;
      in_y_q <= bc_in_y;
    end
  end

  // update the histogram in one go, then delay the peak
  always @(posedge clk) begin
    pipe_valid[0] <= 1'b0;
    if (rst_q && in_valid_q) begin
      best = -1;
      best_angle = 0;
      for (j = 0; j < 64; j = j + 1) begin
        rho_bin = 256 + ((cos_term[j] * ($signed({1'b0, in_x_q}) - 256) + sin_term[j] * ($signed({1'b0, in_y_q}) - 192)) >>> 12);
        if (rho_bin < 0 || rho_bin > 511)
          $error("accum stand-in: rho_bin %0d out of range", rho_bin);
        if (in_op_q == 2'd2) begin
          level = 0;
        end else if (in_op_q == 2'd0) begin
          level = histogram[j * 512 + rho_bin];
          if (level < 255)
            level = level + 1;
          if (level > best) begin
            best = level;
            best_angle = j;
          end
        end else begin
          level = histogram[j * 512 + rho_bin];
          if (level > 0)
            level = level - 1;
        end
        histogram[j * 512 + rho_bin] = level[7:0];
      end
      if (in_op_q == 2'd2) begin
        for (j = 0; j < 64 * 512; j = j + 1)
          histogram[j] = 8'd0;
      end
      pipe_valid[0] <= (in_op_q == 2'd0);
      pipe_count[0] <= best[7:0];
      pipe_angle[0] <= {acc_id_in, best_angle[5:0]};
    end
  end

  genvar k;
  generate
    for (k = 1; k < DEPTH; k = k + 1) begin : pipe_gen
      always @(posedge clk) begin
        pipe_valid[k] <= rst_q ? pipe_valid[k - 1] : 1'b0;
        pipe_count[k] <= pipe_count[k - 1];
        pipe_angle[k] <= pipe_angle[k - 1];
      end
    end
  endgenerate

  // drive the peak channels
  always @(posedge clk) begin
    if (!rst_q) begin
      pk_out_valid <= 4'd0;
    end else begin
      pk_out_valid <= {pk_in_valid, pipe_valid[13 + extra_delay]};
      pk_out_count <= {pk_in_count, pipe_count[13 + extra_delay]};
      pk_out_angle <= {pk_in_angle, pipe_angle[13 + extra_delay]};
    end
  end
endmodule
