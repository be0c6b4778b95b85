// Carry cell behind two scan flops loaded from one net

module carry_pair (clk, scan_en, load, carry_in, scan_in, scan_out);
  input clk;
  input scan_en;
  input load;
  input carry_in;
  input scan_in;
  output scan_out;

  wire word_a;
  wire word_b;
  wire carry;
  wire carry_out;
  wire sum;

  // Two copies of one bit, and the carry
  SDFHx1_ASAP7_75t_SL word_a_reg (.CLK(clk), .D(load), .SE(scan_en), .SI(scan_in), .QN(word_a));
  SDFHx1_ASAP7_75t_SL word_b_reg (.CLK(clk), .D(load), .SE(scan_en), .SI(word_a), .QN(word_b));
  SDFHx1_ASAP7_75t_SL carry_reg (.CLK(clk), .D(carry_in), .SE(scan_en), .SI(word_b), .QN(carry));

  // Carry cell of the word[17] paths
  FAx1_ASAP7_75t_L adder (.A(word_a), .B(word_b), .CI(carry), .CON(carry_out), .SN(sum));

  // Capture
  SDFHx1_ASAP7_75t_SL result_reg (.CLK(clk), .D(carry_out), .SE(scan_en), .SI(carry), .QN(scan_out));
endmodule
