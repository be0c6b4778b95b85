// DC offset loop

module rcfe_offset_loop (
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
  input  logic        ctx_rvalid,
  input  logic [15:0] ctx_rdata,
  input  logic        restore_strobe,
  output logic [15:0] state,
  output logic [6:0]  phy_offset
);

  logic               positive_even;
  logic               positive_odd;
  logic               negative_even;
  logic               negative_odd;
  logic signed [2:0]  sign_sum;
  logic [17:0]        step;
  logic signed [15:0] offset;
  logic signed [17:0] offset_sum;
  logic signed [15:0] offset_next;
  logic [15:0]        context_offset;
  logic               update;
  logic               stage_clock;
  logic               run_clock;

  // Add the sample signs
  assign positive_even = ~sample_even[6] & (sample_even != '0);
  assign positive_odd = ~sample_odd[6] & (sample_odd != '0);
  assign negative_even = sample_even[6];
  assign negative_odd = sample_odd[6];
  assign sign_sum = 3'(positive_even) + 3'(positive_odd) - 3'(negative_even) - 3'(negative_odd);

  // Step against the sign sum
  always_comb begin
    case (sign_sum)
      3'sd1, -3'sd1: step = 18'd1 << shift;
      3'sd2, -3'sd2: step = 18'd2 << shift;
      default:       step = '0;
    endcase
  end

  assign offset_sum = sign_sum[2] ? 18'(offset) + signed'(step) : 18'(offset) - signed'(step);

  // Saturate to 16 bits
  always_comb begin
    if (offset_sum[17:15] == 3'b000 || offset_sum[17:15] == 3'b111) begin
      offset_next = offset_sum[15:0];
    end else begin
      offset_next = {offset_sum[17], {15{~offset_sum[17]}}};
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
    context_offset <= ctx_rdata;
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
      offset <= '0;
    end else if (restore_strobe) begin
      offset <= signed'(context_offset);
    end else if (update) begin
      offset <= offset_next;
    end
  end

  assign state = offset;

  // Register the offset code
  always_ff @(posedge clk) begin
    if (rst) begin
      phy_offset <= '0;
    end else begin
      phy_offset <= offset[15:9];
    end
  end

endmodule
