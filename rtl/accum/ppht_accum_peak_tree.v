// Peak tree
module ppht_accum_peak_tree #(
  parameter INPUTS = 4,
  parameter WIDTH = 6
) (
  input wire [8*INPUTS-1:0] counts,
  input wire [WIDTH*INPUTS-1:0] angles,
  output wire [7:0] best_count,
  output wire [WIDTH-1:0] best_angle
);

  // Input 0 holds the lowest angles, so every select prefers its lower side.
  generate
    if (INPUTS == 4) begin : g_four
      wire [7:0] lower_count;
      wire [WIDTH-1:0] lower_angle;
      wire [7:0] upper_count;
      wire [WIDTH-1:0] upper_angle;

      ppht_accum_peak_select #(
        .WIDTH(WIDTH)
      ) u_lower (
        .lower_count(counts[7:0]),
        .lower_angle(angles[WIDTH-1:0]),
        .upper_count(counts[15:8]),
        .upper_angle(angles[2*WIDTH-1:WIDTH]),
        .count(lower_count),
        .angle(lower_angle)
      );

      ppht_accum_peak_select #(
        .WIDTH(WIDTH)
      ) u_upper (
        .lower_count(counts[23:16]),
        .lower_angle(angles[3*WIDTH-1:2*WIDTH]),
        .upper_count(counts[31:24]),
        .upper_angle(angles[4*WIDTH-1:3*WIDTH]),
        .count(upper_count),
        .angle(upper_angle)
      );

      ppht_accum_peak_select #(
        .WIDTH(WIDTH)
      ) u_final (
        .lower_count(lower_count),
        .lower_angle(lower_angle),
        .upper_count(upper_count),
        .upper_angle(upper_angle),
        .count(best_count),
        .angle(best_angle)
      );
    end else if (INPUTS == 2) begin : g_two
      ppht_accum_peak_select #(
        .WIDTH(WIDTH)
      ) u_final (
        .lower_count(counts[7:0]),
        .lower_angle(angles[WIDTH-1:0]),
        .upper_count(counts[15:8]),
        .upper_angle(angles[2*WIDTH-1:WIDTH]),
        .count(best_count),
        .angle(best_angle)
      );
    end else begin : g_one
      assign best_count = counts[7:0];
      assign best_angle = angles[WIDTH-1:0];
    end
  endgenerate
endmodule
