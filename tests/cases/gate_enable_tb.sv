// Clock gate enable monitor

// One clock gate, sampled at its own clock
module rcfe_gate_probe (
  input logic clock,
  input logic enable,
  input logic gated
);

  timeunit 1ns;
  timeprecision 1ps;

  int slot = -1;

  // Strip the bench levels and the probe from the instance path
  function automatic string gate_of(input string path);
    int first;
    int last;
    first = 0;
    last = path.len();
    for (int i = 0; i + 4 <= path.len(); i++) begin
      if (path.substr(i, i + 3) == "dut.") begin
        first = i + 4;
        break;
      end
    end
    for (int i = path.len() - 1; i > first; i--) begin
      if (path[i] == ".") begin
        last = i;
        break;
      end
    end
    return path.substr(first, last - 1);
  endfunction

  initial slot = rcfe_gate_tb.register_gate(gate_of($sformatf("%m")));

  // Record the enable that the latch holds at the edge
  always @(posedge clock) begin
    if (clock === 1'b1 && slot >= 0) begin
      rcfe_gate_tb.enable_ring[slot][rcfe_gate_tb.clock_index % rcfe_gate_tb.RING] = enable;
      rcfe_gate_tb.clocked_ring[slot][rcfe_gate_tb.clock_index % rcfe_gate_tb.RING] = 1'b1;
    end
  end

  always @(posedge gated) begin
    if (gated === 1'b1 && slot >= 0)
      rcfe_gate_tb.edge_ring[slot][rcfe_gate_tb.clock_index % rcfe_gate_tb.RING] = 1'b1;
  end

endmodule

// Testbench with every clock gate under the monitor
module rcfe_gate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int GATES = 160;
  localparam int RING = 256;
  localparam int LAG = 48;
  localparam int PRINTED_VIOLATIONS = 3;
  localparam int READERS = 2;
  localparam int TAPS = 18;
  localparam int GROUPS = 5;
  localparam int GROUP_TAPS = 4;
  localparam int EVEN_DEPTH = 5 + TAPS / 2;
  localparam int ODD_DEPTH = 6 + TAPS / 2;

  // Event kinds, one bit each per clock
  localparam int EVENT_RESET = 0;
  localparam int EVENT_AXI = 1;
  localparam int EVENT_RUN = 2;
  localparam int EVENT_SWAP = 3;
  localparam int EVENT_ADC = 4;
  localparam int EVENT_GATE_PIN = 5;
  localparam int EVENT_DATA = 6;
  localparam int EVENT_CAPTURE = 7;
  localparam int EVENT_SERVO = 8;
  localparam int EVENTS = 9;

  rcfe_tb bench ();

  bind rcfe_clock_gate rcfe_gate_probe probe (
    .clock  (clk),
    .enable (enable),
    .gated  (gated_clk)
  );

  longint clock_index = 0;
  string gate_names [$];
  string gate_stretch [GATES];
  logic enable_ring [GATES][RING];
  bit clocked_ring [GATES][RING];
  bit edge_ring [GATES][RING];
  longint checked [GATES];
  longint opened [GATES];
  int violations [GATES];
  int total_violations = 0;
  int cumulative [EVENTS][RING];
  longint cycle_ring [RING];
  logic [27:0] adc_before;
  logic [1:0] gate_pins_before;
  bit reset_seen = 0;
  int reset_edges = 0;
  bit stretches_judged = 1;

  // Judge only the models in runs whose events the stretches do not describe
  initial if ($test$plusargs("gate_models_only")) stretches_judged = 0;

  // Exact model of the tap and triple gates
  string gate_model [GATES];
  int gate_reader [GATES];
  int gate_index [GATES];
  logic expected_ring [GATES][RING];
  bit update_ring [READERS][RING];
  bit moved_ring [READERS][GROUPS][RING];
  longint exact_checked [GATES];
  longint exact_updates [GATES];
  int mismatches [GATES];
  longint moves [GATES];
  int missed_moves [GATES];
  int total_mismatches = 0;
  wire [20:0] word_now [READERS][TAPS];
  wire [11:0] triple_now [READERS][TAPS];
  logic [20:0] word_before [READERS][TAPS];
  logic [11:0] triple_before [READERS][TAPS];

  // Ungated copies of the LMS sign lines and error signs
  logic [EVEN_DEPTH:1] shadow_even [READERS];
  logic [ODD_DEPTH:1] shadow_odd [READERS];
  logic [1:0] shadow_error_even [READERS];
  logic [1:0] shadow_error_odd [READERS];
  longint captures [READERS];
  longint first_captures [READERS];
  longint least_edges [READERS] = '{-1, -1};
  longint load_swap [READERS] = '{-1, -1};
  int line_mismatches [READERS];
  longint swap_first = -1;
  bit swap_before = 0;

  // Give each gate a slot and its stretch
  function automatic int register_gate(input string name);
    if (gate_names.size() >= GATES) return -1;
    gate_names.push_back(name);
    gate_stretch[gate_names.size() - 1] = stretch_of(name);
    model_of(gate_names.size() - 1, name);
    return gate_names.size() - 1;
  endfunction

  // Read the number that follows head, or -1
  function automatic int index_after(input string text, input string head);
    int value;
    value = -1;
    for (int i = 0; i + head.len() <= text.len(); i++) begin
      if (text.substr(i, i + head.len() - 1) == head) begin
        for (int j = i + head.len(); j < text.len() && text[j] >= "0" && text[j] <= "9"; j++)
          value = ((value < 0) ? 0 : 10 * value) + (text[j] - "0");
        break;
      end
    end
    return value;
  endfunction

  // Find the reader and the tap or group of a modelled gate
  function automatic void model_of(input int slot, input string name);
    gate_model[slot] = "none";
    gate_reader[slot] = -1;
    gate_index[slot] = -1;
    if (starts_with(name, "u_fir_") && ends_with(name, ".u_tap_gate")) begin
      gate_model[slot] = "tap";
      gate_reader[slot] = index_after(name, "u_fir_");
      gate_index[slot] = index_after(name, "g_tap[");
    end else if (starts_with(name, "u_fir_") && ends_with(name, ".u_triple_gate")) begin
      gate_model[slot] = "triple";
      gate_reader[slot] = index_after(name, "u_fir_");
      gate_index[slot] = index_after(name, "g_group[");
    end else if (starts_with(name, "u_lms_") && ends_with(name, ".u_line_gate")) begin
      gate_model[slot] = "lines";
      gate_reader[slot] = index_after(name, "u_lms_");
    end
    if (gate_model[slot] != "none" && (gate_reader[slot] < 0 || gate_reader[slot] >= READERS))
      gate_model[slot] = "unknown";
    if (gate_model[slot] == "tap" && (gate_index[slot] < 0 || gate_index[slot] >= TAPS)
        || gate_model[slot] == "triple" && (gate_index[slot] < 0 || gate_index[slot] >= GROUPS))
      gate_model[slot] = "unknown";
  endfunction

  // Decide whether a step of delta units of 2^mu crosses bit 11
  // The decode follows the tap's: any positive delta looks at the ones and
  // any negative one at the zeros, so +3 and -4 are modelled although the
  // gradient never forms them. An empty mask (mu of 10 or more) always carries.
  function automatic logic carries(input logic [2:0] delta, input logic [20:0] word, input logic [3:0] mu);
    logic ones;
    logic zeros;
    if ($isunknown(mu)) return 1'bx;
    ones = 1'b1;
    zeros = 1'b1;
    for (int bit_index = int'(mu) + 1; bit_index <= 10; bit_index++) begin
      ones = ones & word[bit_index];
      zeros = zeros & ~word[bit_index];
    end
    return ($signed(delta) > 0) & ones | ($signed(delta) < 0) & zeros;
  endfunction

  function automatic bit ends_with(input string text, input string tail);
    if (tail.len() > text.len()) return 0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  function automatic bit starts_with(input string text, input string head);
    if (head.len() > text.len()) return 0;
    return text.substr(0, head.len() - 1) == head;
  endfunction

  // Stretch of each gate, from its enable and the registers behind it
  function automatic string stretch_of(input string name);
    if (name == "u_axi.u_request_gate") return "axi";
    if (name == "u_capture.u_word_gate") return "capture";
    if (name == "u_capture.u_rdata_gate") return "axi";
    if (name == "u_context.u_settings_gate") return "swap";
    if (name == "u_context.u_port_gate") return "port";
    if (name == "u_context.u_rdata_gate") return "axi";
    if (name == "u_regs.u_servo_settings_gate" || name == "u_regs.u_bank_copy_gate") return "axi";
    if (name == "u_regs.u_source_settings_gate") return "source";
    if (name == "u_reader_sum.u_flag_gate") return "idle";
    if (name == "u_servo.u_result_gate" || name == "u_servo.u_gate") return "data";
    if (starts_with(name, "u_fir_")) begin
      if (ends_with(name, ".u_pipe_gate")) return "idle";
      if (ends_with(name, ".u_triple_gate") || ends_with(name, ".u_tap_gate")) return "adapt";
      if (ends_with(name, ".u_stage_gate")) return "swap";
    end
    if (starts_with(name, "u_gain_loop_") || starts_with(name, "u_offset_loop_") || starts_with(name, "u_timing_loop.")) begin
      if (ends_with(name, ".u_run_gate")) return "idle";
      if (ends_with(name, ".u_stage_gate")) return "swap";
    end
    if (starts_with(name, "u_lms_") && (ends_with(name, ".u_line_gate") || ends_with(name, ".u_delta_gate"))) return "adapt";
    return "none";
  endfunction

  // The run in which the gate's registers must change
  function automatic string opening_run(input string name);
    if (starts_with(name, "u_capture.")) return "capture";
    return "workload";
  endfunction

  // Events in clocks from..to, both counted from the clock judged
  function automatic int events(input int kind, input longint judged, input int back, input int ahead);
    return cumulative[kind][(judged + ahead) % RING] - cumulative[kind][(judged - back - 1) % RING];
  endfunction

  function automatic bit quiet(input int kind, input longint judged, input int back, input int ahead);
    return events(kind, judged, back, ahead) == 0;
  endfunction

  // Nothing behind the gate may change on this clock
  function automatic bit in_stretch(input string stretch, input longint judged);
    bit axi_quiet;
    bit swap_quiet;
    bit idle;
    bit wedge;
    axi_quiet = quiet(EVENT_AXI, judged, 12, 12) && quiet(EVENT_RESET, judged, 12, 12);
    swap_quiet = quiet(EVENT_SWAP, judged, 3, 3) && quiet(EVENT_RESET, judged, 3, 3);
    idle = quiet(EVENT_RUN, judged, 40, 0) && quiet(EVENT_SWAP, judged, 40, 0) && quiet(EVENT_ADC, judged, 40, 0)
           && quiet(EVENT_RESET, judged, 40, 0);
    wedge = bench.test_name == "workload" && quiet(EVENT_DATA, judged, 6, 1) && quiet(EVENT_SWAP, judged, 6, 1)
            && quiet(EVENT_RESET, judged, 6, 1);
    case (stretch)
      "axi": return axi_quiet;
      "capture": return axi_quiet && quiet(EVENT_CAPTURE, judged, 4, 4);
      "source": return axi_quiet && quiet(EVENT_SWAP, judged, 12, 4);
      "swap": return swap_quiet;
      "port": return axi_quiet && quiet(EVENT_SWAP, judged, 8, 8) && quiet(EVENT_GATE_PIN, judged, 8, 8);
      "idle": return idle;
      "adapt": return idle || wedge;
      "data": return quiet(EVENT_SERVO, judged, 40, 0) && quiet(EVENT_RESET, judged, 40, 0);
      default: return 0;
    endcase
  endfunction

  // Products of zero taps
  // A tap whose coefficient and triple are both zero must give a zero digit's
  // vectors in both phases, whatever its selects, or it switches as in
  // revision B.
  localparam logic [45:0] ZERO_PRODUCTS = {13'h1000, 16'h8000, 17'h10000};
  wire [91:0] products_now [READERS][TAPS];
  longint zero_checked = 0;
  int zero_mismatches = 0;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap_products
    assign products_now[0][tap] = {bench.dut.u_fir_0.g_tap[tap].u_tap.even_low, bench.dut.u_fir_0.g_tap[tap].u_tap.even_mid,
                                   bench.dut.u_fir_0.g_tap[tap].u_tap.even_high, bench.dut.u_fir_0.g_tap[tap].u_tap.odd_low,
                                   bench.dut.u_fir_0.g_tap[tap].u_tap.odd_mid, bench.dut.u_fir_0.g_tap[tap].u_tap.odd_high};
    assign products_now[1][tap] = {bench.dut.u_fir_1.g_tap[tap].u_tap.even_low, bench.dut.u_fir_1.g_tap[tap].u_tap.even_mid,
                                   bench.dut.u_fir_1.g_tap[tap].u_tap.even_high, bench.dut.u_fir_1.g_tap[tap].u_tap.odd_low,
                                   bench.dut.u_fir_1.g_tap[tap].u_tap.odd_mid, bench.dut.u_fir_1.g_tap[tap].u_tap.odd_high};
  end

  // Check the zero taps on every clock out of reset
  always @(posedge bench.clk) begin
    if (bench.dut.rst === 1'b0) begin
      for (int r = 0; r < READERS; r++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          if (word_now[r][tap][20:11] === 10'd0 && triple_now[r][tap] === 12'd0) begin
            zero_checked++;
            if (products_now[r][tap] !== {ZERO_PRODUCTS, ZERO_PRODUCTS}) begin
              zero_mismatches++;
              if (zero_mismatches <= PRINTED_VIOLATIONS)
                $error("zero tap %0d of reader %0d gives products %h at cycle %0d", tap, r, products_now[r][tap],
                       clock_index);
            end
          end
        end
      end
    end
  end

  // Follow the word and triple registers of both filters
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap_state
    assign word_now[0][tap] = bench.dut.u_fir_0.g_tap[tap].u_tap.word;
    assign word_now[1][tap] = bench.dut.u_fir_1.g_tap[tap].u_tap.word;
    assign triple_now[0][tap] = bench.dut.u_fir_0.g_tap[tap].u_tap.triple;
    assign triple_now[1][tap] = bench.dut.u_fir_1.g_tap[tap].u_tap.triple;
  end

  // Expect each tap and triple enable from the registers before the edge
  always @(posedge bench.clk) begin
    logic restore;
    logic [3:0] mu;
    logic update [READERS];
    logic [3*TAPS-1:0] delta [READERS];
    logic tap_open [READERS][TAPS];
    logic group_carry [READERS][GROUPS];
    int reader;
    int index;
    restore = bench.dut.restore_strobe;
    mu = bench.dut.lms_mu;
    update[0] = bench.dut.u_lms_0.request & bench.dut.u_lms_0.update_allow;
    update[1] = bench.dut.u_lms_1.request & bench.dut.u_lms_1.update_allow;
    delta[0] = bench.dut.u_lms_0.lms_delta;
    delta[1] = bench.dut.u_lms_1.lms_delta;

    // Form the opens and carries of each tap and group
    for (int r = 0; r < READERS; r++) begin
      for (int group = 0; group < GROUPS; group++) group_carry[r][group] = 1'b0;
      for (int tap = 0; tap < TAPS; tap++) begin
        tap_open[r][tap] = restore | update[r] & (delta[r][3*tap +: 3] != 3'd0);
        group_carry[r][tap / GROUP_TAPS] = group_carry[r][tap / GROUP_TAPS]
                                           | carries(delta[r][3*tap +: 3], word_now[r][tap], mu);
      end
      update_ring[r][clock_index % RING] = update[r] === 1'b1;
    end

    foreach (gate_names[slot]) begin
      reader = gate_reader[slot];
      index = gate_index[slot];
      if (gate_model[slot] == "tap" && index >= 0 && index < TAPS)
        expected_ring[slot][clock_index % RING] = tap_open[reader][index];
      else if (gate_model[slot] == "triple" && index >= 0 && index < GROUPS)
        expected_ring[slot][clock_index % RING] = restore | update[reader] & group_carry[reader][index];
      else
        expected_ring[slot][clock_index % RING] = 1'bx;
    end

    // Mark the edge before as a move where a triple or coefficient changed
    for (int r = 0; r < READERS; r++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (clock_index > 0 && (triple_now[r][tap] !== triple_before[r][tap]
                                || word_now[r][tap][20:11] !== word_before[r][tap][20:11]))
          moved_ring[r][tap / GROUP_TAPS][(clock_index - 1) % RING] = 1'b1;
        triple_before[r][tap] = triple_now[r][tap];
        word_before[r][tap] = word_now[r][tap];
      end
    end
  end

  // Compare the gated lines with the shadow lines at every delta capture
  always @(posedge bench.clk) begin
    logic [EVEN_DEPTH:1] line_even [READERS];
    logic [ODD_DEPTH:1] line_odd [READERS];
    logic [1:0] error_even [READERS];
    logic [1:0] error_odd [READERS];
    logic qualified [READERS];
    logic [6:0] sample_even [READERS];
    logic [6:0] sample_odd [READERS];
    logic [1:0] sign_even [READERS];
    logic [1:0] sign_odd [READERS];
    longint edges;
    line_even[0] = bench.dut.u_lms_0.positive_even;
    line_odd[0] = bench.dut.u_lms_0.positive_odd;
    error_even[0] = bench.dut.u_lms_0.error_even;
    error_odd[0] = bench.dut.u_lms_0.error_odd;
    qualified[0] = bench.dut.u_lms_0.qualified;
    sample_even[0] = bench.dut.u_lms_0.sample_even;
    sample_odd[0] = bench.dut.u_lms_0.sample_odd;
    sign_even[0] = bench.dut.u_lms_0.err_sign_even;
    sign_odd[0] = bench.dut.u_lms_0.err_sign_odd;
    line_even[1] = bench.dut.u_lms_1.positive_even;
    line_odd[1] = bench.dut.u_lms_1.positive_odd;
    error_even[1] = bench.dut.u_lms_1.error_even;
    error_odd[1] = bench.dut.u_lms_1.error_odd;
    qualified[1] = bench.dut.u_lms_1.qualified;
    sample_even[1] = bench.dut.u_lms_1.sample_even;
    sample_odd[1] = bench.dut.u_lms_1.sample_odd;
    sign_even[1] = bench.dut.u_lms_1.err_sign_even;
    sign_odd[1] = bench.dut.u_lms_1.err_sign_odd;

    // Note the first edge of each swap
    if (bench.dut.swap_busy === 1'b1 && !swap_before) swap_first = clock_index;
    swap_before = bench.dut.swap_busy === 1'b1;

    for (int r = 0; r < READERS; r++) begin
      if (qualified[r] === 1'b1 && bench.dut.rst === 1'b0) begin
        captures[r]++;
        edges = -1;
        if (load_swap[r] >= 0) begin
          first_captures[r]++;
          edges = clock_index - load_swap[r];
          if (least_edges[r] < 0 || edges < least_edges[r]) least_edges[r] = edges;
          load_swap[r] = -1;
        end
        if (line_even[r] !== shadow_even[r] || line_odd[r] !== shadow_odd[r] || error_even[r] !== shadow_error_even[r]
            || error_odd[r] !== shadow_error_odd[r]) begin
          line_mismatches[r]++;
          total_mismatches++;
          if (line_mismatches[r] <= PRINTED_VIOLATIONS)
            $error("gate u_lms_%0d.u_line_gate: lines differ from the ungated copy at cycle %0d%s: %s", r,
                   bench.cycle, (edges >= 0) ? $sformatf(", first capture %0d edges after a swap began", edges) : "",
                   $sformatf("even %b/%b, odd %b/%b, errors %b%b/%b%b", line_even[r], shadow_even[r], line_odd[r],
                             shadow_odd[r], error_even[r], error_odd[r], shadow_error_even[r], shadow_error_odd[r]));
        end
      end

      // Count the next capture as the first after this load
      if (bench.dut.restore_strobe === 1'b1) load_swap[r] = swap_first;

      // Shift the shadow lines on every edge
      shadow_even[r] = {shadow_even[r][EVEN_DEPTH-1:1], ~sample_even[r][6]};
      shadow_odd[r] = {shadow_odd[r][ODD_DEPTH-1:1], ~sample_odd[r][6]};
      shadow_error_even[r] = sign_even[r];
      shadow_error_odd[r] = sign_odd[r];
    end
  end

  // Note the events of each clock before its edge acts
  always @(posedge bench.clk) begin
    logic [27:0] adc;
    logic [1:0] gate_pins;
    logic [EVENTS-1:0] happened;
    adc = {bench.adc_rd0_even, bench.adc_rd0_odd, bench.adc_rd1_even, bench.adc_rd1_odd};
    gate_pins = {bench.fmt_servo_gate, bench.fmt_read_gate};
    happened = '0;
    happened[EVENT_RESET] = bench.rst_n !== 1'b1 || bench.axi_aresetn !== 1'b1 || bench.dut.rst !== 1'b0;
    happened[EVENT_AXI] = bench.axi_awvalid !== 1'b0 || bench.axi_wvalid !== 1'b0 || bench.axi_arvalid !== 1'b0
                          || bench.axi_bvalid !== 1'b0 || bench.axi_rvalid !== 1'b0;
    happened[EVENT_RUN] = bench.dut.running !== 1'b0;
    happened[EVENT_SWAP] = bench.dut.swap_busy !== 1'b0;
    happened[EVENT_ADC] = adc !== adc_before;
    happened[EVENT_GATE_PIN] = gate_pins !== gate_pins_before;
    happened[EVENT_DATA] = bench.dut.mode_servo !== 1'b1;
    happened[EVENT_CAPTURE] = bench.dut.capture_arm !== 1'b0 || bench.dut.capture_busy !== 1'b0;
    happened[EVENT_SERVO] = bench.dut.mode_servo !== 1'b0;
    for (int kind = 0; kind < EVENTS; kind++) begin
      cumulative[kind][clock_index % RING] = ((clock_index == 0) ? 0 : cumulative[kind][(clock_index - 1) % RING])
                                             + int'(happened[kind]);
    end
    cycle_ring[clock_index % RING] = bench.cycle;
    adc_before = adc;
    gate_pins_before = gate_pins;
    if (bench.rst_n === 1'b0 && reset_edges < 6) reset_edges++;
  end

  // Judge the clock LAG edges back, once the events after it are known
  always @(negedge bench.clk) begin
    longint judged;
    judged = clock_index - LAG;
    if (reset_edges >= 6 && judged > 2 * RING / 4) begin
      foreach (gate_names[slot]) begin
        if (clocked_ring[slot][judged % RING]) begin
          if (edge_ring[slot][judged % RING] && quiet(EVENT_RESET, judged, 2, 0)) opened[slot]++;
          if (stretches_judged && gate_stretch[slot] != "none" && in_stretch(gate_stretch[slot], judged)) begin
            checked[slot]++;
            if (enable_ring[slot][judged % RING] !== 1'b0 || edge_ring[slot][judged % RING])
              violation(slot, judged);
          end
          if ((gate_model[slot] == "tap" || gate_model[slot] == "triple") && quiet(EVENT_RESET, judged, 2, 0))
            judge_exact(slot, judged);
        end
      end
    end
    foreach (gate_names[slot]) begin
      clocked_ring[slot][(clock_index + 1) % RING] = 0;
      edge_ring[slot][(clock_index + 1) % RING] = 0;
    end
    for (int r = 0; r < READERS; r++) begin
      update_ring[r][(clock_index + 1) % RING] = 0;
      for (int group = 0; group < GROUPS; group++) moved_ring[r][group][(clock_index + 1) % RING] = 0;
    end
    clock_index++;
  end

  // Check the enable and gated edge against the model and the group's moves
  function automatic void judge_exact(input int slot, input longint judged);
    logic expected;
    bit moved;
    int reader;
    reader = gate_reader[slot];
    expected = expected_ring[slot][judged % RING];
    exact_checked[slot]++;
    if (update_ring[reader][judged % RING] && quiet(EVENT_SERVO, judged, 0, 0)) exact_updates[slot]++;
    if ($isunknown(expected) || enable_ring[slot][judged % RING] !== expected
        || edge_ring[slot][judged % RING] !== expected) begin
      mismatches[slot]++;
      total_mismatches++;
      if (mismatches[slot] <= PRINTED_VIOLATIONS)
        $error("gate %s enable %b, gated edge %b, model %b at cycle %0d", gate_names[slot],
               enable_ring[slot][judged % RING], edge_ring[slot][judged % RING], expected, cycle_ring[judged % RING]);
    end
    moved = gate_model[slot] == "triple" && moved_ring[reader][gate_index[slot]][judged % RING];
    if (moved) begin
      moves[slot]++;
      if (enable_ring[slot][judged % RING] !== 1'b1) begin
        missed_moves[slot]++;
        total_mismatches++;
        if (missed_moves[slot] <= PRINTED_VIOLATIONS)
          $error("gate %s closed while a triple or coefficient of its group moved at cycle %0d", gate_names[slot],
                 cycle_ring[judged % RING]);
      end
    end
  endfunction

  // Append the model results to a gate's report line
  function automatic string model_report(input int slot);
    int reader;
    reader = gate_reader[slot];
    case (gate_model[slot])
      "tap": return $sformatf(", model tap, exact %0d clocks, %0d data updates, mismatches %0d", exact_checked[slot],
                              exact_updates[slot], mismatches[slot]);
      "triple": return $sformatf({", model triple, exact %0d clocks, %0d data updates, mismatches %0d, ",
                                  "moves %0d, missed %0d"}, exact_checked[slot], exact_updates[slot], mismatches[slot],
                                 moves[slot], missed_moves[slot]);
      "lines": return $sformatf({", model lines, captures %0d, first after a load %0d, ",
                                 "least edges from a swap %0d, mismatches %0d"}, captures[reader],
                                first_captures[reader], least_edges[reader], line_mismatches[reader]);
      "unknown": return ", model unknown";
      default: return "";
    endcase
  endfunction

  function automatic void violation(input int slot, input longint judged);
    violations[slot]++;
    total_violations++;
    if (violations[slot] <= PRINTED_VIOLATIONS)
      $error("gate %s open in its %s stretch: enable %b at cycle %0d", gate_names[slot], gate_stretch[slot],
             enable_ring[slot][judged % RING], cycle_ring[judged % RING]);
  endfunction

  // Report every gate and settle the verdict
  initial begin
    int closed_gates;
    int stuck;
    int unknown_models;
    wait (bench.finish_requested);
    closed_gates = 0;
    stuck = 0;
    unknown_models = 0;
    foreach (gate_names[slot]) begin
      $display("gate %s stretch %s checked %0d clocks, opened %0d, violations %0d%s", gate_names[slot],
               gate_stretch[slot], checked[slot], opened[slot], violations[slot], model_report(slot));
      if (gate_model[slot] == "unknown") unknown_models++;
      if (gate_stretch[slot] != "none") begin
        closed_gates++;
        if (stretches_judged && bench.test_name == opening_run(gate_names[slot]) && opened[slot] == 0) begin
          stuck++;
          $error("gate %s never opened in the %s run", gate_names[slot], bench.test_name);
        end
      end
    end
    if (gate_names.size() >= GATES) bench.fail($sformatf("gate monitor: more than %0d gates", GATES - 1));
    if (total_violations > 0)
      bench.fail($sformatf("gate monitor: %0d clocks with a gate open in its stretch", total_violations));
    if (unknown_models > 0)
      bench.fail($sformatf("gate monitor: %0d modelled gates without a reader or index", unknown_models));
    if (total_mismatches > 0)
      bench.fail($sformatf("gate monitor: %0d clocks off the tap, triple or line model", total_mismatches));
    if (stuck > 0) bench.fail($sformatf("gate monitor: %0d gates never opened", stuck));
    $display("zero taps: checked %0d tap clocks, mismatches %0d", zero_checked, zero_mismatches);
    if (zero_mismatches > 0)
      bench.fail($sformatf("gate monitor: %0d tap clocks of zero taps with live products", zero_mismatches));

    if (gate_names.size() < GATES && total_violations + unknown_models + total_mismatches + stuck + zero_mismatches == 0) begin
      if (stretches_judged)
        bench.pass($sformatf("gate monitor: %0d gates closed in their stretches, models hold, %0d gates seen",
                             closed_gates, gate_names.size()));
      else
        bench.pass($sformatf("gate monitor: tap, triple and line models hold, stretches not judged, %0d gates seen",
                             gate_names.size()));
    end
  end

endmodule
