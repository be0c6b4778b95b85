// Carry-save compressor of one tap pair

module rcfe_fir_compress (
  input  logic [21:0] chain_sum,
  input  logic [21:0] chain_carry,
  input  logic [12:0] first_low,
  input  logic [15:0] first_mid,
  input  logic [16:0] first_high,
  input  logic [12:0] second_low,
  input  logic [15:0] second_mid,
  input  logic [16:0] second_high,
  output logic [21:0] sum,
  output logic [21:0] carry
);

  logic [21:0] first_low_wide;
  logic [21:0] first_mid_wide;
  logic [21:0] first_high_wide;
  logic [21:0] second_low_wide;
  logic [21:0] second_mid_wide;
  logic [21:0] second_high_wide;
  logic [21:0] first_sum;
  logic [21:0] first_carry;
  logic [21:0] second_sum;
  logic [21:0] second_carry;
  logic [21:0] head_sum;
  logic [21:0] head_carry;
  logic [21:0] tail_sum;
  logic [21:0] tail_carry;
  logic [21:0] merged_sum;
  logic [21:0] merged_carry;

  // Extend the products to the chain width
  // Each product vector is already placed at its digit's weight.
  assign first_low_wide = 22'(first_low);
  assign first_mid_wide = 22'(first_mid);
  assign first_high_wide = 22'(first_high);
  assign second_low_wide = 22'(second_low);
  assign second_mid_wide = 22'(second_mid);
  assign second_high_wide = 22'(second_high);

  // Add each tap's three products
  assign first_sum = first_low_wide ^ first_mid_wide ^ first_high_wide;
  assign first_carry = ((first_low_wide & first_mid_wide) | (first_low_wide & first_high_wide) | (first_mid_wide & first_high_wide)) << 1;
  assign second_sum = second_low_wide ^ second_mid_wide ^ second_high_wide;
  assign second_carry = ((second_low_wide & second_mid_wide) | (second_low_wide & second_high_wide) | (second_mid_wide & second_high_wide)) << 1;

  // Add the incoming chain pair
  assign head_sum = first_sum ^ first_carry ^ chain_sum;
  assign head_carry = ((first_sum & first_carry) | (first_sum & chain_sum) | (first_carry & chain_sum)) << 1;
  assign tail_sum = second_sum ^ second_carry ^ chain_carry;
  assign tail_carry = ((second_sum & second_carry) | (second_sum & chain_carry) | (second_carry & chain_carry)) << 1;

  // Reduce the last four vectors to two
  assign merged_sum = head_sum ^ head_carry ^ tail_sum;
  assign merged_carry = ((head_sum & head_carry) | (head_sum & tail_sum) | (head_carry & tail_sum)) << 1;
  assign sum = merged_sum ^ merged_carry ^ tail_carry;
  assign carry = ((merged_sum & merged_carry) | (merged_sum & tail_carry) | (merged_carry & tail_carry)) << 1;

endmodule
