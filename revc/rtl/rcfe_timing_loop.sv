// Timing loop

module rcfe_timing_loop (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run_clock_enable,
  input  logic [9:0]  eq_even,
  input  logic [9:0]  eq_odd,
  input  logic [1:0]  decision_even,
  input  logic [1:0]  decision_odd,
  input  logic        pair_loop_valid,
  input  logic        timing_enable,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  input  logic        running,
  input  logic        swap_pending,
  input  logic        servo_gate,
  input  logic        mode_servo,
  input  logic        ctx_rvalid,
  input  logic [63:0] ctx_rdata,
  input  logic        restore_strobe,
  output logic [63:0] state_word,
  output logic [7:0]  phy_phase_code
);

  logic signed [9:0]  previous_eq;
  logic signed [1:0]  previous_decision;
  logic signed [11:0] even_single;
  logic signed [11:0] even_double;
  logic signed [11:0] even_if_odd_positive;
  logic signed [11:0] even_if_odd_zero;
  logic signed [11:0] even_if_odd_negative;
  logic signed [11:0] odd_difference;
  logic signed [11:0] odd_negated;
  logic signed [11:0] even_term;
  logic signed [11:0] odd_term;
  logic signed [11:0] detector;
  logic signed [21:0] phase_error;
  logic signed [17:0] frequency_error;
  logic               update_en;
  logic               restore_hold;
  logic [23:0]        phase;
  logic signed [23:0] frequency;
  logic [23:0]        phase_next;
  logic signed [24:0] frequency_sum;
  logic signed [23:0] frequency_next;
  logic [23:0]        context_phase;
  logic [23:0]        context_frequency;
  logic [7:0]         phase_code_transport;
  logic               stage_clock;
  logic               run_clock;

  // Prepare the terms ahead of the decisions
  // P = eq[2n] (a[2n-1] - a[2n+1]) + a[2n] (eq[2n+1] - eq[2n-1]). The slicer
  // decisions of the current pair settle late, so every candidate term is
  // formed from registers first and the decisions only pick among them.
  assign even_single = 12'(signed'(eq_even));
  assign even_double = even_single <<< 1;
  assign odd_difference = 12'(signed'(eq_odd)) - 12'(previous_eq);
  assign odd_negated = -odd_difference;

  always_comb begin
    case (previous_decision)
      2'b01: begin
        even_if_odd_positive = '0;
        even_if_odd_zero = even_single;
        even_if_odd_negative = even_double;
      end
      2'b11: begin
        even_if_odd_positive = -even_double;
        even_if_odd_zero = -even_single;
        even_if_odd_negative = '0;
      end
      default: begin
        even_if_odd_positive = -even_single;
        even_if_odd_zero = '0;
        even_if_odd_negative = even_single;
      end
    endcase
  end

  // Pick the terms by the current decisions
  always_comb begin
    case (decision_odd)
      2'b01:   even_term = even_if_odd_positive;
      2'b11:   even_term = even_if_odd_negative;
      default: even_term = even_if_odd_zero;
    endcase
  end

  always_comb begin
    case (decision_even)
      2'b01:   odd_term = odd_difference;
      2'b11:   odd_term = odd_negated;
      default: odd_term = '0;
    endcase
  end

  assign detector = even_term + odd_term;

  // Register the detector with its gains applied
  // Both shifts are taken here so that the loop filter stage is a single
  // three-input add behind update_en. The detector follows the reader sum's
  // registers and the restored gains, which settle inside the run clock's
  // drain, so it takes the run clock too.
  always_ff @(posedge run_clock) begin
    previous_eq <= signed'(eq_odd);
    previous_decision <= signed'(decision_odd);
    phase_error <= signed'({detector, 10'd0}) >>> kp;
    frequency_error <= signed'({detector, 6'd0}) >>> ki;
  end

  // Remember a restore into data mode
  always_ff @(posedge clk) begin
    restore_hold <= restore_strobe & ~mode_servo;
  end

  // Gate the loop state clock
  // The update flag and the accumulators change only on a reset clock or a
  // clock in which running is high, and run_clock_enable covers the latter.
  // The detector registers above settle within its drain.
  rcfe_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_clock_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (run_clock)
  );

  // Qualify the update
  // The two samples in flight at a restore into data mode were filtered with
  // the servo taps, so the two updates after it are held.
  always_ff @(posedge run_clock) begin
    if (rst) begin
      update_en <= 1'b0;
    end else begin
      update_en <= pair_loop_valid & timing_enable & running & ~swap_pending & (servo_gate == mode_servo)
                   & ~(restore_strobe & ~mode_servo) & ~restore_hold;
    end
  end

  // Form the loop filter sums
  assign phase_next = phase + frequency + 24'(phase_error);
  assign frequency_sum = 25'(frequency) + 25'(frequency_error);

  always_comb begin
    if (frequency_sum[24] != frequency_sum[23]) begin
      frequency_next = {frequency_sum[24], {23{~frequency_sum[24]}}};
    end else begin
      frequency_next = frequency_sum[23:0];
    end
  end

  // Stage the context row
  rcfe_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (ctx_rvalid),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    context_phase <= ctx_rdata[23:0];
    context_frequency <= ctx_rdata[47:24];
  end

  // Load or update the accumulators
  always_ff @(posedge run_clock) begin
    if (rst) begin
      phase <= '0;
      frequency <= '0;
    end else if (restore_strobe) begin
      phase <= context_phase;
      frequency <= context_frequency;
    end else if (update_en) begin
      phase <= phase_next;
      frequency <= frequency_next;
    end
  end

  assign state_word = {16'd0, frequency, phase};

  // Carry the phase code west
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_code_transport <= '0;
      phy_phase_code <= '0;
    end else begin
      phase_code_transport <= phase[23:16];
      phy_phase_code <= phase_code_transport;
    end
  end

endmodule
