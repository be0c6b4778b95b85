// Gain loop

module rcfe_gain_loop (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run_clock_enable,
  input  logic [6:0]  sample_even,
  input  logic [6:0]  sample_odd,
  input  logic        read_gate,
  input  logic        mode_servo,
  input  logic        update_allow,
  input  logic        enable,
  input  logic [3:0]  shift,
  input  logic [6:0]  target,
  input  logic        ctx_rvalid,
  input  logic [15:0] ctx_rdata,
  input  logic        restore_strobe,
  output logic [15:0] state,
  output logic [7:0]  phy_gain
);

  logic [6:0]        magnitude_even;
  logic [6:0]        magnitude_odd;
  logic [7:0]        level;
  logic signed [9:0] level_error;
  logic [16:0]       step;
  logic [16:0]       gain_raised;
  logic [16:0]       gain_lowered;
  logic [15:0]       gain;
  logic [15:0]       gain_next;
  logic [15:0]       context_gain;
  logic              update;
  logic              stage_clock;
  logic              run_clock;

  // Compare the pair level with the target
  assign magnitude_even = sample_even[6] ? 7'(-sample_even) : sample_even;
  assign magnitude_odd = sample_odd[6] ? 7'(-sample_odd) : sample_odd;
  assign level = 8'(magnitude_even) + 8'(magnitude_odd);
  assign level_error = signed'({2'b00, target, 1'b0}) - signed'({2'b00, level});

  // Form both clamped steps in parallel with the compare
  assign step = 17'd1 << shift;
  assign gain_raised = {1'b0, gain} + step;
  assign gain_lowered = {1'b0, gain} - step;

  always_comb begin
    if (level_error > 0) begin
      gain_next = gain_raised[16] ? 16'hFFFF : gain_raised[15:0];
    end else if (level_error < 0) begin
      gain_next = gain_lowered[16] ? 16'h0000 : gain_lowered[15:0];
    end else begin
      gain_next = gain;
    end
  end

  // Take pairs from the read gate in data mode
  assign update = update_allow & enable & (mode_servo | read_gate);

  // Stage the context slice
  rcfe_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (ctx_rvalid),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    context_gain <= ctx_rdata;
  end

  // Gate the accumulator clock
  // The accumulator changes only on a reset clock or a clock in which
  // running is high, and run_clock_enable covers the latter.
  rcfe_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_clock_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (run_clock)
  );

  // Load or update the accumulator
  always_ff @(posedge run_clock) begin
    if (rst) begin
      gain <= '0;
    end else if (restore_strobe) begin
      gain <= context_gain;
    end else if (update) begin
      gain <= gain_next;
    end
  end

  assign state = gain;

  // Register the gain code
  always_ff @(posedge clk) begin
    if (rst) begin
      phy_gain <= '0;
    end else begin
      phy_gain <= gain[15:8];
    end
  end

endmodule
