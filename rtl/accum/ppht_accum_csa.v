// Carry-save adder
module ppht_accum_csa #(
  parameter WIDTH = 21
) (
  input wire [WIDTH-1:0] first,
  input wire [WIDTH-1:0] second,
  input wire [WIDTH-1:0] third,
  output wire [WIDTH-1:0] sum,
  output wire [WIDTH-1:0] carry
);

  wire [WIDTH-1:0] majority;

  assign sum = first ^ second ^ third;
  assign majority = (first & second) | (first & third) | (second & third);

  // The top carry is dropped, since every sum is taken modulo 2^WIDTH.
  assign carry = majority << 1;
endmodule
