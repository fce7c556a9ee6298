// Frame event counter
module ppht_event_counter (
  input wire clk,
  input wire rst_n,
  input wire clear,
  input wire increment,
  output wire [31:0] value
);

  reg [15:0] low_q;
  reg [15:0] high_q;
  reg low_full_q;

  // The upper half takes its carry from a registered all-ones flag of the
  // lower half, so no carry runs through more than 16 bits in a cycle.
  always @(posedge clk) begin
    if (!rst_n || clear) begin
      low_q <= 16'd0;
      high_q <= 16'd0;
      low_full_q <= 1'b0;
    end else if (increment) begin
      low_q <= low_q + 16'd1;
      low_full_q <= (low_q == 16'hfffe);
      if (low_full_q)
        high_q <= high_q + 16'd1;
    end
  end

  assign value = {high_q, low_q};
endmodule
