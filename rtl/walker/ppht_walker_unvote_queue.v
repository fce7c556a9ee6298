// Un-vote queue
module ppht_walker_unvote_queue (
  input wire clk,
  input wire rst_n,

  input wire push,
  input wire [8:0] push_x,
  input wire [8:0] push_y,
  output reg [2:0] count,

  output reg uv_valid,
  input wire uv_ready,
  output reg [8:0] uv_x,
  output reg [8:0] uv_y
);

  reg [17:0] entry [0:3];
  reg [1:0] write_ptr;
  reg [1:0] read_ptr;
  reg offered;
  reg ready_q;

  // An offer lasts one cycle, and the next cycle learns from the registered
  // ready whether it was taken. An entry therefore leaves only once.
  wire taken = offered & ready_q;
  wire [2:0] count_after = count - {2'b00, taken};
  wire [1:0] read_next = read_ptr + {1'b0, taken};
  wire offer_next = !uv_valid & (count_after != 3'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
      offered <= 1'b0;
      ready_q <= 1'b0;
      uv_valid <= 1'b0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 2'd1;
      read_ptr <= read_next;
      count <= count_after + {2'b00, push};
      offered <= uv_valid;
      ready_q <= uv_ready;
      uv_valid <= offer_next;
    end
  end

  always @(posedge clk) begin
    if (push)
      entry[write_ptr] <= {push_y, push_x};
  end

  always @(posedge clk) begin
    if (offer_next) begin
      uv_x <= entry[read_next][8:0];
      uv_y <= entry[read_next][17:9];
    end
  end
endmodule
