// Register port, reg_clk half
module ppht_register_bridge (
  input wire reg_clk,
  input wire reg_reset_n,
  input wire clk_reset_n,
  input wire test_mode,
  input wire reg_req,
  input wire reg_we,
  input wire [11:0] reg_addr,
  input wire [31:0] reg_wdata,
  output wire reg_ack,
  output wire [31:0] reg_rdata,
  output wire request_level,
  output wire hold_we,
  output wire [9:0] hold_addr,
  output wire [31:0] hold_wdata,
  input wire acknowledge_level,
  input wire [31:0] read_data
);

  wire handshake_reset_n;
  wire acknowledge_seen;

  reg request_q;
  reg hold_we_q;
  reg [9:0] hold_addr_q;
  reg [31:0] hold_wdata_q;
  reg owner_q;
  reg ack_q;
  reg [31:0] rdata_q;

  // Take the clk reset into reg_clk: it asserts at once, so that a pulse of any
  // length clears the request level and the hold registers, and is released after
  // two reg_clk edges. reg_rst_n must never clear them, so it does not enter here.
  ppht_reset_sync u_reset_sync (
    .clk(reg_clk),
    .arst_n(clk_reset_n),
    .test_mode(test_mode),
    .rst_n_out(handshake_reset_n)
  );

  // synchronize the acknowledge
  ppht_sync2 u_acknowledge_sync (
    .clk(reg_clk),
    .rst_n(handshake_reset_n),
    .d(acknowledge_level),
    .q(acknowledge_seen)
  );

  // accept a new request
  wire handshake_idle = ~request_q & ~acknowledge_seen;
  wire accept = reg_req & ~ack_q & handshake_idle & reg_reset_n & handshake_reset_n;
  wire complete = request_q & acknowledge_seen;

  // capture the request
  always @(posedge reg_clk) begin
    if (!handshake_reset_n) begin
      request_q <= 1'b0;
      hold_we_q <= 1'b0;
      hold_addr_q <= 10'd0;
      hold_wdata_q <= 32'd0;
    end else if (accept) begin
      request_q <= 1'b1;
      hold_we_q <= reg_we;
      hold_addr_q <= reg_addr[11:2];
      hold_wdata_q <= reg_wdata;
    end else if (complete) begin
      request_q <= 1'b0;
    end
  end

  // A request captured before reg_rst_n still completes inside, but the
  // owner flag is lost with the reset, so it is never acknowledged.
  always @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      owner_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (accept)
        owner_q <= 1'b1;
      else if (complete)
        owner_q <= 1'b0;
      if (complete && owner_q)
        ack_q <= 1'b1;
      else if (!reg_req)
        ack_q <= 1'b0;
    end
  end

  // capture the read data
  always @(posedge reg_clk) begin
    if (complete && owner_q)
      rdata_q <= read_data;
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;
  // Drop the request level as soon as the handshake reset asserts. The request level itself clears only
  // at the next reg_clk edge, by which time the clk half can have left a short reset and taken it again.
  assign request_level = request_q & handshake_reset_n;
  assign hold_we = hold_we_q;
  assign hold_addr = hold_addr_q;
  assign hold_wdata = hold_wdata_q;
endmodule
