// Peak select
module ppht_accum_peak_select #(
  parameter WIDTH = 6
) (
  input wire [7:0] lower_count,
  input wire [WIDTH-1:0] lower_angle,
  input wire [7:0] upper_count,
  input wire [WIDTH-1:0] upper_angle,
  output wire [7:0] count,
  output wire [WIDTH-1:0] angle
);

  wire take_upper;

  // keep the lower angle on a tie
  assign take_upper = upper_count > lower_count;
  assign count = take_upper ? upper_count : lower_count;
  assign angle = take_upper ? upper_angle : lower_angle;
endmodule
