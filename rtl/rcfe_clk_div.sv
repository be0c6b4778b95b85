// AXI clock divider

module rcfe_clk_div (
  input  logic clk,
  input  logic scan_en,
  input  logic clk_axi_phase,
  output logic axi_clk
);

  logic phase_q;

  // Register the phase input
  always_ff @(posedge clk) begin
    phase_q <= clk_axi_phase;
  end

  // Pass the next AXI edge
  rcfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (phase_q),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

endmodule
