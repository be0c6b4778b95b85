// Equalizer FIR of one reader

module rcfe_fir #(
  parameter int TAPS = 18
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              run_clock_enable,
  input  logic [6:0]        adc_even,
  input  logic [6:0]        adc_odd,
  input  logic              ctx_rvalid,
  input  logic [383:0]      ctx_rdata,
  input  logic              restore_strobe,
  input  logic              lms_update,
  input  logic [3*TAPS-1:0] lms_delta,
  input  logic [3:0]        lms_mu,
  output logic [6:0]        sample_even,
  output logic [6:0]        sample_odd,
  output logic [21:0]       f_even,
  output logic [21:0]       f_odd,
  output logic [383:0]      tap_words
);

  localparam int PAIRS = TAPS / 2;
  localparam int GROUP_PAIRS = 2;
  localparam int GROUPS = (PAIRS + GROUP_PAIRS - 1) / GROUP_PAIRS;

  // Every tap's three product vectors exceed its product by 2^12 + 2^15 + 2^16
  localparam logic [21:0] SIGN_BIAS = 22'(-(TAPS * 102400));

  logic [18:0] select_even;
  logic [18:0] select_odd;
  logic [18:0] recoded_even;
  logic [18:0] recoded_odd;
  logic [18:0] group_even [GROUPS];
  logic [18:0] group_odd [GROUPS];
  logic [18:0] group_odd_previous [GROUPS];
  logic        tap_clock [TAPS];
  logic        triple_clock [GROUPS];
  logic        stage_clock [GROUPS];
  logic        pipe_clock;
  logic [TAPS-1:0]   step_carry;
  logic [GROUPS-1:0] group_carry;
  logic [11:0] step_one;
  logic [11:0] step_fill;
  logic [20:0] word [TAPS];
  logic [12:0] even_low [TAPS];
  logic [15:0] even_mid [TAPS];
  logic [16:0] even_high [TAPS];
  logic [12:0] odd_low [TAPS];
  logic [15:0] odd_mid [TAPS];
  logic [16:0] odd_high [TAPS];
  logic [21:0] even_sum [PAIRS];
  logic [21:0] even_carry [PAIRS];
  logic [21:0] odd_sum [PAIRS];
  logic [21:0] odd_carry [PAIRS];
  logic [21:0] even_sum_next [PAIRS];
  logic [21:0] even_carry_next [PAIRS];
  logic [21:0] odd_sum_next [PAIRS];
  logic [21:0] odd_carry_next [PAIRS];

  // Stage 1: ADC port registers
  always_ff @(posedge clk) begin
    sample_even <= adc_even;
    sample_odd <= adc_odd;
  end

  // Gate the pipeline while the samples rest
  // The selects, broadcast copies, chain and merge registers only change
  // within a drain of an ADC sample change, a swap or a run, so they take
  // the run clock. The ADC registers stay on the free clock. One gate serves
  // the whole pipeline, so its registers share the tree's leaf clusters.
  rcfe_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (run_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clock)
  );

  // Stage 2: radix-8 digit selects
  rcfe_fir_recode u_recode_even (
    .sample (sample_even),
    .select (recoded_even)
  );

  rcfe_fir_recode u_recode_odd (
    .sample (sample_odd),
    .select (recoded_odd)
  );

  always_ff @(posedge pipe_clock) begin
    select_even <= recoded_even;
    select_odd <= recoded_odd;
  end

  // Decode the LMS step size
  // An lms_mu above 10 gives no step.
  always_comb begin
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      step_one[bit_index] = (32'(lms_mu) == bit_index) && (lms_mu <= 4'd10);
      step_fill[bit_index] = (32'(lms_mu) <= bit_index) && (lms_mu <= 4'd10);
    end
  end

  // Collect the coefficient moves of each group
  always_comb begin
    group_carry = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      group_carry[(tap / 2) / GROUP_PAIRS] |= step_carry[tap];
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group

    logic [18:0] copy_even;
    logic [18:0] copy_odd;
    logic [18:0] copy_odd_previous;

    // Stage 3: broadcast copies of the selects
    // The even phase of an odd tap takes the odd sample of the pair before,
    // which each group keeps one clock longer.
    always_ff @(posedge pipe_clock) begin
      copy_even <= select_even;
      copy_odd <= select_odd;
      copy_odd_previous <= copy_odd;
    end

    assign group_even[group] = copy_even;
    assign group_odd[group] = copy_odd;
    assign group_odd_previous[group] = copy_odd_previous;

    // Gate the premultiple and staging clocks
    rcfe_clock_gate u_triple_gate (
      .clk         (clk),
      .enable      (rst | restore_strobe | lms_update & group_carry[group]),
      .test_enable (scan_en),
      .gated_clk   (triple_clock[group])
    );

    rcfe_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (ctx_rvalid | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[group])
    );

  end

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    localparam int GROUP = (tap / 2) / GROUP_PAIRS;
    localparam int FIELD = 64 * (tap / 3) + 21 * (tap % 3);

    // Gate the word on a nonzero step
    rcfe_clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (rst | restore_strobe | lms_update & (|lms_delta[3*tap +: 3])),
      .test_enable (scan_en),
      .gated_clk   (tap_clock[tap])
    );

    // Pair tap 2j with x[2n] and x[2n+1], tap 2j+1 with x[2n-1] and x[2n]
    rcfe_fir_tap u_tap (
      .rst          (rst),
      .tap_clock    (tap_clock[tap]),
      .triple_clock (triple_clock[GROUP]),
      .stage_clock  (stage_clock[GROUP]),
      .load         (restore_strobe | rst),
      .context_word (ctx_rdata[FIELD +: 21]),
      .delta        (lms_delta[3*tap +: 3]),
      .step_one     (step_one),
      .step_fill    (step_fill),
      .select_even  ((tap % 2 == 0) ? group_even[GROUP] : group_odd_previous[GROUP]),
      .select_odd   ((tap % 2 == 0) ? group_odd[GROUP] : group_even[GROUP]),
      .word         (word[tap]),
      .step_carry   (step_carry[tap]),
      .even_low     (even_low[tap]),
      .even_mid     (even_mid[tap]),
      .even_high    (even_high[tap]),
      .odd_low      (odd_low[tap]),
      .odd_mid      (odd_mid[tap]),
      .odd_high     (odd_high[tap])
    );

  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    // Size the chain register of this pair
    // The head's sum and carry stay below 2^18, because bits 15 and 16 of a
    // high product are never set together, and each pair after it widens them
    // by at most one bit.
    localparam int WIDTH = (17 + PAIRS - pair < 22) ? 17 + PAIRS - pair : 22;

    logic [WIDTH-1:0] even_sum_held;
    logic [WIDTH-1:2] even_carry_held;
    logic [WIDTH-1:0] odd_sum_held;
    logic [WIDTH-1:2] odd_carry_held;
    logic [21:0]      even_sum_in;
    logic [21:0]      even_carry_in;
    logic [21:0]      odd_sum_in;
    logic [21:0]      odd_carry_in;

    // Stage 4: carry-save chain of both phases
    if (pair == PAIRS - 1) begin : g_head
      assign even_sum_in = '0;
      assign even_carry_in = '0;
      assign odd_sum_in = '0;
      assign odd_carry_in = '0;
    end else begin : g_body
      assign even_sum_in = even_sum[pair+1];
      assign even_carry_in = even_carry[pair+1];
      assign odd_sum_in = odd_sum[pair+1];
      assign odd_carry_in = odd_carry[pair+1];
    end

    rcfe_fir_compress u_even (
      .chain_sum    (even_sum_in),
      .chain_carry  (even_carry_in),
      .first_low    (even_low[2*pair]),
      .first_mid    (even_mid[2*pair]),
      .first_high   (even_high[2*pair]),
      .second_low   (even_low[2*pair+1]),
      .second_mid   (even_mid[2*pair+1]),
      .second_high  (even_high[2*pair+1]),
      .sum          (even_sum_next[pair]),
      .carry        (even_carry_next[pair])
    );

    rcfe_fir_compress u_odd (
      .chain_sum    (odd_sum_in),
      .chain_carry  (odd_carry_in),
      .first_low    (odd_low[2*pair]),
      .first_mid    (odd_mid[2*pair]),
      .first_high   (odd_high[2*pair]),
      .second_low   (odd_low[2*pair+1]),
      .second_mid   (odd_mid[2*pair+1]),
      .second_high  (odd_high[2*pair+1]),
      .sum          (odd_sum_next[pair]),
      .carry        (odd_carry_next[pair])
    );

    // Hold only the bits that can be set
    // The two low carry bits are always zero.
    always_ff @(posedge pipe_clock) begin
      even_sum_held <= even_sum_next[pair][WIDTH-1:0];
      even_carry_held <= even_carry_next[pair][WIDTH-1:2];
      odd_sum_held <= odd_sum_next[pair][WIDTH-1:0];
      odd_carry_held <= odd_carry_next[pair][WIDTH-1:2];
    end

    assign even_sum[pair] = 22'(even_sum_held);
    assign even_carry[pair] = 22'({even_carry_held, 2'b00});
    assign odd_sum[pair] = 22'(odd_sum_held);
    assign odd_carry[pair] = 22'({odd_carry_held, 2'b00});

  end

  // Stage 5: merge adder
  always_ff @(posedge pipe_clock) begin
    f_even <= even_sum[0] + even_carry[0] + SIGN_BIAS;
    f_odd <= odd_sum[0] + odd_carry[0] + SIGN_BIAS;
  end

  // Lay out the live taps as context rows
  always_comb begin
    tap_words = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      tap_words[64 * (tap / 3) + 21 * (tap % 3) +: 21] = word[tap];
    end
  end

endmodule
