// RCFE top-level testbench

module rcfe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rcfe_tb_pkg::*;

  // Top-level pins
  logic        clk;
  logic        rst_n;
  logic [6:0]  adc_rd0_even;
  logic [6:0]  adc_rd0_odd;
  logic [6:0]  adc_rd1_even;
  logic [6:0]  adc_rd1_odd;
  logic [7:0]  phy_phase_code;
  logic [7:0]  phy_gain_rd0;
  logic [7:0]  phy_gain_rd1;
  logic [6:0]  phy_offset_rd0;
  logic [6:0]  phy_offset_rd1;
  logic        fmt_servo_gate;
  logic        fmt_read_gate;
  logic [9:0]  eq_sample_even;
  logic [9:0]  eq_sample_odd;
  logic        eq_valid;
  logic [31:0] servo_result;
  logic        servo_valid;
  logic        clk_axi_phase;
  logic        axi_aresetn;
  logic [15:0] axi_awaddr;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [15:0] axi_araddr;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  rcfe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_rd0_even   (adc_rd0_even),
    .adc_rd0_odd    (adc_rd0_odd),
    .adc_rd1_even   (adc_rd1_even),
    .adc_rd1_odd    (adc_rd1_odd),
    .phy_phase_code (phy_phase_code),
    .phy_gain_rd0   (phy_gain_rd0),
    .phy_gain_rd1   (phy_gain_rd1),
    .phy_offset_rd0 (phy_offset_rd0),
    .phy_offset_rd1 (phy_offset_rd1),
    .fmt_servo_gate (fmt_servo_gate),
    .fmt_read_gate  (fmt_read_gate),
    .eq_sample_even (eq_sample_even),
    .eq_sample_odd  (eq_sample_odd),
    .eq_valid       (eq_valid),
    .servo_result   (servo_result),
    .servo_valid    (servo_valid),
    .clk_axi_phase  (clk_axi_phase),
    .axi_aresetn    (axi_aresetn),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  rcfe_tb_axi axi (
    .aresetn (axi_aresetn),
    .awaddr  (axi_awaddr),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .araddr  (axi_araddr),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  // Run options
  string test_name = "registers";
  string parity_name = "even";
  int axi_parity = 0;
  real period_ns = 0.7405;
  longint max_cycles = 80000;

  // Generate the main clock
  initial begin
    real high_ns;
    real low_ns;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7405;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Reporting
  localparam int REPORT_OK = 0;
  localparam int REPORT_FAIL = 1;
  localparam int REPORT_INFO = 2;
  localparam int REPORT_FIGURE = 3;
  localparam int PRINTED_FAILURES = 60;

  longint cycle = 0;
  int failures = 0;
  int printed_failures = 0;
  int checks = 0;
  bit last_tick_sample = 0;
  bit finished = 0;
  bit finish_requested = 0;

  // Messages are queued and printed by the cycle process. The simulator copies every
  // function body into each call site, so these bodies must stay short.
  int report_kind [$];
  longint report_cycle [$];
  string report_text [$];

  function automatic void fail(input string message);
    failures++;
    report_kind.push_back(REPORT_FAIL);
    report_cycle.push_back(cycle);
    report_text.push_back(message);
  endfunction

  function automatic void pass(input string message);
    checks++;
    report_kind.push_back(REPORT_OK);
    report_cycle.push_back(cycle);
    report_text.push_back(message);
  endfunction

  function automatic void note(input string message);
    report_kind.push_back(REPORT_INFO);
    report_cycle.push_back(cycle);
    report_text.push_back(message);
  endfunction

  function automatic void figure(input string name, input string value);
    report_kind.push_back(REPORT_FIGURE);
    report_cycle.push_back(cycle);
    report_text.push_back({name, " ", value});
  endfunction

  function automatic void flush_reports();
    int kind;
    longint at;
    string text;
    while (report_text.size() > 0) begin
      kind = report_kind.pop_front();
      at = report_cycle.pop_front();
      text = report_text.pop_front();
      if (kind == REPORT_OK) begin
        $display("ok   cycle %0d: %s", at, text);
      end else if (kind == REPORT_INFO) begin
        $display("info cycle %0d: %s", at, text);
      end else if (kind == REPORT_FIGURE) begin
        $display("FIGURE %s", text);
      end else begin
        printed_failures++;
        if (printed_failures <= PRINTED_FAILURES) $display("FAIL cycle %0d: %s", at, text);
        if (printed_failures == PRINTED_FAILURES) $display("FAIL further failures are counted but not printed");
      end
    end
  endfunction

  function automatic string signed_text(input int value);
    return (value < 0) ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (condition) pass(message);
    else fail(message);
  endfunction

  function automatic void check_value(input string what, input logic [31:0] got,
                                      input logic [31:0] expected);
    if (got === expected) pass($sformatf("%s = 0x%08h", what, got));
    else fail($sformatf("%s = 0x%08h, expected 0x%08h", what, got, expected));
  endfunction

  task automatic finish_bench();
    int total;
    if (finished) return;
    finished = 1;
    if (axi.errors == 0 && axi.edge_number > 0)
      pass($sformatf("AXI monitor found no protocol error in %0d AXI edges", axi.edge_number));
    flush_reports();
    total = failures + axi.errors;
    $display("FIGURE cycles %0d", cycle);
    $display("SUMMARY %0d checks passed, %0d failed, %0d cycles", checks, total, cycle);
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", total);
      $finish;
    end
  endtask

  // Stop the run at the next falling edge
  task automatic fatal(input string message);
    fail({message, ", run stopped"});
    finish_requested = 1;
    forever tick();
  endtask

  // Guard against a wait that never returns
  initial begin
    real guard_period;
    if (!$value$plusargs("period_ns=%f", guard_period)) guard_period = 0.7405;
    #(guard_period * 300000.0);
    fail("watchdog time limit reached");
    finish_bench();
  end

  // Stimulus
  typedef enum int {STIMULUS_FIXED, STIMULUS_RANDOM, STIMULUS_TOGGLE} stimulus_mode_t;

  localparam int HISTORY = 256;

  stimulus_mode_t stimulus_mode = STIMULUS_FIXED;
  logic [6:0] stimulus_sample [4] = '{default: '0};
  logic stimulus_servo_gate = 1'b0;
  logic stimulus_read_gate = 1'b0;
  logic [31:0] stimulus_state = 32'h1234_5678;
  int stimulus_bits = 7;
  logic [6:0] history_sample [HISTORY][4];
  logic history_servo [HISTORY];
  logic history_read [HISTORY];
  logic driven_servo_gate = 1'b0;

  // Capture words expected from the driven samples
  logic [31:0] capture_expected [CAPTURE_WORDS];
  bit capture_recording = 0;
  longint capture_start = 0;

  // Vector scenario
  localparam int VECTOR_LINES = 16384;
  localparam int SETUP_LINES = 4096;
  localparam int ACCESS_LINES = 64;
  localparam int ACCESS_SPAN = 48;

  logic [31:0] vector_in [VECTOR_LINES];
  logic [95:0] vector_out [VECTOR_LINES];
  logic [47:0] vector_setup [SETUP_LINES];
  logic [31:0] vector_bank [CONTEXTS * CONTEXT_WORDS];
  logic [67:0] vector_access [ACCESS_LINES];
  int access_count = 0;
  int access_failures = 0;
  bit vector_seen_valid [VECTOR_LINES];
  int vector_count = 0;
  int vector_line = 0;
  bit vector_armed = 0;
  bit vector_playing = 0;
  bit vector_done = 0;
  int vector_mismatches = 0;

  // Output checks
  bit outputs_checked = 0;
  bit expect_quiet = 0;
  int quiet_violations = 0;
  bit previous_valid = 0;
  longint low_start = -1;
  longint last_gap_start = -1;
  longint last_gap_length = 0;
  int gap_count = 0;

  // Equalizer reference for known taps
  bit fir_check = 0;
  bit fir_switch_armed = 0;
  context_t fir_image;
  context_t fir_next_image;
  string fir_name = "";
  string fir_next_name = "";
  int fir_matched = 0;
  int fir_mismatched = 0;

  function automatic logic [6:0] random_sample();
    logic [6:0] value;
    stimulus_state = next_random(stimulus_state);
    value = stimulus_state[6:0];
    if (stimulus_bits < 7) value = 7'(signed'(value) >>> (7 - stimulus_bits));
    return value;
  endfunction

  function automatic int history_x(input int reader, input longint sample_index);
    longint clock_index;
    int phase;
    if (sample_index < 0) return 0;
    clock_index = sample_index >> 1;
    phase = int'(sample_index & 1);
    if (clock_index > cycle || cycle - clock_index >= HISTORY - 1) return 0;
    return sign_extend7(history_sample[clock_index % HISTORY][2*reader+phase]);
  endfunction

  // Equalized pair of the samples driven in one cycle
  function automatic void reference_pair(input context_t image, input longint capture_cycle,
                                         output int even, output int odd);
    longint f [2];
    longint m;
    for (int phase = 0; phase < 2; phase++) begin
      m = 2 * capture_cycle + phase;
      for (int reader = 0; reader < 2; reader++) begin
        f[reader] = 0;
        for (int k = 0; k < TAPS; k++) begin
          f[reader] += longint'(coefficient_of(image.taps[reader][k])) * history_x(reader, m - k);
        end
      end
      if (phase == 0) even = equalize(f[0], f[1]);
      else odd = equalize(f[0], f[1]);
    end
  endfunction

  function automatic void drive_inputs();
    logic [6:0] x [4];
    logic servo;
    logic read;
    logic [31:0] word;
    logic mode_flag;
    longint index;

    servo = stimulus_servo_gate;
    read = stimulus_read_gate;
    for (int i = 0; i < 4; i++) x[i] = stimulus_sample[i];

    // Pick the source of this cycle
    if (vector_playing) begin
      word = vector_in[vector_line];
      x[0] = word[6:0];
      x[1] = word[13:7];
      x[2] = word[20:14];
      x[3] = word[27:21];
      servo = word[29];
      read = word[28];
      vector_line++;
      if (vector_line >= vector_count) begin
        vector_playing = 0;
        vector_done = 1;
      end
    end else if (stimulus_mode == STIMULUS_RANDOM) begin
      for (int i = 0; i < 4; i++) x[i] = random_sample();
    end else if (stimulus_mode == STIMULUS_TOGGLE) begin
      servo = driven_servo_gate;
      if ((cycle % 4) == 0) servo = !driven_servo_gate;
    end

    // Drive the pins
    adc_rd0_even = x[0];
    adc_rd0_odd = x[1];
    adc_rd1_even = x[2];
    adc_rd1_odd = x[3];
    fmt_servo_gate = servo;
    fmt_read_gate = read;

    // Record what was driven
    for (int i = 0; i < 4; i++) history_sample[cycle % HISTORY][i] = x[i];
    history_servo[cycle % HISTORY] = servo;
    history_read[cycle % HISTORY] = read;
    driven_servo_gate = servo;

    // Build the capture word; the mode register takes a gate level captured at G at edge G + 3
    if (capture_recording) begin
      index = cycle - capture_start;
      mode_flag = history_servo[(cycle - 3) % HISTORY];
      if (index >= 0 && index < CAPTURE_WORDS) begin
        capture_expected[index] = {1'b0, mode_flag, read, servo, x[3], x[2], x[1], x[0]};
      end
      if (index >= CAPTURE_WORDS - 1) capture_recording = 0;
    end
  endfunction

  function automatic void compare_field(input int line, input string field, input logic [31:0] got,
                                        input logic [31:0] expected, input bit compared);
    if (compared && got !== expected) begin
      vector_mismatches++;
      if (vector_mismatches <= 20)
        fail($sformatf("line %0d %s = 0x%0h, expected 0x%0h", line, field, got, expected));
    end
  endfunction

  function automatic void compare_vector_line(input int line);
    logic [95:0] expected;
    bit eq_expected;
    bit servo_expected;
    expected = vector_out[line];
    eq_expected = expected[91];
    servo_expected = expected[32];
    vector_seen_valid[line] = (eq_valid === 1'b1);
    compare_field(line, "eq_valid", 32'(eq_valid), 32'(expected[91]), 1);
    compare_field(line, "eq_sample_even", 32'(eq_sample_even), 32'(expected[90:81]), eq_expected);
    compare_field(line, "eq_sample_odd", 32'(eq_sample_odd), 32'(expected[80:71]), eq_expected);
    compare_field(line, "phy_phase_code", 32'(phy_phase_code), 32'(expected[70:63]), 1);
    compare_field(line, "phy_gain_rd0", 32'(phy_gain_rd0), 32'(expected[62:55]), 1);
    compare_field(line, "phy_gain_rd1", 32'(phy_gain_rd1), 32'(expected[54:47]), 1);
    compare_field(line, "phy_offset_rd0", 32'(phy_offset_rd0), 32'(expected[46:40]), 1);
    compare_field(line, "phy_offset_rd1", 32'(phy_offset_rd1), 32'(expected[39:33]), 1);
    compare_field(line, "servo_valid", 32'(servo_valid), 32'(expected[32]), 1);
    compare_field(line, "servo_result", servo_result, expected[31:0], servo_expected);
  endfunction

  // Check the pins of the current cycle
  function automatic void observe();
    bit valid_now;
    int even;
    int odd;

    valid_now = (eq_valid === 1'b1);

    // Keep the outputs quiet in main reset
    if (expect_quiet && (eq_valid !== 1'b0 || servo_valid !== 1'b0)) begin
      quiet_violations++;
      if (quiet_violations <= 5) fail("eq_valid or servo_valid high while the main domain is in reset");
    end

    // Reject unknown values after reset
    if (outputs_checked && $isunknown({eq_valid, servo_valid, phy_phase_code, phy_gain_rd0,
                                       phy_gain_rd1, phy_offset_rd0, phy_offset_rd1})) begin
      fail("flag or loop output unknown after reset");
    end
    if (outputs_checked && valid_now && $isunknown({eq_sample_even, eq_sample_odd}))
      fail("equalized sample unknown while eq_valid is high");
    if (outputs_checked && servo_valid === 1'b1 && $isunknown(servo_result))
      fail("servo_result unknown while servo_valid is high");

    // Track runs of eq_valid low
    if (previous_valid && !valid_now) low_start = cycle;
    if (!previous_valid && valid_now && low_start >= 0) begin
      last_gap_start = low_start;
      last_gap_length = cycle - low_start;
      gap_count++;
      low_start = -1;
    end
    previous_valid = valid_now;

    // Compare against the equalizer reference
    if (fir_check) begin
      if (fir_switch_armed && !valid_now) begin
        fir_image = fir_next_image;
        fir_name = fir_next_name;
        fir_switch_armed = 0;
      end
      if (valid_now) begin
        reference_pair(fir_image, cycle - EQ_LATENCY, even, odd);
        if (sign_extend10(eq_sample_even) == even && sign_extend10(eq_sample_odd) == odd) begin
          fir_matched++;
        end else begin
          fir_mismatched++;
          if (fir_mismatched <= 8)
            fail($sformatf("equalized pair (%0d, %0d), expected (%0d, %0d) from taps of %s",
                           sign_extend10(eq_sample_even), sign_extend10(eq_sample_odd), even, odd,
                           fir_name));
        end
      end
    end

    // Start and compare the vector stream
    if (vector_armed && !vector_playing && !vector_done && valid_now) begin
      vector_playing = 1;
      vector_armed = 0;
      vector_line = 0;
      note($sformatf("eq_valid first high after the run write, stream starts (R = %0d)", cycle - 1));
    end
    if (vector_playing) compare_vector_line(vector_line);
  endfunction

  // Access checks
  localparam int ACCESS_TIMEOUT = 5000;

  bit expect_okay = 1;
  int access_wait = 0;

  // Check responses and time-outs once per AXI edge
  task automatic check_responses();
    if (axi.write_done && axi.write_done_cycle == cycle && expect_okay && axi.write_resp !== RESP_OKAY)
      fail($sformatf("write 0x%04h answered %0d, expected OKAY", axi.write_address, axi.write_resp));
    if (axi.read_done && axi.read_done_cycle == cycle) begin
      if (expect_okay && axi.read_resp !== RESP_OKAY)
        fail($sformatf("read 0x%04h answered %0d, expected OKAY", axi.read_address, axi.read_resp));
      if (axi.read_address == ADDR_STATUS && axi.read_data[31:7] !== '0)
        fail($sformatf("STATUS reserved bits set: 0x%08h", axi.read_data));
    end
    access_wait = (axi.write_busy() || axi.read_busy()) ? access_wait + 2 : 0;
    if (access_wait > ACCESS_TIMEOUT) begin
      fail($sformatf("access to 0x%04h not answered in %0d cycles",
                     axi.write_busy() ? axi.write_address : axi.read_address, access_wait));
      finish_bench();
    end
  endtask

  // Run every cycle at the falling edge: observe the pins, step the AXI master, drive the inputs
  event cycle_done;

  always @(negedge clk) begin
    flush_reports();
    if (finish_requested) finish_bench();
    cycle++;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: %0d cycles without finishing", max_cycles));
      finish_bench();
    end
    observe();
    last_tick_sample = ((cycle % 2) == axi_parity);
    clk_axi_phase = !last_tick_sample;
    if (last_tick_sample) begin
      axi.sample_edge(cycle);
      check_responses();
    end else begin
      axi.drive_edge();
    end
    drive_inputs();
    ->cycle_done;
  end

  // Test code runs between falling edges. Keep this task a bare wait, because the
  // simulator copies a task body into every call site.
  task automatic tick();
    @(cycle_done);
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  // Return after a sample tick, so that a new request is driven in the next cycle
  task automatic align_to_request();
    if (!last_tick_sample) tick();
  endtask

  task automatic align_to_drive();
    if (last_tick_sample) tick();
  endtask

  // AXI accesses
  task automatic wait_write(output logic [1:0] resp);
    while (!axi.write_done) tick();
    resp = axi.write_resp;
  endtask

  task automatic wait_read(output logic [31:0] data, output logic [1:0] resp);
    while (!axi.read_done) tick();
    data = axi.read_data;
    resp = axi.read_resp;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] resp);
    axi.start_write(address, data, strobe);
    wait_write(resp);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] resp);
    axi.start_read(address);
    wait_read(data, resp);
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(address, data, 4'hF, resp);
  endtask

  task automatic write_strobed(input logic [15:0] address, input logic [31:0] data,
                               input logic [3:0] strobe);
    logic [1:0] resp;
    axi_write(address, data, strobe, resp);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(address, data);
    check_value($sformatf("%s (0x%04h)", what, address), data, expected);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_reg(ADDR_STATUS, status);
  endtask

  task automatic wait_status_bit(input int bit_index, input logic value, input int limit,
                                 input string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (status[bit_index] === value) break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: STATUS bit %0d not %0d after %0d cycles (0x%08h)", what, bit_index,
                       value, limit, status));
        return;
      end
    end
    pass($sformatf("%s: STATUS bit %0d is %0d", what, bit_index, value));
  endtask

  task automatic wait_eq_valid(input int limit, input string what);
    longint start;
    start = cycle;
    while (eq_valid !== 1'b1) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("%s: eq_valid not high within %0d cycles", what, limit));
        return;
      end
    end
    pass($sformatf("%s: eq_valid high %0d cycles after the request", what, cycle - start));
  endtask

  task automatic wait_eq_steady(input int run_length, input int limit);
    int run;
    longint start;
    run = 0;
    start = cycle;
    while (run < run_length) begin
      tick();
      run = (eq_valid === 1'b1) ? run + 1 : 0;
      if (cycle - start > limit) begin
        fail($sformatf("eq_valid not steady within %0d cycles", limit));
        return;
      end
    end
  endtask

  // Context bank through the window
  task automatic write_context(input int context_index, input context_t image);
    for (int w = 0; w < 30; w++) write_reg(context_address(context_index, w), context_word(image, w));
  endtask

  task automatic read_context_word(input int context_index, input int word, output logic [31:0] data);
    read_reg(context_address(context_index, word), data);
  endtask

  task automatic expect_context_word(input int context_index, input int word,
                                     input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_context_word(context_index, word, data);
    check_value($sformatf("%s: context %0d word %0d", what, context_index, word), data, expected);
  endtask

  task automatic expect_context(input int context_index, input context_t image, input string what);
    logic [31:0] data;
    int bad;
    bad = 0;
    for (int w = 0; w < 28; w++) begin
      read_context_word(context_index, w, data);
      if (data !== context_word(image, w)) begin
        bad++;
        fail($sformatf("%s: context %0d word %0d = 0x%08h, expected 0x%08h", what, context_index, w,
                       data, context_word(image, w)));
      end
    end
    if (bad == 0) pass($sformatf("%s: context %0d holds the expected taps and loop states", what,
                                 context_index));
  endtask

  // Equalizer reference control
  function automatic void fir_begin(input context_t image, input string name);
    fir_check = 1;
    fir_image = image;
    fir_name = name;
    fir_switch_armed = 0;
    fir_matched = 0;
    fir_mismatched = 0;
  endfunction

  // Switch the reference taps at the next low eq_valid, the start of the swap gap
  function automatic void fir_expect_swap(input context_t image, input string name);
    fir_next_image = image;
    fir_next_name = name;
    fir_switch_armed = 1;
  endfunction

  function automatic void fir_end(input string what);
    if (fir_check) begin
      if (fir_mismatched == 0 && fir_matched > 0)
        pass($sformatf("%s: %0d equalized pairs match the reference (now %s)", what, fir_matched,
                       fir_name));
      else if (fir_mismatched == 0)
        fail($sformatf("%s: no valid equalized pair was compared", what));
      else
        fail($sformatf("%s: %0d of %0d equalized pairs differ from the reference", what,
                       fir_mismatched, fir_matched + fir_mismatched));
    end
    fir_check = 0;
    fir_switch_armed = 0;
  endfunction

  // Gate edges and swap gaps
  task automatic set_servo_gate(input logic level, output longint gate_cycle);
    stimulus_servo_gate = level;
    tick();
    gate_cycle = cycle;
  endtask

  function automatic void check_swap_gap(input longint gate_cycle, input string what);
    longint expected_start;
    expected_start = gate_cycle + GAP_START_AFTER_GATE;
    if (last_gap_start == expected_start && last_gap_length == GAP_CLOCKS)
      pass($sformatf("%s: swap gap of %0d clocks starts %0d clocks after the gate", what,
                     last_gap_length, last_gap_start - gate_cycle));
    else
      fail($sformatf("%s: swap gap at %s for %0d clocks, expected +%0d for %0d", what,
                     signed_text(int'(last_gap_start - gate_cycle)), last_gap_length,
                     GAP_START_AFTER_GATE, GAP_CLOCKS));
  endfunction

  // Raise the gate, hold it, lower it, and check both swap gaps
  task automatic servo_wedge(input int length, input context_t servo_image, input string servo_name,
                             input context_t data_image, input string data_name, input string what);
    longint gate_cycle;
    fir_expect_swap(servo_image, servo_name);
    set_servo_gate(1'b1, gate_cycle);
    ticks(GAP_START_AFTER_GATE + GAP_CLOCKS + 4);
    check_swap_gap(gate_cycle, $sformatf("%s, gate rise", what));
    ticks(length - GAP_START_AFTER_GATE - GAP_CLOCKS - 4);
    fir_expect_swap(data_image, data_name);
    set_servo_gate(1'b0, gate_cycle);
    ticks(GAP_START_AFTER_GATE + GAP_CLOCKS + 4);
    check_swap_gap(gate_cycle, $sformatf("%s, gate fall", what));
  endtask

  task automatic check_loop_codes(input context_t image, input string what);
    if (phy_phase_code === image.phase[23:16] && phy_gain_rd0 === image.gain[0][15:8] &&
        phy_gain_rd1 === image.gain[1][15:8] && phy_offset_rd0 === image.offset[0][15:9] &&
        phy_offset_rd1 === image.offset[1][15:9])
      pass($sformatf("%s: phy codes match the loaded loop states", what));
    else
      fail($sformatf("%s: phy codes %02h %02h %02h %02h %02h, loaded states give %02h %02h %02h %02h %02h",
                     what, phy_phase_code, phy_gain_rd0, phy_gain_rd1, phy_offset_rd0, phy_offset_rd1,
                     image.phase[23:16], image.gain[0][15:8], image.gain[1][15:8],
                     image.offset[0][15:9], image.offset[1][15:9]));
  endtask

  // Resets
  task automatic reset_all();
    rst_n = 1'b0;
    axi.set_reset(1);
    scan_en = 1'b0;
    scan_in = '0;
    stimulus_mode = STIMULUS_FIXED;
    stimulus_servo_gate = 1'b0;
    stimulus_read_gate = 1'b0;
    for (int i = 0; i < 4; i++) stimulus_sample[i] = '0;
    clk_axi_phase = 1'b0;
    ticks(12);
    axi.monitor_enable = 1;

    // Release rst_n between edges, then axi_aresetn just after an AXI edge
    rst_n = 1'b1;
    ticks(2);
    align_to_drive();
    axi.set_reset(0);
    note($sformatf("rst_n released at cycle %0d, axi_aresetn released, AXI clock rises on %s edges",
                   cycle - 2, parity_name));
    wait_status_bit(STATUS_MAIN_RESET, 1'b0, 200, "main domain out of reset");
    ticks(4);
    outputs_checked = 1;
  endtask

  task automatic main_reset_assert();
    rst_n = 1'b0;
    outputs_checked = 0;
    note("rst_n asserted");
    ticks(6);
    expect_quiet = 1;
  endtask

  task automatic main_reset_release();
    expect_quiet = 0;
    rst_n = 1'b1;
    note("rst_n released");
    check(quiet_violations == 0, "main reset: eq_valid and servo_valid stayed low");
  endtask

  task automatic start_engine(input string what);
    write_reg(ADDR_CONTROL, 32'h1);
    wait_status_bit(STATUS_RUNNING, 1'b1, 400, what);
    wait_eq_valid(400, what);
  endtask

  task automatic stop_engine(input string what);
    write_reg(ADDR_CONTROL, 32'h0);
    wait_status_bit(STATUS_RUNNING, 1'b0, 400, what);
    wait_status_bit(STATUS_SWAP_BUSY, 1'b0, 400, what);
  endtask

  // Vector scenarios
  function automatic int count_data_lines(input string name);
    int descriptor;
    int count;
    string line;
    byte first;
    descriptor = $fopen(name, "r");
    if (descriptor == 0) return -1;
    count = 0;
    while ($fgets(line, descriptor) > 0) begin
      first = line.getc(0);
      if ((first >= "0" && first <= "9") || (first >= "a" && first <= "f") || (first >= "A" && first <= "F"))
        count++;
    end
    $fclose(descriptor);
    return count;
  endfunction

  task automatic load_vectors(input string scenario);
    string folder;
    string base;
    int setup_lines;
    int out_lines;
    int bank_lines;
    if (!$value$plusargs("vectors=%s", folder)) folder = "tests/cases/vectors";
    base = {folder, "/", scenario};
    foreach (vector_setup[i]) vector_setup[i] = '1;

    // Check the files before reading them
    setup_lines = count_data_lines({base, "_setup.hex"});
    vector_count = count_data_lines({base, "_in.hex"});
    out_lines = count_data_lines({base, "_out.hex"});
    bank_lines = count_data_lines({base, "_bank.hex"});
    access_count = count_data_lines({base, "_access.hex"});
    if (setup_lines < 0 || vector_count < 0 || out_lines < 0 || bank_lines < 0 || access_count < 0)
      fatal($sformatf("vector files %s_{setup,in,out,bank,access}.hex missing", base));
    if (vector_count == 0 || vector_count > VECTOR_LINES || setup_lines > SETUP_LINES ||
        access_count > ACCESS_LINES)
      fatal($sformatf("%s: %0d stream lines, %0d setup lines, %0d accesses, outside the bench's arrays",
                      scenario, vector_count, setup_lines, access_count));
    if (out_lines != vector_count)
      fatal($sformatf("%s: %0d input lines but %0d output lines", scenario, vector_count, out_lines));
    if (bank_lines != CONTEXTS * CONTEXT_WORDS)
      fatal($sformatf("%s: bank file has %0d lines, expected %0d", scenario, bank_lines, CONTEXTS * CONTEXT_WORDS));

    $readmemh({base, "_setup.hex"}, vector_setup);
    $readmemh({base, "_in.hex"}, vector_in);
    $readmemh({base, "_out.hex"}, vector_out);
    $readmemh({base, "_bank.hex"}, vector_bank);
    if (access_count > 0) $readmemh({base, "_access.hex"}, vector_access);
    pass($sformatf("%s: %0d setup writes, %0d stream lines, %0d accesses and the bank image loaded",
                   scenario, setup_lines - 1, vector_count, access_count));
  endtask

  // Perform one access of the stream and compare a read
  task automatic run_vector_access(input int index);
    logic [67:0] entry;
    logic [31:0] data;
    logic [1:0] resp;
    int line;
    entry = vector_access[index];
    line = int'(entry[67:52]);
    if (entry[51:48] == 4'd1) begin
      axi_write(entry[47:32], entry[31:0], 4'hF, resp);
    end else if (entry[51:48] == 4'd2) begin
      axi_read(entry[47:32], data, resp);
      if (data !== entry[31:0]) begin
        access_failures++;
        fail($sformatf("line %0d: read of 0x%04h = 0x%08h, expected 0x%08h", line, entry[47:32], data,
                       entry[31:0]));
      end
    end else begin
      fatal($sformatf("access %0d has unknown operation %0d", index, entry[51:48]));
    end
    if (vector_line - line > ACCESS_SPAN) begin
      access_failures++;
      fail($sformatf("access of line %0d finished at line %0d, more than %0d lines later", line,
                     vector_line, ACCESS_SPAN));
    end
  endtask

  task automatic run_setup_writes();
    int line;
    logic [47:0] entry;
    line = 0;
    forever begin
      entry = vector_setup[line];
      if (entry === 48'hFFFF_FFFF_FFFF) break;
      if (entry[47:32] == ADDR_CONTROL && entry[0]) vector_armed = 1;
      write_reg(entry[47:32], entry[31:0]);
      line++;
      if (line >= SETUP_LINES) fatal("setup vector file has no end marker");
    end
    check(vector_armed, $sformatf("%0d setup writes performed, the last one sets CONTROL.run", line));
  endtask

  task automatic compare_bank(input string scenario);
    logic [31:0] data;
    int bad;
    bad = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int w = 0; w < CONTEXT_WORDS; w++) begin
        read_context_word(c, w, data);
        if (data !== vector_bank[CONTEXT_WORDS*c+w]) begin
          bad++;
          if (bad <= 20)
            fail($sformatf("bank context %0d word %0d = 0x%08h, expected 0x%08h", c, w, data,
                           vector_bank[CONTEXT_WORDS*c+w]));
        end
      end
    end
    if (bad == 0) pass($sformatf("%s: all %0d bank words match", scenario, CONTEXTS * CONTEXT_WORDS));
    else fail($sformatf("%s: %0d bank words differ", scenario, bad));
  endtask

  // Count samples per clock outside swap gaps. A low run of eq_valid counts as a swap gap
  // only when it starts within 20 clocks of a servo gate edge and is at most TAPS/2 - 1 long.
  task automatic report_throughput();
    int valid_clocks;
    int gap_clocks;
    int other_low;
    int run_start;
    int gate_line;
    logic gate_before;
    bit attributed;
    real samples_per_clock;
    valid_clocks = 0;
    gap_clocks = 0;
    other_low = 0;
    gate_line = -1000;
    gate_before = 1'b0;
    run_start = -1;
    for (int line = 0; line <= vector_count; line++) begin
      if (line < vector_count && vector_in[line][29] !== gate_before) begin
        gate_line = line;
        gate_before = vector_in[line][29];
      end
      if (line < vector_count && vector_seen_valid[line]) valid_clocks++;
      if (line < vector_count && !vector_seen_valid[line] && run_start < 0) run_start = line;
      if ((line == vector_count || vector_seen_valid[line]) && run_start >= 0) begin
        attributed = (run_start - gate_line >= 0 && run_start - gate_line <= 20 &&
                      line - run_start <= GAP_CLOCKS);
        if (attributed) gap_clocks += line - run_start;
        else other_low += line - run_start;
        run_start = -1;
      end
    end
    samples_per_clock = 2.0 * valid_clocks / real'(vector_count - gap_clocks);
    note($sformatf("%0d stream clocks, %0d valid, %0d in swap gaps, %0d low outside swap gaps",
                   vector_count, valid_clocks, gap_clocks, other_low));
    figure("eq_samples_per_clock", $sformatf("%.3f", samples_per_clock));
    check(samples_per_clock >= 2.0, $sformatf("eq_samples_per_clock %.3f, limit 2.0 minimum", samples_per_clock));
  endtask

  task automatic run_vectors(input string scenario);
    longint wait_start;
    int access_index;
    load_vectors(scenario);
    reset_all();
    run_setup_writes();

    // Play the stream from the first valid output
    wait_start = cycle;
    while (!vector_playing && !vector_done) begin
      tick();
      if (cycle - wait_start > 2000) fatal("eq_valid never rose after the run write");
    end
    access_index = 0;
    while (!vector_done) begin
      if (access_index < access_count && vector_line >= int'(vector_access[access_index][67:52])) begin
        run_vector_access(access_index);
        access_index++;
      end else begin
        tick();
      end
    end
    if (vector_mismatches == 0) pass($sformatf("%s: %0d stream lines match", scenario, vector_count));
    else fail($sformatf("%s: %0d field mismatches in the stream", scenario, vector_mismatches));
    if (access_count > 0)
      check(access_index == access_count && access_failures == 0,
            $sformatf("%s: %0d of %0d accesses done within %0d lines of their own, every read as expected",
                      scenario, access_index, access_count, ACCESS_SPAN));

    if (scenario == "workload") report_throughput();

    // Stop and compare the bank
    stimulus_mode = STIMULUS_FIXED;
    for (int i = 0; i < 4; i++) stimulus_sample[i] = '0;
    stop_engine($sformatf("%s: stop after the stream", scenario));
    check(eq_valid === 1'b0, "eq_valid low after the stop");
    compare_bank(scenario);
  endtask

  // Measure the fixed latencies on an impulse in a quiet stream
  task automatic measure_latencies(output int eq_latency);
    context_t data_image;
    longint impulse_cycle;
    longint first_eq;
    longint first_phase;
    int phase_latency;
    logic [7:0] phase_before;

    // Load taps 256 and 128 on reader 0 and 128 on reader 1, phase 0x800000, kp 0
    stop_engine("figures: engine stopped");
    data_image = '0;
    data_image.taps[0][0] = tap_word(256);
    data_image.taps[0][1] = tap_word(128);
    data_image.taps[1][0] = tap_word(128);
    data_image.phase = 24'h80_0000;
    data_image.settings = settings_row(0, 0, 16, 1, 0, 15, 0, 0, 0, 0, 0);
    write_reg(ADDR_DATA_SOURCE, 32'h0);
    write_reg(ADDR_SERVO_SOURCE, 32'h0);
    write_reg(ADDR_HEAD, 32'h2);
    write_context(4, data_image);

    stimulus_mode = STIMULUS_FIXED;
    for (int i = 0; i < 4; i++) stimulus_sample[i] = '0;
    stimulus_servo_gate = 1'b0;
    stimulus_read_gate = 1'b1;
    start_engine("figures: data context with known taps running");
    wait_eq_steady(24, 200);
    phase_before = phy_phase_code;
    check(phase_before === 8'h80, "figures: phase code steady at the loaded phase 0x80");

    // Drive an even impulse of 20 on reader 0. The pair (40, 20) gives P = -20 and one
    // loop update moves the phase from 0x800000 to 0x7FB000.
    stimulus_sample[0] = 7'd20;
    tick();
    impulse_cycle = cycle;
    stimulus_sample[0] = '0;
    first_eq = -1;
    first_phase = -1;
    for (int i = 0; i < 20; i++) begin
      tick();
      if (first_eq < 0 && eq_sample_even !== 10'd0) begin
        first_eq = cycle;
        check(sign_extend10(eq_sample_even) == 40 && sign_extend10(eq_sample_odd) == 20,
              $sformatf("figures: impulse response pair (%0d, %0d), expected (40, 20)",
                        sign_extend10(eq_sample_even), sign_extend10(eq_sample_odd)));
        check(eq_valid === 1'b1, "figures: impulse response is valid");
      end
      if (first_phase < 0 && phy_phase_code !== phase_before) begin
        first_phase = cycle;
        check(phy_phase_code === 8'h7F, $sformatf("figures: phase code after one update 0x%02h, expected 0x7F",
                                                   phy_phase_code));
      end
    end
    if (first_eq < 0 || first_phase < 0) fatal("figures: impulse not seen at the pins");
    eq_latency = int'(first_eq - impulse_cycle);
    phase_latency = int'(first_phase - impulse_cycle);
    figure("adc_to_eq_clocks", $sformatf("%0d", eq_latency));
    figure("adc_to_phase_clocks", $sformatf("%0d", phase_latency));
    check(eq_latency <= 8 && eq_latency == EQ_LATENCY,
          $sformatf("adc_to_eq_clocks %0d, specified %0d, limit 8", eq_latency, EQ_LATENCY));
    check(phase_latency <= 11 && phase_latency == PHASE_LATENCY,
          $sformatf("adc_to_phase_clocks %0d, specified %0d, limit 11", phase_latency, PHASE_LATENCY));

    // Check that the odd sample and reader 1 take the same path length
    ticks(12);
    stimulus_sample[1] = 7'd20;
    tick();
    stimulus_sample[1] = '0;
    ticks(eq_latency);
    check(sign_extend10(eq_sample_odd) == 40 && sign_extend10(eq_sample_even) == 0,
          $sformatf("figures: odd impulse gives (%0d, %0d) after %0d clocks, expected (0, 40)",
                    sign_extend10(eq_sample_even), sign_extend10(eq_sample_odd), eq_latency));
    tick();
    check(sign_extend10(eq_sample_even) == 20,
          $sformatf("figures: odd impulse tap 1 term %0d, expected 20", sign_extend10(eq_sample_even)));
    ticks(12);
    stimulus_sample[2] = 7'd20;
    tick();
    stimulus_sample[2] = '0;
    ticks(eq_latency);
    check(sign_extend10(eq_sample_even) == 20 && sign_extend10(eq_sample_odd) == 0,
          $sformatf("figures: reader 1 impulse gives (%0d, %0d), expected (20, 0)",
                    sign_extend10(eq_sample_even), sign_extend10(eq_sample_odd)));
    ticks(12);
  endtask

  // Sweep an impulse pair across the gate edge and find the first captured pair whose
  // whole response uses the servo taps; the load edge is two edges after its capture.
  // Mixed responses fall in the swap gap, so the pins are read whatever eq_valid shows.
  task automatic measure_gate_to_context(input int eq_latency);
    context_t servo_image;
    longint gate_cycle;
    longint impulse_cycle;
    int response [18];
    int expected_new [18];
    int first_new;
    bit all_new;
    bit consistent;
    string pattern;
    string verdict;

    // Load every servo tap of reader 0 with -64, so an impulse of 32 gives -16, -32, ..., -32, -16
    servo_image = '0;
    for (int k = 0; k < TAPS; k++) servo_image.taps[0][k] = tap_word(-64);
    servo_image.settings = settings_frozen(16);
    write_context(5, servo_image);
    stimulus_read_gate = 1'b0;
    for (int k = 0; k < 18; k++) expected_new[k] = (k == 0 || k == TAPS) ? -16 : (k < TAPS ? -32 : 0);

    first_new = 99;
    consistent = 1;
    for (int offset = -2; offset <= 8; offset++) begin
      // Place the gate edge and the impulse
      wait_eq_steady(20, 400);
      for (int i = -2; i <= (offset > 0 ? offset : 0); i++) begin
        if (i == 0) stimulus_servo_gate = 1'b1;
        if (i == offset) begin
          stimulus_sample[0] = 7'd32;
          stimulus_sample[1] = 7'd32;
        end
        tick();
        if (i == 0) gate_cycle = cycle;
        if (i == offset) impulse_cycle = cycle;
        stimulus_sample[0] = '0;
        stimulus_sample[1] = '0;
      end

      // Read the 18 output samples of the response
      while (cycle < impulse_cycle + eq_latency) tick();
      for (int j = 0; j < 9; j++) begin
        if (j > 0) tick();
        response[2*j] = sign_extend10(eq_sample_even);
        response[2*j+1] = sign_extend10(eq_sample_odd);
      end
      all_new = 1;
      pattern = "";
      for (int k = 0; k < 18; k++) begin
        if (response[k] != expected_new[k]) all_new = 0;
        pattern = {pattern, $sformatf(" %0d", response[k])};
      end
      verdict = all_new ? "servo taps only" : "old or mixed taps";
      note($sformatf("pair captured at G%s responds%s (%s)", signed_text(offset), pattern, verdict));
      if (all_new && first_new == 99) first_new = offset;
      if (!all_new && first_new != 99) consistent = 0;
      if (impulse_cycle - gate_cycle != offset) fail("gate-to-context trial misplaced");
      ticks(16);
      stimulus_servo_gate = 1'b0;
      ticks(30);
    end

    check(consistent, "gate_to_context: every pair after the first all-new one uses the servo taps");
    check(first_new > -2 && first_new < 99, "gate_to_context: the sweep brackets the load edge");
    figure("gate_to_context_clocks", $sformatf("%0d", first_new + 2));
    check(first_new + 2 <= 6 && first_new + 2 == GATE_TO_CONTEXT,
          $sformatf("gate_to_context_clocks %0d (first all-new pair at G+%0d, load at that edge + 2), specified %0d, limit 6",
                    first_new + 2, first_new, GATE_TO_CONTEXT));
  endtask

  task automatic test_workload_figures();
    int eq_latency;
    measure_latencies(eq_latency);
    measure_gate_to_context(eq_latency);
  endtask

  // Registers
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] resp;
    logic [15:0] register_address [7];
    logic [31:0] register_mask [7];
    logic [31:0] register_default [7];
    string register_name [7];
    logic [15:0] unmapped [12];
    logic [31:0] window_word;
    context_t data_image;
    context_t servo_image;
    bit seen_busy;
    bit seen_servo;
    bit seen_data;

    reset_all();

    // Check every default
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    expect_reg(ADDR_CONFIG, CONFIG_VALUE, "CONFIG (TAPS, revision A)");
    expect_reg(ADDR_CONTROL, 32'h0, "CONTROL default");
    read_status(status);
    check_value("STATUS after reset, mode bit aside", status & 32'hFFFF_FFFB, 32'h0);
    expect_reg(ADDR_HEAD, 32'h0, "HEAD default");
    expect_reg(ADDR_DATA_SOURCE, 32'h0, "DATA_SOURCE default");
    expect_reg(ADDR_SERVO_SOURCE, 32'h0, "SERVO_SOURCE default");
    read_reg(ADDR_SAVE_CONTEXT, data);
    check_value("SAVE_CONTEXT after reset, context bits aside", data & 32'hFFFF_FFC0, 32'h0);
    expect_reg(ADDR_SERVO_SAM, 32'h0000_E5B3, "SERVO_SAM default");
    expect_reg(ADDR_SERVO_WINDOW, 32'h0000_0400, "SERVO_WINDOW default");
    expect_reg(ADDR_SERVO_FORMAT, 32'h0000_0804, "SERVO_FORMAT default");
    expect_reg(ADDR_CAPTURE, 32'h0, "CAPTURE default");

    // Write and read back with every strobe
    register_address = '{ADDR_HEAD, ADDR_DATA_SOURCE, ADDR_SERVO_SOURCE, ADDR_SERVO_SAM,
                         ADDR_SERVO_WINDOW, ADDR_SERVO_FORMAT, ADDR_CONTROL};
    register_mask = '{32'hF, 32'h3F, 32'h3F, 32'hF_FFFF, 32'hFFFF, 32'h3F0F, 32'h0};
    register_default = '{32'h0, 32'h0, 32'h0, 32'hE5B3, 32'h400, 32'h804, 32'h0};
    register_name = '{"HEAD", "DATA_SOURCE", "SERVO_SOURCE", "SERVO_SAM", "SERVO_WINDOW",
                      "SERVO_FORMAT", "CONTROL"};
    for (int r = 0; r < 7; r++) begin
      // Leave CONTROL.run clear here, since setting it starts the engine
      write_reg(register_address[r], r == 6 ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
      expect_reg(register_address[r], register_mask[r], {register_name[r], " after writing ones"});
      write_reg(register_address[r], 32'h0);
      expect_reg(register_address[r], 32'h0, {register_name[r], " after writing zeros"});
      write_reg(register_address[r], 32'hA5A5_A5A4);
      expect_reg(register_address[r], 32'hA5A5_A5A4 & register_mask[r],
                 {register_name[r], " after writing 0xA5A5A5A4"});
      write_reg(register_address[r], 32'h5A5A_5A5A);
      expect_reg(register_address[r], 32'h5A5A_5A5A & register_mask[r],
                 {register_name[r], " after writing 0x5A5A5A5A"});
    end
    write_reg(ADDR_CAPTURE, 32'hFFFF_FFFE);
    expect_reg(ADDR_CAPTURE, 32'h0, "CAPTURE ignores bits other than arm");

    // Write single byte lanes, no lane, and two lanes
    for (int r = 0; r < 6; r++) begin
      for (int lane = 0; lane < 4; lane++) begin
        write_reg(register_address[r], 32'h0);
        write_strobed(register_address[r], 32'hFFFF_FFFF, 4'(1 << lane));
        expect_reg(register_address[r], register_mask[r] & (32'hFF << (8 * lane)),
                   $sformatf("%s after ones with strobe %04b", register_name[r], 4'(1 << lane)));
      end
      write_reg(register_address[r], 32'h1234_5678);
      write_strobed(register_address[r], 32'hFFFF_FFFF, 4'b0000);
      expect_reg(register_address[r], 32'h1234_5678 & register_mask[r],
                 {register_name[r], " unchanged by strobe 0000"});
      write_strobed(register_address[r], 32'hABCD_EF01, 4'b0101);
      expect_reg(register_address[r], 32'h12CD_5601 & register_mask[r],
                 {register_name[r], " after strobe 0101"});
      write_reg(register_address[r], register_default[r]);
    end

    // Write the read-only registers
    write_reg(ADDR_ID, 32'hFFFF_FFFF);
    write_reg(ADDR_CONFIG, 32'hFFFF_FFFF);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    write_reg(ADDR_SAVE_CONTEXT, 32'hFFFF_FFFF);
    expect_reg(ADDR_ID, ID_VALUE, "ID unchanged by a write");
    expect_reg(ADDR_CONFIG, CONFIG_VALUE, "CONFIG unchanged by a write");
    read_status(status);
    check_value("STATUS unchanged by a write", status & 32'hFFFF_FFFB, 32'h0);
    read_reg(ADDR_SAVE_CONTEXT, data);
    check_value("SAVE_CONTEXT loaded still clear after a write", data & 32'hFFFF_FFC0, 32'h0);

    // Write and read a whole context through the window, then byte lanes
    for (int w = 0; w < CONTEXT_WORDS; w++) write_reg(context_address(45, w), 32'h4500_0000 + 32'(w * 32'h0101_0101));
    for (int w = 0; w < CONTEXT_WORDS; w++) begin
      read_context_word(45, w, data);
      if (data !== 32'h4500_0000 + 32'(w * 32'h0101_0101))
        fail($sformatf("context 45 word %0d = 0x%08h, expected 0x%08h", w, data,
                       32'h4500_0000 + 32'(w * 32'h0101_0101)));
    end
    pass("context window: 32 words of context 45 written and read back");
    window_word = 32'h4500_0000 + 32'(6 * 32'h0101_0101);
    write_strobed(context_address(45, 6), 32'hFFFF_FFFF, 4'b0010);
    expect_context_word(45, 6, window_word | 32'h0000_FF00, "context window strobe 0010");
    window_word = 32'h4500_0000 + 32'(7 * 32'h0101_0101);
    expect_context_word(45, 7, window_word, "context window other half untouched");
    write_strobed(context_address(45, 7), 32'h0000_0000, 4'b1001);
    expect_context_word(45, 7, window_word & 32'h00FF_FF00, "context window strobe 1001");
    write_reg(context_address(0, 0), 32'h0BAD_CAFE);

    // Access unmapped addresses and write the capture window
    unmapped = '{16'h0030, 16'h0034, 16'h0100, 16'h0FFC, 16'h1000, 16'h1008, 16'h1FFC, 16'h5000,
                 16'h6010, 16'h8008, 16'hA000, 16'hFFFC};
    expect_okay = 0;
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, resp);
      check(resp === RESP_SLVERR && data === 32'h0,
            $sformatf("read of unmapped 0x%04h answers SLVERR with 0 (%0d, 0x%08h)", unmapped[i], resp, data));
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, resp);
      check(resp === RESP_SLVERR, $sformatf("write to unmapped 0x%04h answers SLVERR", unmapped[i]));
    end
    axi_write(CAPTURE_BASE, 32'h1, 4'hF, resp);
    check(resp === RESP_SLVERR, "write to capture window word 0 answers SLVERR");
    axi_write(CAPTURE_BASE + 16'h0FFC, 32'h1, 4'hF, resp);
    check(resp === RESP_SLVERR, "write to capture window word 1023 answers SLVERR");
    expect_okay = 1;
    axi_read(CAPTURE_BASE + 16'h0004, data, resp);
    check(resp === RESP_OKAY, "read of the capture window answers OKAY");
    expect_reg(ADDR_CONTROL, 32'h0, "CONTROL unchanged by unmapped writes");
    expect_reg(ADDR_SERVO_SAM, 32'hE5B3, "SERVO_SAM unchanged by unmapped writes");
    expect_reg(ADDR_SERVO_WINDOW, 32'h400, "SERVO_WINDOW unchanged by unmapped writes");
    expect_context_word(0, 0, 32'h0BAD_CAFE, "context 0 unchanged by unmapped writes");
    read_status(status);
    check(status[STATUS_RUNNING] === 1'b0, "engine not started by unmapped writes");

    // Present a write and a read together: the write goes first
    align_to_request();
    axi.start_write(ADDR_SERVO_WINDOW, 32'h0000_1234, 4'hF);
    axi.start_read(ADDR_SERVO_WINDOW);
    wait_write(resp);
    wait_read(data, resp);
    check(axi.write_accept_edge < axi.read_accept_edge,
          $sformatf("write and read waiting together: write accepted at edge %0d, read at %0d",
                    axi.write_accept_edge, axi.read_accept_edge));
    check_value("read behind a write returns the written value", data, 32'h0000_1234);
    align_to_request();
    axi.start_write(context_address(45, 9), 32'hCAFE_0009, 4'hF);
    axi.start_read(context_address(45, 9));
    wait_write(resp);
    wait_read(data, resp);
    check(axi.write_accept_edge < axi.read_accept_edge, "window write and read waiting together: write first");
    check_value("window read behind a window write returns the written value", data, 32'hCAFE_0009);

    // Delay the write data and hold the responses waiting for ready
    axi.data_delay = 2;
    axi.bready_delay = 3;
    axi.rready_delay = 3;
    write_reg(ADDR_SERVO_FORMAT, 32'h0000_0A05);
    expect_reg(ADDR_SERVO_FORMAT, 32'h0000_0A05, "write with late data and slow ready");
    write_reg(context_address(45, 10), 32'h1357_9BDF);
    expect_context_word(45, 10, 32'h1357_9BDF, "window write with late data and slow ready");
    axi.data_delay = 0;
    axi.bready_delay = 0;
    axi.rready_delay = 0;
    write_reg(ADDR_SERVO_WINDOW, 32'h400);
    write_reg(ADDR_SERVO_FORMAT, 32'h804);

    // Run the engine and follow STATUS through a wedge
    data_image = make_image(32'h0000_0011, 200, 0);
    servo_image = make_image(32'h0000_0012, -150, 0);
    write_context(0, data_image);
    write_context(1, servo_image);
    stimulus_mode = STIMULUS_RANDOM;
    stimulus_bits = 6;
    fir_begin(data_image, "context 0");
    start_engine("STATUS: run set");
    ticks(20);
    read_status(status);
    check_value("STATUS running in data mode", status, 32'h12);
    expect_reg(ADDR_SAVE_CONTEXT, 32'h100, "SAVE_CONTEXT in data mode, head 0");
    servo_wedge(60, servo_image, "context 1", data_image, "context 0", "STATUS wedge");
    fir_end("STATUS wedge");
    stimulus_servo_gate = 1'b1;
    ticks(30);
    read_status(status);
    check_value("STATUS running in servo mode", status, 32'h16);
    expect_reg(ADDR_SAVE_CONTEXT, 32'h101, "SAVE_CONTEXT in servo mode, head 0");

    // Toggle the gate every 4 clocks, which keeps the engine busy most of the time
    seen_busy = 0;
    seen_servo = 0;
    seen_data = 0;
    stimulus_mode = STIMULUS_TOGGLE;
    for (int i = 0; i < 12; i++) begin
      read_status(status);
      if (status[STATUS_SWAP_BUSY] === 1'b1) seen_busy = 1;
      if (status[STATUS_MODE] === 1'b1) seen_servo = 1;
      if (status[STATUS_MODE] === 1'b0) seen_data = 1;
    end
    check(seen_busy && seen_servo && seen_data, "STATUS.swap_busy and both modes seen while the gate toggles");
    stimulus_mode = STIMULUS_RANDOM;
    stimulus_servo_gate = 1'b0;
    ticks(40);
    read_status(status);
    check_value("STATUS settled in data mode", status, 32'h12);

    // Stop the engine
    stop_engine("STATUS: run cleared");
    read_status(status);
    check_value("STATUS after stop, mode bit aside", status & 32'hFFFF_FFFB, 32'h0);
    check(eq_valid === 1'b0, "eq_valid low after stop");
    stimulus_mode = STIMULUS_FIXED;
  endtask

  // Resets
  task automatic test_resets();
    context_t data_image;
    context_t servo_image;
    context_t modified_image;
    context_t overwritten_image;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] resp;
    longint release_cycle;
    longint gate_cycle;
    int idle_read_latency;
    int first_read_latency;
    int release_edge;
    int monitor_errors;
    int reset_samples;
    bit stopped;

    reset_all();
    axi_read(ADDR_ID, data, resp);
    idle_read_latency = axi.read_accept_edge - axi.read_start_edge;
    note($sformatf("idle register read accepted %0d AXI edges after its request", idle_read_latency));

    // Run head 0 with data flowing
    data_image = make_image(32'h0000_0021, 190, 0);
    servo_image = make_image(32'h0000_0022, -170, 0);
    write_context(0, data_image);
    write_context(1, servo_image);
    write_reg(context_address(40, 0), 32'h4040_0000);
    stimulus_mode = STIMULUS_RANDOM;
    stimulus_bits = 6;
    stimulus_read_gate = 1'b1;
    fir_begin(data_image, "context 0");
    start_engine("resets: engine running on head 0");
    ticks(40);

    // Change the running context in the bank; the restore after reset must load it unsaved
    modified_image = data_image;
    modified_image.taps[0][0] = tap_word(60);
    write_reg(context_address(0, 0), context_word(modified_image, 0));
    ticks(20);
    fir_end("resets: before main reset");

    // Assert the main reset alone with data flowing
    main_reset_assert();
    read_status(status);
    check(status[STATUS_MAIN_RESET] === 1'b1 && status[STATUS_RUNNING] === 1'b0 &&
          status[STATUS_LOADED] === 1'b0,
          $sformatf("main reset: STATUS shows main_reset, not running, not loaded (0x%08h)", status));
    expect_reg(ADDR_CONTROL, 32'h1, "main reset: CONTROL keeps run");
    write_reg(ADDR_SERVO_WINDOW, 32'h0000_0123);
    expect_reg(ADDR_SERVO_WINDOW, 32'h0000_0123, "main reset: register write and read answered");

    // Hold a window read until the main domain leaves reset
    align_to_request();
    axi.start_read(context_address(40, 0));
    ticks(40);
    check(!axi.read_done, "main reset: context window read held while rst_n is low");
    fir_begin(modified_image, "context 0 as firmware left it");
    main_reset_release();
    release_cycle = cycle;
    wait_read(data, resp);
    check(resp === RESP_OKAY && data === 32'h4040_0000,
          $sformatf("main reset: held window read answered OKAY with 0x%08h", data));
    check(axi.read_done_cycle - release_cycle <= 24,
          $sformatf("main reset: held read answered %0d cycles after rst_n rose", axi.read_done_cycle - release_cycle));
    outputs_checked = 1;
    wait_eq_valid(200, "main reset: eq_valid rises after the restore");
    read_status(status);
    check_value("main reset: STATUS running, data mode, loaded", status, 32'h12);
    expect_reg(ADDR_SAVE_CONTEXT, 32'h100, "main reset: SAVE_CONTEXT");
    ticks(40);
    fir_end("main reset: restored without a save");
    expect_context_word(0, 0, context_word(modified_image, 0), "main reset: no save at the restore");

    // Assert the AXI reset alone with a window write response pending
    overwritten_image = modified_image;
    overwritten_image.taps[0][0] = tap_word(-90);
    write_reg(context_address(0, 0), context_word(overwritten_image, 0));
    axi.hold_bready = 1;
    align_to_request();
    axi.start_write(context_address(41, 5), 32'h4141_0005, 4'hF);
    while (!axi.write_accepted()) tick();
    ticks(4);
    align_to_drive();
    axi.set_reset(1);
    note("axi_aresetn asserted with a write response pending");
    monitor_errors = axi.errors;
    reset_samples = axi.reset_samples;
    stopped = 0;
    for (int i = 0; i < 40; i++) begin
      tick();
      if (eq_valid === 1'b0) stopped = 1;
    end
    check(stopped, "AXI reset: eq_valid falls, the engine stops");
    check(axi.errors == monitor_errors && axi.reset_samples - reset_samples >= 15,
          $sformatf("AXI reset: ready and response valid outputs low at %0d AXI edges",
                    axi.reset_samples - reset_samples));

    // Release it and read in the first AXI cycle after
    axi.hold_bready = 0;
    align_to_drive();
    axi.set_reset(0);
    release_edge = axi.edge_number + 1;
    axi.start_read(ADDR_SERVO_SAM);
    wait_read(data, resp);
    first_read_latency = axi.read_accept_edge - axi.read_start_edge;
    check(axi.read_start_edge == release_edge + 1,
          $sformatf("AXI reset: read presented in the first AXI cycle after reset (edge %0d, reset ended at %0d)",
                    axi.read_start_edge, release_edge));
    check(first_read_latency == idle_read_latency,
          $sformatf("AXI reset: first read accepted after %0d edges, as an idle read (%0d)",
                    first_read_latency, idle_read_latency));
    check_value("AXI reset: SERVO_SAM back to default", data, 32'hE5B3);
    expect_reg(ADDR_CONTROL, 32'h0, "AXI reset: CONTROL default");
    expect_reg(ADDR_SERVO_WINDOW, 32'h400, "AXI reset: SERVO_WINDOW default");
    expect_reg(ADDR_HEAD, 32'h0, "AXI reset: HEAD default");
    wait_status_bit(STATUS_SWAP_BUSY, 1'b0, 100, "AXI reset: stop finished");
    read_status(status);
    check_value("AXI reset: STATUS stopped, not loaded", status & 32'hFFFF_FFFB, 32'h0);
    expect_context_word(41, 5, 32'h4141_0005, "AXI reset: window write in flight finished");
    expect_context_word(0, 0, context_word(modified_image, 0), "AXI reset: stop saved the running taps");

    // Hold the servo gate high while the main reset ends
    fir_begin(modified_image, "context 0");
    start_engine("gate high at reset: engine running");
    fir_expect_swap(servo_image, "context 1");
    set_servo_gate(1'b1, gate_cycle);
    ticks(40);
    fir_end("gate high at reset: before the reset");
    main_reset_assert();
    ticks(10);
    fir_begin(servo_image, "context 1");
    main_reset_release();
    outputs_checked = 1;
    wait_eq_valid(200, "gate high at reset: eq_valid rises");
    gap_count = 0;
    ticks(80);
    check(gap_count == 0, "gate high at reset: no second swap after the first restore");
    fir_end("gate high at reset: servo context restored first");
    read_status(status);
    check_value("gate high at reset: STATUS running, servo mode, loaded", status, 32'h16);
    expect_reg(ADDR_SAVE_CONTEXT, 32'h101, "gate high at reset: SAVE_CONTEXT");

    // Return to data mode
    fir_begin(servo_image, "context 1");
    fir_expect_swap(modified_image, "context 0");
    set_servo_gate(1'b0, gate_cycle);
    ticks(40);
    check_swap_gap(gate_cycle, "gate high at reset: back to data");
    fir_end("gate high at reset: data after the wedge");
    stop_engine("resets: stop");
    stimulus_mode = STIMULUS_FIXED;
  endtask

  // Slicer decision and phase detector output of one pair
  function automatic int decision(input int value, input int level);
    int threshold;
    threshold = (level + 1) / 2;
    if (value >= threshold) return 1;
    if (value <= -threshold) return -1;
    return 0;
  endfunction

  function automatic int phase_detector(input int previous_odd, input int even, input int odd,
                                        input int level);
    int p_even;
    int p_odd;
    p_even = even * decision(previous_odd, level) - previous_odd * decision(even, level);
    p_odd = odd * decision(even, level) - even * decision(odd, level);
    return p_even + p_odd;
  endfunction

  // One loop filter update with the context's kp and ki
  function automatic void loop_update(input int detector, input int kp, input int ki,
                                      inout logic [23:0] phase, inout logic [23:0] frequency);
    longint next_frequency;
    next_frequency = longint'(signed'(frequency)) + ((longint'(detector) <<< 6) >>> ki);
    phase = phase + frequency + 24'((longint'(detector) <<< 10) >>> kp);
    frequency = 24'(saturate(next_frequency, 24));
  endfunction

  // Contexts
  logic [19:0] block_pairs [2][64];
  logic [37:0] block_codes [2][64];

  task automatic record_block(input int slot, input logic [31:0] block_seed);
    stimulus_state = block_seed;
    stimulus_mode = STIMULUS_RANDOM;
    for (int i = 0; i < 64 + EQ_LATENCY; i++) begin
      tick();
      if (i >= EQ_LATENCY) begin
        block_pairs[slot][i-EQ_LATENCY] = {eq_sample_even, eq_sample_odd};
        block_codes[slot][i-EQ_LATENCY] = {phy_phase_code, phy_gain_rd0, phy_gain_rd1, phy_offset_rd0,
                                           phy_offset_rd1};
      end
    end
  endtask

  // Place a window access so that it is accepted at the gate edge plus the offset
  task automatic collide_with_swap(input bit is_write, input int offset, input int accept_latency,
                                   input logic [15:0] address, input logic [31:0] data,
                                   output longint gate_cycle, output bit placed);
    longint accept_cycle;
    longint request_cycle;
    accept_cycle = cycle + 20;
    if ((accept_cycle % 2) != axi_parity) accept_cycle++;
    request_cycle = accept_cycle - 1 - 2 * accept_latency;
    gate_cycle = accept_cycle - offset;
    while (cycle < ((accept_cycle > gate_cycle) ? accept_cycle : gate_cycle) + 2) begin
      if (cycle + 1 == request_cycle) begin
        if (is_write) axi.start_write(address, data, 4'hF);
        else axi.start_read(address);
      end
      if (cycle + 1 == gate_cycle) stimulus_servo_gate = 1'b1;
      tick();
    end
    placed = is_write ? (axi.write_accept_cycle == accept_cycle) : (axi.read_accept_cycle == accept_cycle);
  endtask

  task automatic test_context();
    context_t head3_data;
    context_t head3_servo;
    context_t head4_data;
    context_t head4_servo;
    context_t zone;
    context_t zone_changed;
    context_t zone_data;
    context_t zone_data_changed;
    context_t marked;
    context_t timing_data;
    context_t timing_servo;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] resp;
    longint gate_cycle;
    int write_latency;
    int read_latency;
    int window_write_latency;
    int outcome [int];
    int first_after;
    string access_name;
    bit monotonic;
    bit placed;
    bit same;
    int pair_even [3];
    int pair_odd [3];
    logic [23:0] phase_none;
    logic [23:0] phase_one;
    logic [23:0] phase_two;
    logic [23:0] frequency_one;
    logic [23:0] frequency_two;

    reset_all();
    head3_data = make_image(32'h0000_0031, 210, 1);
    head3_servo = make_image(32'h0000_0032, -160, 0);
    head4_data = make_image(32'h0000_0041, 120, 1);
    head4_servo = make_image(32'h0000_0042, -220, 0);
    zone = make_image(32'h0000_0037, 90, 0);
    zone_changed = make_image(32'h0000_0038, -60, 0);
    write_context(6, head3_data);
    write_context(7, head3_servo);
    write_context(8, head4_data);
    write_context(9, head4_servo);
    write_context(37, zone);

    // Run head 3 in data mode with the read gate low
    stimulus_mode = STIMULUS_RANDOM;
    stimulus_bits = 6;
    stimulus_read_gate = 1'b0;
    write_reg(ADDR_HEAD, 32'h3);
    fir_begin(head3_data, "context 6");
    start_engine("context: head 3 running");
    ticks(30);
    read_status(status);
    check_value("context: STATUS running, data, loaded", status, 32'h12);
    expect_reg(ADDR_SAVE_CONTEXT, 32'h106, "context: SAVE_CONTEXT head 3 data");
    check_loop_codes(head3_data, "context: data mode, read gate low");
    record_block(0, 32'h0BAD_F00D);

    // Write the running context, then run a wedge
    marked = head3_data;
    marked.taps[0][0] = tap_word(-200);
    write_reg(context_address(6, 0), context_word(marked, 0));
    expect_context_word(6, 0, context_word(marked, 0), "context: firmware wrote the running context");
    servo_wedge(80, head3_servo, "context 7", head3_data, "context 6", "context: wedge 1");
    expect_context_word(6, 0, context_word(head3_data, 0), "context: firmware write overwritten by the save");
    check_loop_codes(head3_data, "context: data mode after wedge 1");

    // Replay the same stimulus after the save and restore
    record_block(1, 32'h0BAD_F00D);
    same = 1;
    for (int i = TAPS / 2; i < 64; i++) begin
      if (block_pairs[0][i] !== block_pairs[1][i] || block_codes[0][i] !== block_codes[1][i]) same = 0;
    end
    check(same, "context: save and restore without adaptation gives identical output and codes");
    fir_end("context: head 3 first wedge");

    // Change HEAD between wedges
    fir_begin(head3_data, "context 6");
    write_reg(ADDR_HEAD, 32'h4);
    read_status(status);
    check(status[STATUS_LOADED] === 1'b0, "context: HEAD change clears loaded");
    read_reg(ADDR_SAVE_CONTEXT, data);
    check(data[8] === 1'b0, "context: SAVE_CONTEXT.loaded clear after HEAD change");
    write_reg(context_address(6, 2), 32'h0606_0202);
    servo_wedge(80, head4_servo, "context 9", head4_data, "context 8", "context: wedge after HEAD change");
    fir_end("context: head 4 restored without a save");
    expect_context_word(6, 2, 32'h0606_0202, "context: no save into head 3 data context");
    write_reg(context_address(6, 2), context_word(head3_data, 2));
    expect_reg(ADDR_SAVE_CONTEXT, 32'h108, "context: SAVE_CONTEXT head 4 data, loaded");

    // Show the save into head 4 servo with a firmware marker
    fir_begin(head4_data, "context 8");
    fir_expect_swap(head4_servo, "context 9");
    set_servo_gate(1'b1, gate_cycle);
    ticks(30);
    expect_reg(ADDR_SAVE_CONTEXT, 32'h109, "context: SAVE_CONTEXT head 4 servo, loaded");
    write_reg(context_address(9, 0), 32'h0909_0000);
    fir_expect_swap(head4_data, "context 8");
    set_servo_gate(1'b0, gate_cycle);
    ticks(30);
    expect_context_word(9, 0, context_word(head4_servo, 0), "context: servo state saved into context 9");

    // Write HEAD one edge after the gate edge, inside the swap
    align_to_request();
    write_reg(ADDR_SERVO_WINDOW, 32'h400);
    write_latency = axi.write_accept_edge - axi.write_start_edge;
    fir_expect_swap(head4_servo, "context 9");
    collide_with_swap(1, 1, write_latency, ADDR_HEAD, 32'h3, gate_cycle, placed);
    wait_write(resp);
    check(placed, "context: HEAD write accepted one edge after the gate edge");
    ticks(30);
    check_swap_gap(gate_cycle, "context: swap with HEAD written inside it");
    read_status(status);
    check(status[STATUS_LOADED] === 1'b0 && status[STATUS_MODE] === 1'b1,
          $sformatf("context: HEAD written during a swap leaves loaded clear (0x%08h)", status));
    write_reg(context_address(9, 0), 32'h0909_1111);
    write_reg(context_address(7, 0), 32'h0707_1111);
    fir_expect_swap(head3_data, "context 6");
    set_servo_gate(1'b0, gate_cycle);
    ticks(30);
    check_swap_gap(gate_cycle, "context: restore of head 3 after the HEAD change");
    fir_end("context: HEAD change during a swap");
    expect_context_word(9, 0, 32'h0909_1111, "context: no save into head 4 servo after the HEAD change");
    expect_context_word(7, 0, 32'h0707_1111, "context: no save into head 3 servo after the HEAD change");
    expect_reg(ADDR_SAVE_CONTEXT, 32'h106, "context: SAVE_CONTEXT head 3 data, loaded");
    write_reg(context_address(9, 0), context_word(head4_servo, 0));
    write_reg(context_address(7, 0), context_word(head3_servo, 0));

    // Measure window access latencies when idle
    align_to_request();
    axi_read(context_address(6, 4), data, resp);
    read_latency = axi.read_accept_edge - axi.read_start_edge;
    align_to_request();
    write_reg(context_address(6, 4), context_word(head3_data, 4));
    window_write_latency = axi.write_accept_edge - axi.write_start_edge;

    // Sweep a read, then a write, of the saved context across the gate edge
    for (int pass_index = 0; pass_index < 2; pass_index++) begin
      access_name = (pass_index == 0) ? "read" : "write";
      outcome.delete();
      for (int offset = -6; offset <= 6; offset++) begin
        fir_begin(head3_data, "context 6");
        write_reg(context_address(6, 4), 32'h0606_0404);
        align_to_request();
        fir_expect_swap(head3_servo, "context 7");
        collide_with_swap(pass_index == 1, offset, pass_index == 1 ? window_write_latency : read_latency,
                          context_address(6, 4), 32'h0606_4444, gate_cycle, placed);
        if (pass_index == 0) wait_read(data, resp);
        else wait_write(resp);
        if (!placed) fail($sformatf("collision: access not accepted at gate edge %s", signed_text(offset)));
        while (cycle < gate_cycle + GAP_START_AFTER_GATE + GAP_CLOCKS + 4) tick();
        check_swap_gap(gate_cycle, $sformatf("collision at %s: swap not delayed", signed_text(offset)));
        if (pass_index == 1) read_context_word(6, 4, data);
        if (data === context_word(head3_data, 4)) begin
          outcome[offset] = 1;
        end else if (data === (pass_index == 0 ? 32'h0606_0404 : 32'h0606_4444)) begin
          outcome[offset] = 0;
        end else begin
          outcome[offset] = 2;
          fail($sformatf("collision at %s: context 6 word 4 = 0x%08h, neither before nor after the save",
                         signed_text(offset), data));
        end
        write_reg(context_address(6, 4), context_word(head3_data, 4));
        fir_expect_swap(head3_data, "context 6");
        set_servo_gate(1'b0, gate_cycle);
        ticks(30);
        fir_end($sformatf("collision at %s", signed_text(offset)));
      end

      // A read sees the save once it follows it; a write survives once it follows the save
      monotonic = 1;
      first_after = 99;
      for (int offset = -6; offset <= 6; offset++) begin
        if (pass_index == 0 ? outcome[offset] == 1 : outcome[offset] == 0) begin
          if (first_after == 99) first_after = offset;
        end else if (first_after != 99) begin
          monotonic = 0;
        end
      end
      check(monotonic && first_after > -6 && first_after < 99,
            $sformatf("collision %s sweep: accesses before edge %s precede the save, later ones follow it",
                      access_name, signed_text(first_after)));
    end

    // Use a zone default for one restore
    fir_begin(head3_data, "context 6");
    write_reg(ADDR_SERVO_SOURCE, 32'h25);
    expect_reg(ADDR_SERVO_SOURCE, 32'h25, "zone: SERVO_SOURCE selects zone default 37");
    fir_expect_swap(zone, "context 37");
    set_servo_gate(1'b1, gate_cycle);
    ticks(30);
    check_swap_gap(gate_cycle, "zone: restore of zone default");
    expect_reg(ADDR_SERVO_SOURCE, 32'h05, "zone: zone bit cleared at the load");
    expect_reg(ADDR_SAVE_CONTEXT, 32'h107, "zone: save goes to head 3 servo context");
    write_context(37, zone_changed);
    fir_expect_swap(head3_data, "context 6");
    set_servo_gate(1'b0, gate_cycle);
    ticks(30);
    fir_expect_swap(zone, "context 7 holding the saved zone taps");
    set_servo_gate(1'b1, gate_cycle);
    ticks(40);
    fir_expect_swap(head3_data, "context 6");
    set_servo_gate(1'b0, gate_cycle);
    ticks(30);
    fir_end("zone: zone default used for one restore only");
    expect_context(37, zone_changed, "zone: zone default never saved into");
    expect_context(7, zone, "zone: head 3 servo context holds the zone taps");

    // Restore into data mode with the timing loop on in both contexts. The two pairs
    // captured in the two cycles before the gate fell are still loop-valid at the load,
    // so the data loop takes two updates from them.
    timing_data = make_image(32'h0000_0061, 230, 0);
    timing_servo = '0;
    timing_servo.taps[0][0] = tap_word(256);
    timing_data.settings = settings_row(0, 0, 40, 1, 0, 10, 0, 0, 0, 0, 0);
    timing_servo.settings = settings_row(0, 0, 40, 1, 0, 10, 0, 0, 0, 0, 0);
    timing_data.phase = 24'h40_0000;
    timing_data.frequency = 24'h00_0040;
    write_context(12, timing_data);
    write_context(13, timing_servo);
    write_reg(ADDR_HEAD, 32'h6);
    fir_begin(head3_data, "context 6");
    fir_expect_swap(timing_servo, "context 13");
    set_servo_gate(1'b1, gate_cycle);
    ticks(60);

    // Drive pairs that each give a phase detector output of 212 through a gain of two
    stimulus_mode = STIMULUS_FIXED;
    stimulus_sample = '{7'd0, 7'd10, 7'd0, 7'd0};
    tick();
    stimulus_sample = '{7'd63, -7'sd10, 7'd0, 7'd0};
    tick();
    stimulus_sample = '{-7'sd63, 7'd10, 7'd0, 7'd0};
    tick();
    stimulus_sample = '{7'd0, 7'd0, 7'd0, 7'd0};
    fir_expect_swap(timing_data, "context 12");
    set_servo_gate(1'b0, gate_cycle);
    stimulus_mode = STIMULUS_RANDOM;
    while (cycle < gate_cycle - 3 + EQ_LATENCY) tick();
    for (int i = 0; i < 3; i++) begin
      pair_even[i] = sign_extend10(eq_sample_even);
      pair_odd[i] = sign_extend10(eq_sample_odd);
      tick();
    end
    ticks(30);
    fir_end("timing loop: servo and data taps around the restore");

    // Apply none, one and two updates to the loaded data state
    phase_none = timing_data.phase;
    phase_one = phase_none;
    frequency_one = timing_data.frequency;
    loop_update(phase_detector(pair_odd[0], pair_even[1], pair_odd[1], 40), 0, 10, phase_one, frequency_one);
    phase_two = phase_one;
    frequency_two = frequency_one;
    loop_update(phase_detector(pair_odd[1], pair_even[2], pair_odd[2], 40), 0, 10, phase_two, frequency_two);
    check(phy_phase_code === phase_two[23:16],
          $sformatf("timing loop: phase code 0x%02h after the restore, two updates give 0x%02h (none 0x%02h, one 0x%02h)",
                    phy_phase_code, phase_two[23:16], phase_none[23:16], phase_one[23:16]));
    check(phase_two[23:16] != phase_none[23:16] && phase_two[23:16] != phase_one[23:16],
          "timing loop: the stimulus tells two updates from fewer");

    // Stop, then restart with other taps than those left in the filter
    stop_engine("context: stop");
    read_status(status);
    check_value("context: STATUS after stop, mode bit aside", status & 32'hFFFF_FFFB, 32'h0);
    write_reg(ADDR_HEAD, 32'h3);
    fir_begin(head3_data, "context 6");
    start_engine("context: restart on head 3");
    ticks(60);
    fir_end("context: first outputs after a restart use only the restored taps");

    // Use a data zone default for one restore
    zone_data = make_image(32'h0000_0039, 170, 0);
    zone_data_changed = make_image(32'h0000_003A, -90, 0);
    write_context(39, zone_data);
    write_reg(ADDR_DATA_SOURCE, 32'h27);
    expect_reg(ADDR_DATA_SOURCE, 32'h27, "data zone: DATA_SOURCE selects zone default 39");
    fir_begin(head3_data, "context 6");
    servo_wedge(80, zone, "context 7", zone_data, "context 39", "data zone: restore of zone default");
    expect_reg(ADDR_DATA_SOURCE, 32'h07, "data zone: zone bit cleared at the load");
    expect_reg(ADDR_SERVO_SOURCE, 32'h05, "data zone: SERVO_SOURCE still without its zone bit");
    expect_reg(ADDR_SAVE_CONTEXT, 32'h106, "data zone: save goes to head 3 data context");

    // Change the zone default, which the next data restore must not read
    write_context(39, zone_data_changed);
    servo_wedge(80, zone, "context 7", zone_data, "context 6 holding the saved zone taps",
                "data zone: restore of the own context");
    fir_end("data zone: zone default used for one restore only");
    expect_reg(ADDR_DATA_SOURCE, 32'h07, "data zone: DATA_SOURCE unchanged by the own restore");
    expect_context(39, zone_data_changed, "data zone: zone default never saved into");
    expect_context(6, zone_data, "data zone: head 3 data context holds the zone taps");
    stop_engine("context: final stop");
    stimulus_mode = STIMULUS_FIXED;
  endtask

  // Capture
  task automatic check_capture_words(input string what);
    logic [31:0] data;
    int bad;
    bad = 0;
    for (int a = 0; a < CAPTURE_WORDS; a++) begin
      read_reg(CAPTURE_BASE + 16'(4 * a), data);
      if (data !== capture_expected[a]) begin
        bad++;
        if (bad <= 10) fail($sformatf("%s: capture word %0d = 0x%08h, expected 0x%08h", what, a, data,
                                      capture_expected[a]));
      end
    end
    if (bad == 0) pass($sformatf("%s: all %0d capture words match the driven samples and flags", what,
                                 CAPTURE_WORDS));
    else fail($sformatf("%s: %0d capture words differ", what, bad));
  endtask

  task automatic test_capture();
    context_t data_image;
    context_t servo_image;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] resp;
    longint gate_cycle;
    int word_index;

    reset_all();
    data_image = make_image(32'h0000_0051, 200, 0);
    servo_image = make_image(32'h0000_0052, -180, 0);
    write_context(0, data_image);
    write_context(1, servo_image);
    stimulus_mode = STIMULUS_RANDOM;
    stimulus_bits = 7;
    start_engine("capture: engine running");

    // Arm
    expect_reg(ADDR_CAPTURE, 32'h0, "capture: not armed");
    write_reg(ADDR_CAPTURE, 32'h1);
    expect_reg(ADDR_CAPTURE, 32'h1, "capture: armed and waiting");
    read_status(status);
    check(status[STATUS_CAPTURE_BUSY] === 1'b0 && status[STATUS_CAPTURE_DONE] === 1'b0,
          "capture: armed, neither busy nor done");
    ticks(20);

    // Start the first capture with a wedge and read gate activity
    stimulus_servo_gate = 1'b1;
    capture_start = cycle + 1;
    capture_recording = 1;
    tick();
    gate_cycle = cycle;
    ticks(40);
    read_status(status);
    check(status[STATUS_CAPTURE_BUSY] === 1'b1 && status[STATUS_CAPTURE_DONE] === 1'b0,
          $sformatf("capture: busy while writing (0x%08h)", status));
    expect_reg(ADDR_CAPTURE, 32'h0, "capture: arm reads 0 once started");
    write_reg(ADDR_CAPTURE, 32'h1);
    pass("capture: arm written during the capture");
    while (cycle < gate_cycle + 150) tick();
    stimulus_read_gate = 1'b1;
    while (cycle < gate_cycle + 230) tick();
    stimulus_read_gate = 1'b0;
    while (cycle < gate_cycle + 300) tick();
    stimulus_servo_gate = 1'b0;
    while (cycle < gate_cycle + 420) tick();
    stimulus_read_gate = 1'b1;
    while (cycle < gate_cycle + 500) tick();

    // Read the capture window while it is written
    axi_read(CAPTURE_BASE + 16'd28, data, resp);
    check(axi.read_done_cycle > gate_cycle + CAPTURE_WORDS,
          $sformatf("capture: window read answered %0d cycles after the gate, after the capture",
                    axi.read_done_cycle - gate_cycle));
    check(resp === RESP_OKAY, "capture: window read answered OKAY");
    check_value("capture: word 7 read during the capture", data, capture_expected[7]);
    stimulus_read_gate = 1'b0;
    read_status(status);
    check(status[STATUS_CAPTURE_BUSY] === 1'b0 && status[STATUS_CAPTURE_DONE] === 1'b1,
          $sformatf("capture: done, not busy (0x%08h)", status));
    expect_reg(ADDR_CAPTURE, 32'h1, "capture: rearmed during the capture, waiting for the next gate");
    check_capture_words("capture 1");

    // Start the second capture from the rearm
    ticks(10);
    stimulus_servo_gate = 1'b1;
    capture_start = cycle + 1;
    capture_recording = 1;
    tick();
    gate_cycle = cycle;
    ticks(20);
    read_status(status);
    check(status[STATUS_CAPTURE_BUSY] === 1'b1, "capture 2: busy after the next gate edge");
    expect_reg(ADDR_CAPTURE, 32'h0, "capture 2: arm consumed");
    while (cycle < gate_cycle + 200) tick();
    stimulus_servo_gate = 1'b0;
    while (cycle < gate_cycle + CAPTURE_WORDS + 8) tick();
    read_status(status);
    check(status[STATUS_CAPTURE_BUSY] === 1'b0 && status[STATUS_CAPTURE_DONE] === 1'b1,
          $sformatf("capture 2: done, not busy (0x%08h)", status));
    for (int i = 0; i < 4; i++) begin
      word_index = (i == 0) ? 0 : (i == 1) ? 255 : (i == 2) ? 256 : 1023;
      read_reg(CAPTURE_BASE + 16'(4 * word_index), data);
      check_value($sformatf("capture 2: word %0d", word_index), data, capture_expected[word_index]);
    end

    // Hold a capture window read in main reset
    main_reset_assert();
    align_to_request();
    axi.start_read(CAPTURE_BASE + 16'(4 * 300));
    ticks(30);
    check(!axi.read_done, "capture: window read held while the main domain is in reset");
    main_reset_release();
    wait_read(data, resp);
    check(resp === RESP_OKAY, "capture: held read answered after reset");
    check_value("capture: word 300 after the main reset", data, capture_expected[300]);
    outputs_checked = 1;
    stimulus_mode = STIMULUS_FIXED;
  endtask

  // Run selection
  bit test_started = 0;

  task automatic end_test();
    ticks(4);
    finish_requested = 1;
    forever tick();
  endtask

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clk_axi_phase = 1'b0;
    drive_inputs();
    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7405;
    if (!$value$plusargs("axi_phase=%d", axi_parity)) axi_parity = 0;
    axi_parity = axi_parity % 2;
    parity_name = (axi_parity == 0) ? "even" : "odd";
    note($sformatf("test %s, AXI clock on %s clk edges, clk period %.4f ns", test_name, parity_name, period_ns));
    if (test_name != "workload" && test_name != "lms_adapt" && test_name != "servo_zone" &&
        test_name != "gate_pulses" && test_name != "limits" && test_name != "servo_formats" &&
        test_name != "registers" && test_name != "resets" && test_name != "context" &&
        test_name != "capture") begin
      fail($sformatf("unknown test %s", test_name));
      finish_requested = 1;
    end
    test_started = 1;
  end

  // Give each run its own process, which keeps the generated code in smaller pieces
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      max_cycles = 120000;
      run_vectors("workload");
      test_workload_figures();
      end_test();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "lms_adapt" || test_name == "servo_zone" || test_name == "gate_pulses" ||
        test_name == "limits" || test_name == "servo_formats") begin
      max_cycles = 120000;
      run_vectors(test_name);
      end_test();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      end_test();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      end_test();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "context") begin
      test_context();
      end_test();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "capture") begin
      test_capture();
      end_test();
    end
  end

endmodule
