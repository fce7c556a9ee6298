// Bin address unit sweep
module ppht_accum_bin_tb;
  reg clk = 1'b0;
  reg [7:0] angle = 8'd0;
  reg [8:0] x = 9'd0;
  reg [8:0] y = 9'd0;

  wire [12:0] cos_term;
  wire [12:0] sin_term;
  wire [8:0] x_centered;
  wire [8:0] y_centered;
  wire [4:0] x_one;
  wire [3:0] x_two;
  wire [4:0] x_negative;
  wire [4:0] y_one;
  wire [3:0] y_two;
  wire [4:0] y_negative;
  wire [8:0] bin;

  // the same centering as the lane groups
  assign x_centered = {~x[8], x[7:0]};
  assign y_centered = {y[8:6] + 3'd5, y[5:0]};

  ppht_angle_table u_angle_table (
    .angle(angle),
    .cos_term(cos_term),
    .sin_term(sin_term)
  );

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

  ppht_accum_bin u_bin (
    .clk(clk),
    .load(1'b1),
    .cos_term(cos_term),
    .sin_term(sin_term),
    .x_one(x_one),
    .x_two(x_two),
    .x_negative(x_negative),
    .y_one(y_one),
    .y_two(y_two),
    .y_negative(y_negative),
    .bin(bin)
  );

  // Constants come from the real sine and cosine, not from the table.
  integer cos_table [0:255];
  integer sin_table [0:255];

  function automatic integer round_nearest(input real value);
    if (value >= 0.0)
      round_nearest = $rtoi(value + 0.5);
    else
      round_nearest = -$rtoi(0.5 - value);
  endfunction

  integer angle_index;
  integer x_index;
  integer y_index;
  integer wanted;
  integer points;
  integer errors;
  integer last_x;

  initial begin
    if (!$value$plusargs("last_x=%d", last_x))
      last_x = 511;
    for (angle_index = 0; angle_index < 256; angle_index = angle_index + 1) begin
      cos_table[angle_index] = round_nearest(0.8 * $cos(angle_index * 3.141592653589793 / 256.0) * 4096.0);
      sin_table[angle_index] = round_nearest(0.8 * $sin(angle_index * 3.141592653589793 / 256.0) * 4096.0);
    end
    points = 0;
    errors = 0;
    $display("bin sweep: 256 angles, x 0 to %0d, y 0 to 383", last_x);

    // sweep every angle and pixel through both register stages
    for (angle_index = 0; angle_index < 256; angle_index = angle_index + 1) begin
      for (x_index = 0; x_index <= last_x; x_index = x_index + 1) begin
        for (y_index = 0; y_index < 384; y_index = y_index + 1) begin
          angle = angle_index[7:0];
          x = x_index[8:0];
          y = y_index[8:0];
          #1 clk = 1'b1;
          #1 clk = 1'b0;
          wanted = 256 + ((cos_table[angle_index] * (x_index - 256) + sin_table[angle_index] * (y_index - 192)) >>> 12);
          points = points + 1;
          if (wanted < 0 || wanted > 511 || bin !== wanted[8:0]) begin
            errors = errors + 1;
            if (errors <= 10)
              $display("ERROR angle %0d pixel (%0d,%0d): bin %0d, expected %0d", angle_index, x_index, y_index, bin, wanted);
          end
        end
      end
      if (angle_index % 64 == 63)
        $display("  angles up to %0d done, %0d points, %0d errors", angle_index, points, errors);
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "bin sweep failed");
    end
    $finish;
  end
endmodule
