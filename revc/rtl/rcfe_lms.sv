// Sign-sign LMS of one reader

module rcfe_lms #(
  parameter int TAPS = 18
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [6:0]        sample_even,
  input  logic [6:0]        sample_odd,
  input  logic [1:0]        err_sign_even,
  input  logic [1:0]        err_sign_odd,
  input  logic              lms_qualify,
  input  logic              lms_enable,
  input  logic              update_allow,
  input  logic              restore_strobe,
  input  logic              swap_busy,
  input  logic              run_clock_enable,
  output logic              lms_update,
  output logic [3*TAPS-1:0] lms_delta
);

  // The pair in stage 6 was captured six edges before its error signs are
  // registered, and the oldest tap reaches TAPS/2 pairs further back.
  localparam int EVEN_DEPTH = 5 + TAPS / 2;
  localparam int ODD_DEPTH = 6 + TAPS / 2;

  logic [EVEN_DEPTH:1] positive_even;
  logic [ODD_DEPTH:1]  positive_odd;
  logic [1:0]          error_even;
  logic [1:0]          error_odd;
  logic                load_before;
  logic                qualified;
  logic                request;
  logic                delta_clock;
  logic                line_clock;
  logic [3*TAPS-1:0]   delta_next;

  // Sum -sgn(e) s(x) over both samples
  function automatic logic [2:0] gradient(
    input logic [1:0] first_error,
    input logic       first_positive,
    input logic [1:0] second_error,
    input logic       second_positive
  );
    logic signed [2:0] first_term;
    logic signed [2:0] second_term;
    first_term = first_positive ? -3'(signed'(first_error)) : 3'(signed'(first_error));
    second_term = second_positive ? -3'(signed'(second_error)) : 3'(signed'(second_error));
    return first_term + second_term;
  endfunction

  // Gate the sign lines and error signs
  // Run the lines from the first edge of every swap, because the settings
  // load at its last edge and the earliest qualified pair after the load reads
  // the odd line just as its ODD_DEPTH edges have passed. Outside a swap they
  // run only with adaptation on and the engine running or draining.
  rcfe_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (swap_busy | lms_enable & run_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  // Delay the sample signs
  always_ff @(posedge line_clock) begin
    positive_even <= {positive_even[EVEN_DEPTH-1:1], ~sample_even[6]};
    positive_odd <= {positive_odd[ODD_DEPTH-1:1], ~sample_odd[6]};
  end

  // Register the error signs of the stage-6 pair
  always_ff @(posedge line_clock) begin
    error_even <= err_sign_even;
    error_odd <= err_sign_odd;
  end

  // Note a load at the previous edge
  always_ff @(posedge clk) begin
    if (rst) begin
      load_before <= 1'b0;
    end else begin
      load_before <= restore_strobe;
    end
  end

  // Qualify the update through edge t + 2
  // With the pair in stage 6 after edge t, qualified is set at t + 1 and
  // request at t + 2, each dropping the update for a load at t, t + 1 or
  // t + 2. A load at t - 2 or t - 1 has already cleared the pair's
  // loop-valid flag in stage 4 or 5.
  always_ff @(posedge clk) begin
    if (rst) begin
      qualified <= 1'b0;
      request <= 1'b0;
    end else begin
      qualified <= lms_qualify & lms_enable & ~restore_strobe & ~load_before;
      request <= qualified & ~restore_strobe;
    end
  end

  // Apply at edge t + 3
  // update_allow is known only in the cycle before that edge, so it gates
  // the registered request here. A load at t + 3 wins in the taps.
  assign lms_update = request & update_allow;

  // Form the delta of every tap
  always_comb begin
    for (int pair = 0; pair < TAPS / 2; pair++) begin
      delta_next[6*pair +: 3] = gradient(error_even, positive_even[6 + pair], error_odd, positive_odd[6 + pair]);
      delta_next[6*pair + 3 +: 3] = gradient(error_even, positive_odd[7 + pair], error_odd, positive_even[6 + pair]);
    end
  end

  // Hold the deltas from qualified pairs only
  rcfe_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (qualified),
    .test_enable (scan_en),
    .gated_clk   (delta_clock)
  );

  always_ff @(posedge delta_clock) begin
    lms_delta <= delta_next;
  end

endmodule
