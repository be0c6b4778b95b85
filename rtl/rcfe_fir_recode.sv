// Radix-8 sample recoder

module rcfe_fir_recode (
  input  logic [6:0]  sample,
  output logic [18:0] select
);

  logic signed [2:0] digit_low;
  logic signed [3:0] digit_mid;
  logic signed [1:0] digit_high;
  logic              negative_low;
  logic              negative_mid;
  logic              negative_high;

  // Split the sample into three digits
  // The sample is 64 digit_high + 8 digit_mid + digit_low, with digit_high in
  // -1..1, digit_mid in -4..4 and digit_low in -4..3.
  assign digit_low = signed'(sample[2:0]);
  assign digit_mid = 4'(signed'(sample[5:3])) + 4'(sample[2]);
  assign digit_high = 2'(sample[5]) - 2'(sample[6]);

  // Select one multiple of the coefficient for each digit
  // Layout: [2:0] low +1..+3, [6:3] low -1..-4, [10:7] mid +1..+4,
  // [14:11] mid -1..-4, [15] high +1, [16] high -1, [18:17] negation bits.
  assign select[0] = (digit_low == 3'sd1);
  assign select[1] = (digit_low == 3'sd2);
  assign select[2] = (digit_low == 3'sd3);
  assign select[3] = (digit_low == -3'sd1);
  assign select[4] = (digit_low == -3'sd2);
  assign select[5] = (digit_low == -3'sd3);
  assign select[6] = (digit_low == -3'sd4);
  assign select[7] = (digit_mid == 4'sd1);
  assign select[8] = (digit_mid == 4'sd2);
  assign select[9] = (digit_mid == 4'sd3);
  assign select[10] = (digit_mid == 4'sd4);
  assign select[11] = (digit_mid == -4'sd1);
  assign select[12] = (digit_mid == -4'sd2);
  assign select[13] = (digit_mid == -4'sd3);
  assign select[14] = (digit_mid == -4'sd4);
  assign select[15] = (digit_high == 2'sd1);
  assign select[16] = (digit_high == -2'sd1);

  // Flag the negated digits
  // A negated multiple is taken inverted and needs +1 at the digit's weight.
  // The high and mid digits are never negative together, so two bits carry it.
  assign negative_low = digit_low[2];
  assign negative_mid = digit_mid[3];
  assign negative_high = digit_high[1];
  assign select[17] = negative_low;
  assign select[18] = negative_mid | negative_high;

endmodule
