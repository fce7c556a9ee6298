// Segment output queue
module ppht_output_queue (
  input wire clk,
  input wire rst_n,
  input wire sg_valid,
  output wire sg_ready,
  input wire [8:0] sg_x0,
  input wire [8:0] sg_y0,
  input wire [8:0] sg_x1,
  input wire [8:0] sg_y1,
  input wire [7:0] sg_angle,
  input wire [9:0] sg_length,
  input wire eof_push,
  input wire [63:0] eof_data,
  output wire eof_space,
  output wire eof_sent,
  output wire segment_queued,
  output wire m_axis_tvalid,
  input wire m_axis_tready,
  output wire [63:0] m_axis_tdata,
  output wire m_axis_tlast
);

  reg [63:0] ring_data_q [0:2];
  reg ring_last_q [0:2];
  reg [1:0] write_q;
  reg [1:0] read_q;
  reg [1:0] count_q;
  reg head_valid_q;
  reg head_last_q;
  reg [63:0] head_data_q;
  reg ready_q;
  reg sent_q;

  // Beats enter a ring of three and move to the head register, which
  // drives m_axis. The head data loads whenever it may move, even from an
  // empty ring, so m_axis_tready reaches its enable through one gate.
  wire take_segment = sg_valid & ready_q;
  wire push = take_segment | eof_push;
  wire pop = head_valid_q & m_axis_tready;
  wire refill = (pop | ~head_valid_q) & (count_q != 2'd0);
  wire [1:0] count_d = count_q + {1'b0, push} - {1'b0, refill};
  wire [63:0] incoming = eof_push ? eof_data : {10'd0, sg_length, sg_angle, sg_y1, sg_x1, sg_y0, sg_x0};

  // Read the ring by an explicit select, so that the unused pointer value 3
  // reads slot 0 instead of an unknown. An unknown there leaves the
  // equivalence proof of the top without an answer.
  wire [63:0] ring_data_head = (read_q == 2'd2) ? ring_data_q[2] : (read_q == 2'd1) ? ring_data_q[1] : ring_data_q[0];
  wire ring_last_head = (read_q == 2'd2) ? ring_last_q[2] : (read_q == 2'd1) ? ring_last_q[1] : ring_last_q[0];

  // step a ring pointer
  function [1:0] next_slot;
    input [1:0] slot;
    begin
      next_slot = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 2'd0;
      read_q <= 2'd0;
      count_q <= 2'd0;
      head_valid_q <= 1'b0;
      head_last_q <= 1'b0;
      ready_q <= 1'b0;
      sent_q <= 1'b0;
    end else begin
      if (push)
        write_q <= next_slot(write_q);
      if (refill)
        read_q <= next_slot(read_q);
      count_q <= count_d;
      ready_q <= (count_d != 2'd3);
      sent_q <= pop & head_last_q;
      if (refill) begin
        head_valid_q <= 1'b1;
        head_last_q <= ring_last_head;
      end else if (pop) begin
        head_valid_q <= 1'b0;
        head_last_q <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (push) begin
      ring_data_q[write_q] <= incoming;
      ring_last_q[write_q] <= eof_push;
    end
    if (m_axis_tready || !head_valid_q)
      head_data_q <= ring_data_head;
  end

  assign sg_ready = ready_q;
  assign eof_space = ready_q;
  assign eof_sent = sent_q;
  assign segment_queued = take_segment;
  assign m_axis_tvalid = head_valid_q;
  assign m_axis_tdata = head_data_q;
  assign m_axis_tlast = head_last_q;
endmodule
