// Rho bin address unit
module ppht_accum_bin (
  input wire clk,
  input wire load,
  input wire [12:0] cos_term,
  input wire [12:0] sin_term,
  input wire [4:0] x_one,
  input wire [3:0] x_two,
  input wire [4:0] x_negative,
  input wire [4:0] y_one,
  input wire [3:0] y_two,
  input wire [4:0] y_negative,
  output wire [8:0] bin
);

  // Each Booth row has its sign bit inverted, which adds 2^13 per row. BIAS
  // takes the ten offsets back out (modulo 2^21).
  localparam [20:0] BIAS = 21'h0AC000;

  wire [13:0] cos_wide;
  wire [13:0] sin_wide;
  wire [4:0] x_two_all;
  wire [4:0] y_two_all;
  wire [20:0] rows [0:10];

  // sign-extend the constants for the doubled multiple
  assign cos_wide = {cos_term[12], cos_term};
  assign sin_wide = {sin_term[12], sin_term};

  // the top digit is never 2 or -2
  assign x_two_all = {1'b0, x_two};
  assign y_two_all = {1'b0, y_two};

  // select the partial products
  genvar digit;
  generate
    for (digit = 0; digit < 5; digit = digit + 1) begin : g_row
      wire [13:0] cos_multiple;
      wire [13:0] sin_multiple;
      wire [13:0] cos_signed;
      wire [13:0] sin_signed;
      wire [20:0] cos_biased;
      wire [20:0] sin_biased;

      assign cos_multiple = ({14{x_one[digit]}} & cos_wide) | ({14{x_two_all[digit]}} & {cos_wide[12:0], 1'b0});
      assign sin_multiple = ({14{y_one[digit]}} & sin_wide) | ({14{y_two_all[digit]}} & {sin_wide[12:0], 1'b0});
      assign cos_signed = cos_multiple ^ {14{x_negative[digit]}};
      assign sin_signed = sin_multiple ^ {14{y_negative[digit]}};
      assign cos_biased = {7'd0, ~cos_signed[13], cos_signed[12:0]};
      assign sin_biased = {7'd0, ~sin_signed[13], sin_signed[12:0]};

      // The +1 of a negated row goes into the empty low bits of the next row.
      if (digit == 0) begin : g_first
        assign rows[0] = cos_biased;
        assign rows[5] = sin_biased;
      end else begin : g_next
        assign rows[digit] = (cos_biased << (2 * digit)) | ({20'd0, x_negative[digit-1]} << (2 * digit - 2));
        assign rows[digit+5] = (sin_biased << (2 * digit)) | ({20'd0, y_negative[digit-1]} << (2 * digit - 2));
      end
    end
  endgenerate

  // add the last two negation bits into the bias row
  assign rows[10] = BIAS | {11'd0, x_negative[4] & y_negative[4], x_negative[4] ^ y_negative[4], 8'd0};

  // reduce eleven rows to three
  wire [20:0] sum_1a;
  wire [20:0] carry_1a;
  wire [20:0] sum_1b;
  wire [20:0] carry_1b;
  wire [20:0] sum_1c;
  wire [20:0] carry_1c;
  wire [20:0] sum_2a;
  wire [20:0] carry_2a;
  wire [20:0] sum_2b;
  wire [20:0] carry_2b;
  wire [20:0] sum_3a;
  wire [20:0] carry_3a;
  wire [20:0] sum_3b;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [20:0] carry_3b;
  wire [20:0] sum_4;
  wire [20:0] carry_4;
  /* verilator lint_on UNUSEDSIGNAL */

  ppht_accum_csa u_csa_1a (.first(rows[0]), .second(rows[1]), .third(rows[2]), .sum(sum_1a), .carry(carry_1a));
  ppht_accum_csa u_csa_1b (.first(rows[3]), .second(rows[4]), .third(rows[5]), .sum(sum_1b), .carry(carry_1b));
  ppht_accum_csa u_csa_1c (.first(rows[6]), .second(rows[7]), .third(rows[8]), .sum(sum_1c), .carry(carry_1c));
  ppht_accum_csa u_csa_2a (.first(sum_1a), .second(carry_1a), .third(sum_1b), .sum(sum_2a), .carry(carry_2a));
  ppht_accum_csa u_csa_2b (.first(carry_1b), .second(sum_1c), .third(carry_1c), .sum(sum_2b), .carry(carry_2b));
  ppht_accum_csa u_csa_3a (.first(sum_2a), .second(carry_2a), .third(sum_2b), .sum(sum_3a), .carry(carry_3a));
  ppht_accum_csa u_csa_3b (.first(carry_2b), .second(rows[9]), .third(rows[10]), .sum(sum_3b), .carry(carry_3b));
  ppht_accum_csa u_csa_4 (.first(sum_3a), .second(carry_3a), .third(sum_3b), .sum(sum_4), .carry(carry_4));

  // register the three remaining rows
  // Bits that are zero for every input are not kept: bits 0 and 1 of the
  // carry and bits 0 to 6 and 8 of the late carry. Bits 0 and 1 of the sum
  // then cannot reach the bin and are dropped as well.
  reg [20:2] partial_sum;
  reg [20:2] partial_carry;
  reg [20:9] partial_late;
  reg partial_late_bit7;

  always @(posedge clk) begin
    if (load) begin
      partial_sum <= sum_4[20:2];
      partial_carry <= carry_4[20:2];
      partial_late <= carry_3b[20:9];
      partial_late_bit7 <= carry_3b[7];
    end
  end

  // reduce to two rows
  wire [20:0] late_row;
  wire [20:0] sum_5;
  wire [20:0] carry_5;

  assign late_row = {partial_late, 1'b0, partial_late_bit7, 7'd0};

  ppht_accum_csa u_csa_5 (.first({partial_sum, 2'b00}), .second({partial_carry, 2'b00}), .third(late_row), .sum(sum_5), .carry(carry_5));

  // Only the carry out of the low twelve bits is needed, since the bin is
  // the sum shifted right by 12.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [12:0] low_total;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [8:0] high_total;

  assign low_total = {1'b0, sum_5[11:0]} + {1'b0, carry_5[11:0]};
  assign high_total = sum_5[20:12] + carry_5[20:12] + {8'd0, low_total[12]};

  // add 256 to the signed result
  assign bin = {~high_total[8], high_total[7:0]};
endmodule
