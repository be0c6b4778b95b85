// Servo address mark correlator

module rcfe_servo_sam (
  input  logic        clk,
  input  logic        restart,
  input  logic        pair_in,
  input  logic        bit_even,
  input  logic        bit_odd,
  input  logic [15:0] sam_pattern,
  input  logic [3:0]  sam_mismatch,
  input  logic [15:0] sam_window,
  output logic        match_even,
  output logic        match_odd,
  output logic        window_end,
  output logic        started
);

  logic [14:0] history;
  logic [15:0] remaining;
  logic [15:0] window_even;
  logic [15:0] window_odd;
  logic [4:0]  mismatch_even;
  logic [4:0]  mismatch_odd;
  logic        close_even;
  logic        close_odd;

  function automatic logic [4:0] count_ones(input logic [15:0] value);
    logic [1:0] pairs [8];
    logic [2:0] quads [4];
    logic [3:0] octets [2];
    for (int i = 0; i < 8; i++) begin
      pairs[i] = 2'(value[2 * i]) + 2'(value[2 * i + 1]);
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = 3'(pairs[2 * i]) + 3'(pairs[2 * i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = 4'(quads[2 * i]) + 4'(quads[2 * i + 1]);
    end
    return 5'(octets[0]) + 5'(octets[1]);
  endfunction

  // Correlate both sample windows
  assign window_even = {history, bit_even};
  assign window_odd = {history[13:0], bit_even, bit_odd};
  assign mismatch_even = count_ones(window_even ^ sam_pattern);
  assign mismatch_odd = count_ones(window_odd ^ sam_pattern);
  assign close_even = mismatch_even <= 5'(sam_mismatch);
  assign close_odd = mismatch_odd <= 5'(sam_mismatch);

  // Qualify by the search window
  always_ff @(posedge clk) begin
    match_even <= close_even & (remaining != '0);
    match_odd <= close_odd & (remaining[15:1] != '0);
    window_end <= (remaining[15:2] == '0) & ~(remaining[1] & remaining[0]);
  end

  // Count samples from restart
  // The history restarts at zero, so the bits before the first sample of a
  // wedge take part in the early windows as zeros.
  always_ff @(posedge clk) begin
    if (restart) begin
      history <= '0;
      remaining <= sam_window;
      started <= 1'b0;
    end else if (pair_in) begin
      history <= {history[12:0], bit_even, bit_odd};
      started <= 1'b1;
      if (remaining[15:1] != '0) begin
        remaining <= remaining - 16'd2;
      end else begin
        remaining <= '0;
      end
    end
  end

endmodule
