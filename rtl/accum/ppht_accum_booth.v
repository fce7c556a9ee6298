// Radix-4 Booth encoder
module ppht_accum_booth (
  input wire [8:0] value,
  output wire [4:0] one,
  output wire [3:0] two,
  output wire [4:0] negative
);

  wire [10:0] padded;

  // extend the sign and append bit -1
  assign padded = {value[8], value, 1'b0};

  genvar digit;
  generate
    for (digit = 0; digit < 5; digit = digit + 1) begin : g_digit
      wire [2:0] window;

      assign window = padded[2*digit+2:2*digit];
      assign one[digit] = window[1] ^ window[0];

      // The top window repeats the sign bit, so that digit is never 2 or -2.
      if (digit < 4) begin : g_two
        assign two[digit] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
      end

      // A digit of -0 (window 111) is left positive so that it adds nothing.
      assign negative[digit] = window[2] & ~(window[1] & window[0]);
    end
  endgenerate
endmodule
