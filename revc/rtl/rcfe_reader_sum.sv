// Reader sum, slicer and sample flags

module rcfe_reader_sum #(
  parameter int TAPS = 18
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run_clock_enable,
  input  logic [21:0] f0_even,
  input  logic [21:0] f0_odd,
  input  logic [21:0] f1_even,
  input  logic [21:0] f1_odd,
  input  logic        running,
  input  logic        mode_servo,
  input  logic        read_gate,
  input  logic        restore_strobe,
  input  logic [8:0]  slicer_level,
  output logic [9:0]  eq_even,
  output logic [9:0]  eq_odd,
  output logic        pair_valid,
  output logic        pair_loop_valid,
  output logic        pair_servo,
  output logic [1:0]  decision_even,
  output logic [1:0]  decision_odd,
  output logic [1:0]  err_sign_even,
  output logic [1:0]  err_sign_odd,
  output logic [9:0]  eq_sample_even,
  output logic [9:0]  eq_sample_odd,
  output logic        eq_valid
);

  // Chain outputs taken on the TAPS/2 - 1 edges after a load mix old and new taps
  localparam int GAP = TAPS / 2 - 1;

  logic [3:0] gap_count;
  logic       tap_mode;
  logic       valid_2;
  logic       valid_3;
  logic       valid_4;
  logic       valid_5;
  logic       loop_valid_2;
  logic       loop_valid_3;
  logic       loop_valid_4;
  logic       loop_valid_5;
  logic       servo_4;
  logic       servo_5;
  logic [9:0] eq_even_next;
  logic [9:0] eq_odd_next;
  logic       flag_clock;

  // Round, scale and saturate one output
  function automatic logic [9:0] equalize(
    input logic [21:0] first,
    input logic [21:0] second
  );
    logic signed [23:0] total;
    logic signed [16:0] scaled;
    total = 24'(signed'(first)) + 24'(signed'(second)) + 24'sd64;
    scaled = 17'(total >>> 7);
    if (scaled > 17'sd511) begin
      return 10'h1FF;
    end else if (scaled < -17'sd512) begin
      return 10'h200;
    end else begin
      return scaled[9:0];
    end
  endfunction

  // Slice one output and take the sign of its error
  // eq >= ceil(L/2) is 2 eq >= L, so no rounding of the level is needed.
  function automatic logic [3:0] slice(
    input logic [9:0] sample,
    input logic [8:0] level
  );
    logic signed [11:0] value;
    logic signed [11:0] doubled;
    logic signed [11:0] threshold;
    logic signed [11:0] error;
    logic [1:0]         decision;
    logic [1:0]         error_sign;
    value = 12'(signed'(sample));
    doubled = value <<< 1;
    threshold = signed'({3'b000, level});
    if (doubled >= threshold) begin
      decision = 2'b01;
      error = value - threshold;
    end else if (doubled <= -threshold) begin
      decision = 2'b11;
      error = value + threshold;
    end else begin
      decision = 2'b00;
      error = value;
    end
    if (error > 12'sd0) begin
      error_sign = 2'b01;
    end else if (error < 12'sd0) begin
      error_sign = 2'b11;
    end else begin
      error_sign = 2'b00;
    end
    return {decision, error_sign};
  endfunction

  // Stage 6: reader sum
  assign eq_even_next = equalize(f0_even, f1_even);
  assign eq_odd_next = equalize(f0_odd, f1_odd);

  always_ff @(posedge flag_clock) begin
    eq_even <= eq_even_next;
    eq_odd <= eq_odd_next;
  end

  // Slicer decisions and error signs of the stage-6 pair
  assign {decision_even, err_sign_even} = slice(eq_even, slicer_level);
  assign {decision_odd, err_sign_odd} = slice(eq_odd, slicer_level);

  // Stage 7: eq_ port registers
  always_ff @(posedge flag_clock) begin
    eq_sample_even <= eq_even;
    eq_sample_odd <= eq_odd;
  end

  // Gate the sample and flag registers
  // They settle within the run clock's drain after the last sample change.
  rcfe_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (run_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (flag_clock)
  );

  // Count the swap gap
  always_ff @(posedge flag_clock) begin
    if (rst) begin
      gap_count <= '0;
    end else if (restore_strobe) begin
      gap_count <= 4'(GAP);
    end else if (gap_count != 4'd0) begin
      gap_count <= gap_count - 4'd1;
    end
  end

  // Follow the mode of the loaded taps
  always_ff @(posedge flag_clock) begin
    if (rst) begin
      tap_mode <= 1'b0;
    end else if (restore_strobe) begin
      tap_mode <= mode_servo;
    end
  end

  // Carry the pair flags from capture to the port
  // Stage 2 takes running and the mode after the capture edge with the read
  // gate of the capture cycle. Stage 4 drops mixed chain outputs and takes the
  // tap mode, and a load clears loop-valid in stages 4 and 5.
  always_ff @(posedge flag_clock) begin
    if (rst) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      pair_valid <= 1'b0;
      eq_valid <= 1'b0;
      loop_valid_2 <= 1'b0;
      loop_valid_3 <= 1'b0;
      loop_valid_4 <= 1'b0;
      loop_valid_5 <= 1'b0;
      pair_loop_valid <= 1'b0;
      servo_4 <= 1'b0;
      servo_5 <= 1'b0;
      pair_servo <= 1'b0;
    end else begin
      valid_2 <= running;
      valid_3 <= valid_2;
      valid_4 <= valid_3 & (gap_count == 4'd0);
      valid_5 <= valid_4;
      pair_valid <= valid_5;
      eq_valid <= pair_valid;
      loop_valid_2 <= running & (mode_servo | read_gate);
      loop_valid_3 <= loop_valid_2;
      loop_valid_4 <= loop_valid_3 & (gap_count == 4'd0) & ~restore_strobe;
      loop_valid_5 <= loop_valid_4 & ~restore_strobe;
      pair_loop_valid <= loop_valid_5;
      servo_4 <= tap_mode;
      servo_5 <= servo_4;
      pair_servo <= servo_5;
    end
  end

endmodule
