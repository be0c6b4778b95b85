// The same gate and flop, the gate under another instance name than u_icg

module shift_gate (clk, scan_en, enable, d, scan_in, scan_out);
  input clk, scan_en, enable, d, scan_in;
  output scan_out;
  wire gated_clk;

  ICGx1_ASAP7_75t_R \u_gate/u_cg  (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R \u_reg$_DFF_P_  (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(scan_out));
endmodule
