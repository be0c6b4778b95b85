// Reset, capture, zone clear and AXI edge cases

module rcfe_edge_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real LOW_NS = 0.3705;
  localparam real HIGH_NS = 0.370;
  localparam int CASE_LIMIT = 20000;
  localparam int ACCESS_LIMIT = 4000;
  localparam int HISTORY = 8192;
  localparam int TRACE = 1200;

  // Register map
  localparam logic [15:0] CONTROL = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000C;
  localparam logic [15:0] HEAD = 16'h0010;
  localparam logic [15:0] DATA_SOURCE = 16'h0014;
  localparam logic [15:0] SERVO_SOURCE = 16'h0018;
  localparam logic [15:0] SERVO_SAM = 16'h0020;
  localparam logic [15:0] SERVO_WINDOW = 16'h0024;
  localparam logic [15:0] SERVO_FORMAT = 16'h0028;
  localparam logic [15:0] CAPTURE = 16'h002C;
  localparam logic [15:0] CAPTURE_BASE = 16'h4000;

  localparam int MAIN_RESET = 0;
  localparam int RUNNING = 1;
  localparam int CAPTURE_BUSY = 5;
  localparam int SWAP_OVERRUN = 7;

  localparam logic [20:0] PLUS_FULL_SCALE = 21'h0F_FFFF;
  localparam logic [20:0] MINUS_FULL_SCALE = 21'h10_0000;
  localparam logic [20:0] UNITY = 21'h08_0000;

  // Pins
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

  // Main clock
  initial begin
    clk = 1'b0;
    forever begin
      #(LOW_NS);
      clk = 1'b1;
      #(HIGH_NS);
      clk = 1'b0;
    end
  end

  // Cycle count and checks
  // A cycle is named by the rising edge that ends it, so pins driven while
  // cycle is n are captured at edge n and outputs seen then are those of cycle n.
  int unsigned edge_number = 0;
  int unsigned cycle = 1;
  int axi_parity = 0;
  int checks = 0;
  int failures = 0;
  string case_name;
  event cycle_done;

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
  end

  function automatic void check(input bit condition, input string message);
    checks++;
    if (condition) begin
      $display("ok   cycle %0d: %s", cycle, message);
    end else begin
      failures++;
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("info cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_case();
    $display("summary: case %s, %0d checks, %0d failed, %0d cycles", case_name, checks, failures, cycle);
    if (failures != 0 || checks == 0) begin
      $error("case %s failed", case_name);
      $display("CASE FAIL");
    end else begin
      $display("CASE PASS");
    end
    $finish;
  endtask

  // Edges of the AXI clock fall on every second clk edge
  function automatic bit axi_edge(input int unsigned edge_index);
    return (edge_index % 2) == axi_parity;
  endfunction

  // AXI master, one write and one read in flight at most
  typedef enum int {IDLE, REQUEST, RESPONSE} channel_t;

  channel_t write_state = IDLE;
  bit write_pending = 0;
  bit write_done = 0;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [1:0] write_resp;
  int unsigned write_issued = 0;
  int unsigned write_handshake = 0;
  int unsigned write_done_at = 0;

  channel_t read_state = IDLE;
  bit read_pending = 0;
  bit read_done = 0;
  logic [15:0] read_address;
  logic [31:0] read_data;
  logic [1:0] read_resp;
  int unsigned read_issued = 0;
  int unsigned read_handshake = 0;
  int unsigned read_done_at = 0;

  int stray_responses = 0;
  int protocol_errors = 0;

  function automatic void issue_write(input logic [15:0] address, input logic [31:0] data);
    write_address = address;
    write_data = data;
    write_pending = 1;
    write_done = 0;
    write_handshake = 0;
    write_issued = cycle;
  endfunction

  function automatic void issue_read(input logic [15:0] address);
    read_address = address;
    read_pending = 1;
    read_done = 0;
    read_handshake = 0;
    read_issued = cycle;
  endfunction

  // Take the handshakes of the coming AXI edge
  function automatic void axi_sample();
    if (axi_aresetn !== 1'b1) return;
    if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) protocol_errors++;
    if (axi_awready !== axi_wready) protocol_errors++;
    if (write_state == REQUEST && axi_awready === 1'b1 && axi_wready === 1'b1) begin
      write_state = RESPONSE;
      write_handshake = cycle;
    end else if (write_state == RESPONSE && axi_bvalid === 1'b1) begin
      write_state = IDLE;
      write_done = 1;
      write_resp = axi_bresp;
      write_done_at = cycle;
    end else if (axi_bvalid === 1'b1) begin
      stray_responses++;
    end
    if (read_state == REQUEST && axi_arready === 1'b1) begin
      read_state = RESPONSE;
      read_handshake = cycle;
    end else if (read_state == RESPONSE && axi_rvalid === 1'b1) begin
      read_state = IDLE;
      read_done = 1;
      read_data = axi_rdata;
      read_resp = axi_rresp;
      read_done_at = cycle;
    end else if (axi_rvalid === 1'b1) begin
      stray_responses++;
    end
  endfunction

  // Drive the channels for the AXI cycle that has just begun
  function automatic void axi_drive();
    if (axi_aresetn !== 1'b1) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      return;
    end
    if (write_state == IDLE && write_pending) begin
      write_pending = 0;
      write_state = REQUEST;
    end
    if (read_state == IDLE && read_pending) begin
      read_pending = 0;
      read_state = REQUEST;
    end
    axi_awaddr = write_address;
    axi_wdata = write_data;
    axi_wstrb = 4'hF;
    axi_awvalid = write_state == REQUEST;
    axi_wvalid = write_state == REQUEST;
    axi_bready = write_state == RESPONSE;
    axi_araddr = read_address;
    axi_arvalid = read_state == REQUEST;
    axi_rready = read_state == RESPONSE;
  endfunction

  // Assert or release the register reset; the master drops what it has in flight
  function automatic void port_reset(input bit asserted);
    axi_aresetn = !asserted;
    if (asserted) begin
      write_state = IDLE;
      read_state = IDLE;
      write_pending = 0;
      read_pending = 0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
    end
  endfunction

  // Servo gate levels scheduled by cycle
  int unsigned gate_cycle [$];
  bit gate_level [$];

  function automatic void schedule_gate(input int unsigned at, input bit level);
    gate_cycle.push_back(at);
    gate_level.push_back(level);
  endfunction

  // ADC samples: held, a counter that names the cycle, or a pseudo-random stream
  typedef enum int {ADC_HOLD, ADC_COUNT, ADC_RANDOM} adc_mode_t;

  adc_mode_t adc_mode = ADC_HOLD;
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [6:0] random_sample();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[6:0];
  endfunction

  function automatic void drive_adc();
    logic [31:0] count;
    count = cycle;
    if (adc_mode == ADC_COUNT) begin
      adc_rd0_even = count[6:0];
      adc_rd0_odd = count[13:7];
      adc_rd1_even = count[20:14];
      adc_rd1_odd = count[6:0] ^ 7'h55;
    end else if (adc_mode == ADC_RANDOM) begin
      adc_rd0_even = random_sample();
      adc_rd0_odd = random_sample();
      adc_rd1_even = random_sample();
      adc_rd1_odd = random_sample();
    end
  endfunction

  // Pins captured at each edge, in the layout of a capture word
  logic [29:0] history [HISTORY];

  // Index by the edge being taken, because edge_number still holds the one before
  always @(posedge clk) begin
    history[(edge_number + 1) % HISTORY] <= {fmt_read_gate, fmt_servo_gate, adc_rd1_odd, adc_rd1_even,
                                             adc_rd0_odd, adc_rd0_even};
  end

  function automatic logic [31:0] capture_word(input int unsigned edge_index);
    return {2'b00, history[edge_index % HISTORY]};
  endfunction

  // Phase code traces and the unknown watch
  logic [7:0] trace [2][TRACE];
  int trace_run = -1;
  int unsigned trace_origin = 0;
  bit watch_phase = 0;
  int unknown_phase = 0;
  int unsigned first_unknown = 0;
  int phase_changes = 0;
  logic [7:0] last_phase;

  function automatic void record_outputs();
    if (trace_run >= 0 && cycle >= trace_origin && cycle - trace_origin < TRACE)
      trace[trace_run][cycle - trace_origin] = phy_phase_code;
    if (watch_phase) begin
      if ($isunknown(phy_phase_code)) begin
        if (unknown_phase == 0) first_unknown = cycle;
        unknown_phase++;
      end else if (phy_phase_code !== last_phase) begin
        phase_changes++;
      end
      last_phase = phy_phase_code;
    end
  endfunction

  // Run each cycle at the falling edge: AXI, clock phase, gate, samples
  always @(negedge clk) begin
    cycle = edge_number + 1;
    record_outputs();
    if (cycle > CASE_LIMIT) begin
      check(0, $sformatf("case ran past its limit of %0d cycles", CASE_LIMIT));
      finish_case();
    end
    if (write_state != IDLE && cycle - write_issued > ACCESS_LIMIT
        || read_state != IDLE && cycle - read_issued > ACCESS_LIMIT) begin
      check(0, $sformatf("access not answered in %0d cycles", ACCESS_LIMIT));
      finish_case();
    end
    clk_axi_phase = axi_edge(cycle - 1);
    if (axi_edge(cycle)) axi_sample();
    else axi_drive();
    while (gate_cycle.size() > 0 && gate_cycle[0] <= cycle) begin
      void'(gate_cycle.pop_front());
      fmt_servo_gate = gate_level.pop_front();
    end
    drive_adc();
    ->cycle_done;
  end

  // Test steps
  task automatic tick();
    @(cycle_done);
  endtask

  task automatic wait_until(input int unsigned target);
    while (cycle < target) tick();
  endtask

  // Wait for a drive point, the first cycle of an AXI cycle
  task automatic align_drive();
    tick();
    while (axi_edge(cycle)) tick();
  endtask

  task automatic wait_write();
    while (!write_done) tick();
  endtask

  task automatic wait_read();
    while (!read_done) tick();
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    issue_write(address, data);
    wait_write();
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    issue_read(address);
    wait_read();
    data = read_data;
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(address, data);
    check(data === expected, $sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic wait_status(input int bit_index, input logic level);
    logic [31:0] status;
    read_reg(STATUS, status);
    while (status[bit_index] !== level) read_reg(STATUS, status);
  endtask

  // Context images, one 64-bit row a macro
  logic [63:0] image [16];

  function automatic void clear_image();
    for (int macro = 0; macro < 16; macro++) image[macro] = '0;
  endfunction

  function automatic void set_tap(input int reader, input int tap, input logic [20:0] word);
    image[6 * reader + tap / 3][21 * (tap % 3) +: 21] = word;
  endfunction

  function automatic void set_settings(input int slicer_level, input bit timing_enable, input int kp,
                                       input int ki);
    image[14] = '0;
    image[14][13:5] = 9'(slicer_level);
    image[14][14] = timing_enable;
    image[14][18:15] = 4'(kp);
    image[14][22:19] = 4'(ki);
  endfunction

  function automatic logic [15:0] window_address(input int context_index, input int word);
    return 16'h2000 + 16'(128 * context_index + 4 * word);
  endfunction

  task automatic write_image(input int context_index);
    for (int word = 0; word < 30; word++)
      write_reg(window_address(context_index, word), image[word / 2][32 * (word % 2) +: 32]);
  endtask

  // Both resets from power-up, then wait for the main domain
  // Both stay low together for ten AXI cycles, more than the four that the
  // register domain needs to clear its requests.
  task automatic start_up();
    rst_n = 1'b0;
    repeat (24) tick();
    rst_n = 1'b1;
    align_drive();
    repeat (2) tick();
    port_reset(0);
    wait_status(MAIN_RESET, 1'b0);
    note("both resets released, STATUS.main_reset reads 0");
  endtask

  // Pulse rst_n low for a number of cycles, starting in the current one
  task automatic pulse_main_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) tick();
    rst_n = 1'b1;
  endtask

  // Data context of the phase runs: one unity tap, the timing loop on
  function automatic void phase_context();
    clear_image();
    set_tap(0, 2, UNITY);
    set_settings(40, 1'b1, 0, 15);
  endfunction

  // Phase code after a main reset, against a run whose taps were zero before it
  task automatic reset_clears_taps();
    logic [31:0] phase_word [2];
    logic [31:0] frequency_word [2];
    int unsigned run_written [2];
    int unsigned first_valid [2];
    int unsigned reset_at;
    int differences;
    int unsigned first_difference;

    start_up();
    fmt_read_gate = 1'b1;
    for (int run = 0; run < 2; run++) begin
      // Run a context with full-scale taps, or with zero taps
      clear_image();
      for (int reader = 0; reader < 2; reader++)
        for (int tap = 0; tap < 18; tap++)
          if (run == 0) set_tap(reader, tap, (tap % 2 == 0) ? PLUS_FULL_SCALE : MINUS_FULL_SCALE);
      set_settings(40, 1'b0, 0, 0);
      adc_mode = ADC_RANDOM;
      write_image(0);
      write_reg(CONTROL, 1);
      wait_status(RUNNING, 1'b1);
      repeat (40) tick();
      write_reg(CONTROL, 0);
      wait_status(RUNNING, 1'b0);
      note($sformatf("run %0d: context with %s taps ran and stopped", run, run == 0 ? "full-scale" : "zero"));

      // Reset for 5 clocks and restart the samples at the same point
      align_drive();
      reset_at = cycle;
      random_state = 32'h2545_F491;
      trace_origin = reset_at;
      trace_run = run;
      pulse_main_reset(5);
      note($sformatf("run %0d: rst_n low for 5 cycles from cycle %0d", run, reset_at));

      // Write the phase context and start it
      wait_until(reset_at + 40);
      phase_context();
      write_image(0);
      write_reg(CONTROL, 1);
      run_written[run] = write_done_at - reset_at;
      while (eq_valid !== 1'b1) tick();
      first_valid[run] = cycle - reset_at;
      note($sformatf("run %0d: run written %0d cycles and eq_valid high %0d cycles after the reset",
                     run, run_written[run], first_valid[run]));
      wait_until(reset_at + TRACE);
      trace_run = -1;

      // Stop, so that the loop state is saved, and read it back
      write_reg(CONTROL, 0);
      wait_status(RUNNING, 1'b0);
      read_reg(window_address(0, 24), phase_word[run]);
      read_reg(window_address(0, 25), frequency_word[run]);
      note($sformatf("run %0d: saved phase 0x%06h, frequency 0x%06h", run, phase_word[run][23:0],
                     {frequency_word[run][15:0], phase_word[run][31:24]}));
    end

    check(run_written[0] == run_written[1] && first_valid[0] == first_valid[1],
          $sformatf("both runs start alike (run written at %0d and %0d, eq_valid at %0d and %0d)",
                    run_written[0], run_written[1], first_valid[0], first_valid[1]));
    differences = 0;
    first_difference = 0;
    for (int index = 0; index < TRACE; index++) begin
      if (trace[0][index] !== trace[1][index]) begin
        if (differences == 0) first_difference = index;
        differences++;
      end
    end
    check(differences == 0,
          differences == 0 ? $sformatf("phy_phase_code equal in both runs over %0d cycles after the reset", TRACE)
          : $sformatf("phy_phase_code differs on %0d of %0d cycles, first %0d cycles after the reset: %0d after full-scale taps, %0d after zero taps",
                      differences, TRACE, first_difference, trace[0][first_difference], trace[1][first_difference]));
    check({frequency_word[0], phase_word[0]} === {frequency_word[1], phase_word[1]},
          $sformatf("saved phase and frequency words 0x%08h 0x%08h after full-scale taps, 0x%08h 0x%08h after zero taps",
                    phase_word[0], frequency_word[0], phase_word[1], frequency_word[1]));
    check(trace[1][TRACE - 1] !== trace[1][first_valid[1]],
          "the phase code moved after the start, so the loop updated");
  endtask

  // Phase code known from power-up in four states
  task automatic power_up_phase();
    adc_mode = ADC_RANDOM;
    fmt_read_gate = 1'b1;
    start_up();
    watch_phase = 1;
    note("phy_phase_code watched from here on");
    phase_context();
    write_image(0);
    write_reg(CONTROL, 1);
    while (eq_valid !== 1'b1) tick();
    note("eq_valid high");
    repeat (400) tick();
    watch_phase = 0;
    check(unknown_phase == 0,
          unknown_phase == 0 ? "phy_phase_code known on every cycle after the main reset"
          : $sformatf("phy_phase_code unknown on %0d cycles, first in cycle %0d", unknown_phase, first_unknown));
    check(phase_changes > 0, $sformatf("phy_phase_code changed %0d times, so the loop updated", phase_changes));
  endtask

  // Every arm clears capture_done
  task automatic rearm_clears_done();
    logic [31:0] status;
    int unsigned gate_rise;
    int unsigned second_rise;

    start_up();
    adc_mode = ADC_COUNT;
    write_reg(CAPTURE, 1);
    gate_rise = cycle + 4;
    schedule_gate(gate_rise, 1'b1);
    schedule_gate(gate_rise + 200, 1'b0);
    wait_until(gate_rise + 50);
    write_reg(CAPTURE, 1);
    note("arm written during capture 1");
    wait_until(gate_rise + 1100);
    read_reg(STATUS, status);
    check(status[6:5] == 2'b10, $sformatf("after capture 1, STATUS reads 0x%02h, capture_done expected set", status[7:0]));
    expect_reg(CAPTURE, 1, "after capture 1 the arm written during it waits");
    write_reg(CAPTURE, 1);
    read_reg(STATUS, status);
    check(status[6:5] == 2'b00, $sformatf("after a further arm, STATUS reads 0x%02h, capture_done expected clear", status[7:0]));

    second_rise = cycle + 20;
    schedule_gate(second_rise, 1'b1);
    schedule_gate(second_rise + 200, 1'b0);
    wait_until(second_rise + 100);
    read_reg(STATUS, status);
    check(status[6:5] == 2'b01, $sformatf("during capture 2, STATUS reads 0x%02h, capture_busy alone expected", status[7:0]));
    wait_until(second_rise + 1100);
    read_reg(STATUS, status);
    check(status[6:5] == 2'b10, $sformatf("after capture 2, STATUS reads 0x%02h, capture_done alone expected", status[7:0]));
    write_reg(CAPTURE, 0);
    read_reg(STATUS, status);
    check(status[6:5] == 2'b10, $sformatf("a write of 0 to CAPTURE leaves STATUS at 0x%02h", status[7:0]));
    expect_reg(CAPTURE_BASE + 16'd12, capture_word(second_rise + 3), "capture 2, word 3");
  endtask

  // One window transfer issued while the main domain is in reset
  task automatic window_in_reset(input string what, input bit write, input logic [15:0] address,
                                 input logic [31:0] data);
    logic [31:0] status;
    int unsigned fall;
    int unsigned rise;
    int unsigned handshake;

    align_drive();
    fall = cycle;
    rise = fall + 38;
    rst_n = 1'b0;
    wait_until(fall + 8);
    read_reg(STATUS, status);
    check(status[MAIN_RESET] === 1'b1 && read_done_at - read_issued < 20,
          $sformatf("%s: STATUS read in reset answered in %0d cycles, main_reset %b", what,
                    read_done_at - read_issued, status[MAIN_RESET]));
    if (write) issue_write(address, data);
    else issue_read(address);
    note($sformatf("%s: issued %0d cycles after rst_n fell", what, cycle - fall));
    while (cycle < rise || (write ? !write_done : !read_done)) begin
      if (cycle == rise) rst_n = 1'b1;
      tick();
    end
    handshake = write ? write_handshake : read_handshake;
    check(handshake >= rise + 2,
          $sformatf("%s: handshake at edge %0d, %0d edges after rst_n fell and %0d before it rose",
                    what, handshake, handshake - fall, int'(rise) - int'(handshake)));
    check((write ? write_resp : read_resp) == 2'b00, $sformatf("%s: answered OKAY", what));
  endtask

  // No window transfer accepted while the main domain is in reset
  task automatic window_held_in_reset();
    logic [31:0] data;

    start_up();
    write_reg(window_address(5, 0), 32'h1234_5678);
    window_in_reset("context read", 0, window_address(5, 0), 0);
    check(read_data === 32'h1234_5678, $sformatf("context read returns 0x%08h", read_data));
    window_in_reset("context write", 1, window_address(5, 2), 32'hCAFE_F00D);
    read_reg(window_address(5, 2), data);
    check(data === 32'hCAFE_F00D, $sformatf("context write held in reset then performed: 0x%08h", data));
    window_in_reset("capture read", 0, CAPTURE_BASE + 16'd8, 0);
  endtask

  // Register read waiting behind a context-window write held by the main reset
  task automatic read_behind_held_write();
    logic [31:0] data;
    logic [31:0] status;
    logic [15:0] address;
    int unsigned usual;
    int unsigned fall;
    int unsigned rise;

    start_up();
    address = window_address(13, 4);
    write_reg(HEAD, 9);
    write_reg(address, 32'h1111_1111);

    // Time a HEAD read out of reset
    align_drive();
    read_reg(HEAD, data);
    usual = read_done_at - read_issued;
    note($sformatf("HEAD read out of reset answered %0d cycles after it was issued", usual));

    // Register reads alone in the main reset
    align_drive();
    fall = cycle;
    rise = fall + 80;
    rst_n = 1'b0;
    wait_until(fall + 8);
    read_reg(STATUS, status);
    check(status[MAIN_RESET] === 1'b1, $sformatf("STATUS read in reset has main_reset %b", status[MAIN_RESET]));
    align_drive();
    read_reg(HEAD, data);
    check(data === 32'd9 && read_resp == 2'b00 && read_done_at - read_issued == usual,
          $sformatf("HEAD read alone in reset returns 0x%08h with response 0x%0h in %0d cycles, 9 and OKAY in %0d expected",
                    data, read_resp, read_done_at - read_issued, usual));

    // Window write first, then a HEAD read while it waits
    align_drive();
    issue_write(address, 32'hB0B0_0013);
    repeat (6) tick();
    issue_read(HEAD);
    note($sformatf("window write issued %0d cycles after rst_n fell, HEAD read %0d cycles later", write_issued - fall,
                   read_issued - write_issued));
    while (axi_arvalid !== 1'b1) tick();
    check(axi_awvalid === 1'b1 && axi_wvalid === 1'b1 && write_handshake == 0,
          $sformatf("axi_arvalid raised with the write waiting: axi_awvalid %b, axi_wvalid %b, write %s",
                    axi_awvalid, axi_wvalid,
                    write_handshake == 0 ? "not accepted" : $sformatf("accepted at edge %0d", write_handshake)));

    // Hold both until rst_n rises
    wait_until(rise);
    check(write_handshake == 0,
          write_handshake == 0 ? "window write not accepted while the main domain is in reset"
          : $sformatf("window write accepted in reset at edge %0d, %0d edges after rst_n fell", write_handshake,
                      write_handshake - fall));
    check(read_handshake == 0 && !read_done,
          read_handshake == 0 ? "HEAD read behind the held write neither accepted nor answered in reset"
          : $sformatf("HEAD read behind the held write accepted at edge %0d and %s in reset", read_handshake,
                      read_done ? $sformatf("answered at edge %0d", read_done_at) : "not answered"));
    rst_n = 1'b1;
    note($sformatf("rst_n high from cycle %0d", rise));

    // Write answered first, then the read
    wait_write();
    wait_read();
    check(write_handshake >= rise + 2 && write_resp == 2'b00,
          $sformatf("window write accepted at edge %0d, %0d edges after rst_n rose, and answered 0x%0h, OKAY expected",
                    write_handshake, int'(write_handshake) - int'(rise), write_resp));
    check(read_handshake > write_handshake && read_done_at > write_done_at,
          $sformatf("HEAD read accepted at edge %0d and answered at edge %0d, the write at edges %0d and %0d",
                    read_handshake, read_done_at, write_handshake, write_done_at));
    check(read_data === 32'd9 && read_resp == 2'b00,
          $sformatf("HEAD read behind the write returns 0x%08h with response 0x%0h, 9 and OKAY expected", read_data,
                    read_resp));

    wait_status(MAIN_RESET, 1'b0);
    expect_reg(address, 32'hB0B0_0013, "context 13 word 4 after the held write");
  endtask

  // Context write accepted just before a register reset
  task automatic write_before_port_reset();
    logic [31:0] data;
    logic [15:0] address;

    start_up();
    for (int delay = 0; delay < 3; delay++) begin
      address = window_address(6, 4 + 2 * delay);
      write_reg(address, 32'h1111_1111);
      issue_write(address, 32'hA5A5_0000 + delay);
      while (write_handshake == 0) tick();
      note($sformatf("write of 0x%08h handshake at edge %0d", 32'hA5A5_0000 + delay, write_handshake));
      tick();
      repeat (2 * delay) tick();
      port_reset(1);
      note($sformatf("axi_aresetn low %0d AXI cycles after the handshake, sampled at edge %0d", delay + 1,
                     cycle + 1));
      repeat (8) tick();
      port_reset(0);
      read_reg(address, data);
      check(data === 32'hA5A5_0000 + delay,
            $sformatf("register reset %0d AXI cycles after the handshake: the word reads 0x%08h", delay + 1, data));
    end
  endtask

  // Register defaults after a register reset that follows a write
  // The port keeps the data of its last accepted transfer through the reset.
  // That data sets every field of every register to other than its default,
  // so a register that takes it in the first AXI cycle after the reset reads
  // back wrong. The registers are first written to other values, so each
  // default read afterwards comes from the reset.
  task automatic register_reset_after_write();
    start_up();
    write_reg(HEAD, 32'h0000_0005);
    write_reg(DATA_SOURCE, 32'h0000_0007);
    write_reg(SERVO_SOURCE, 32'h0000_0009);
    write_reg(SERVO_SAM, 32'h0003_1234);
    write_reg(SERVO_WINDOW, 32'h0000_0123);
    write_reg(SERVO_FORMAT, 32'h0000_0A06);
    expect_reg(HEAD, 32'h0000_0005, "before the register reset: HEAD written");
    expect_reg(DATA_SOURCE, 32'h0000_0007, "before the register reset: DATA_SOURCE written");
    expect_reg(SERVO_SOURCE, 32'h0000_0009, "before the register reset: SERVO_SOURCE written");
    expect_reg(SERVO_SAM, 32'h0003_1234, "before the register reset: SERVO_SAM written");
    expect_reg(SERVO_WINDOW, 32'h0000_0123, "before the register reset: SERVO_WINDOW written");
    expect_reg(SERVO_FORMAT, 32'h0000_0A06, "before the register reset: SERVO_FORMAT written");

    // Last transfer: a context word of all ones, every strobe set
    write_reg(window_address(9, 3), 32'hFFFF_FFFF);
    align_drive();
    port_reset(1);
    note("axi_aresetn low after a context write of 0xFFFFFFFF");
    repeat (8) tick();
    port_reset(0);
    note("axi_aresetn high; the master may raise a valid from the next AXI edge");

    expect_reg(CONTROL, 32'h0000_0000, "after the register reset: CONTROL default");
    expect_reg(HEAD, 32'h0000_0000, "after the register reset: HEAD default");
    expect_reg(DATA_SOURCE, 32'h0000_0000, "after the register reset: DATA_SOURCE default");
    expect_reg(SERVO_SOURCE, 32'h0000_0000, "after the register reset: SERVO_SOURCE default");
    expect_reg(SERVO_SAM, 32'h0000_E5B3, "after the register reset: SERVO_SAM default");
    expect_reg(SERVO_WINDOW, 32'h0000_0400, "after the register reset: SERVO_WINDOW default");
    expect_reg(SERVO_FORMAT, 32'h0000_0804, "after the register reset: SERVO_FORMAT default");
    expect_reg(CAPTURE, 32'h0000_0000, "after the register reset: CAPTURE default");
    expect_reg(window_address(9, 3), 32'hFFFF_FFFF, "after the register reset: the context word kept");
  endtask

  // Context write waiting through a register reset
  task automatic write_through_both_resets();
    logic [31:0] data;
    int unsigned handshake;

    start_up();

    // Held by the main reset
    write_reg(window_address(7, 4), 32'h2222_2222);
    issue_write(window_address(7, 4), 32'h5A5A_0001);
    while (write_handshake == 0) tick();
    handshake = write_handshake;
    tick();
    rst_n = 1'b0;
    note($sformatf("write handshake at edge %0d, rst_n low from cycle %0d", handshake, cycle));
    repeat (10) tick();
    align_drive();
    port_reset(1);
    repeat (8) tick();
    port_reset(0);
    note("axi_aresetn pulsed while the main domain is in reset");
    repeat (12) tick();
    rst_n = 1'b1;
    wait_status(MAIN_RESET, 1'b0);
    read_reg(window_address(7, 4), data);
    check(data === 32'h5A5A_0001, $sformatf("write held by the main reset: the word reads 0x%08h", data));

    // Waiting behind a swap
    clear_image();
    set_settings(40, 1'b0, 0, 0);
    write_image(0);
    write_image(1);
    fmt_servo_gate = 1'b0;
    write_reg(CONTROL, 1);
    wait_status(RUNNING, 1'b1);
    write_reg(window_address(40, 4), 32'h3333_3333);
    issue_write(window_address(40, 4), 32'h5A5A_0002);
    while (write_handshake == 0) tick();
    fmt_servo_gate = 1'b1;
    handshake = write_handshake;
    tick();
    port_reset(1);
    note($sformatf("write handshake and servo gate edge at edge %0d, axi_aresetn sampled low at edge %0d",
                   handshake, cycle + 1));
    repeat (8) tick();
    port_reset(0);
    wait_status(RUNNING, 1'b0);
    read_reg(window_address(40, 4), data);
    check(data === 32'h5A5A_0002, $sformatf("write behind a swap: the word reads 0x%08h", data));
  endtask

  // Withdraw the request in flight, with axi_aresetn left high
  function automatic void drop_request(input bit write);
    if (write) begin
      write_state = IDLE;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
    end else begin
      read_state = IDLE;
      axi_arvalid = 1'b0;
    end
  endfunction

  // Write cut by a register reset in its ready cycle
  // The readies rise after the accepting AXI edge X. At the drive point that
  // follows X the master enters reset and drops its valids, so the edge after X
  // sees the readies high with no handshake. axi_aresetn is sampled low at
  // that edge and at length - 1 more. A length of 0 drops the valids alone.
  task automatic cut_write(input string what, input logic [15:0] address, input logic [31:0] data,
                           input int length);
    int unsigned accept;
    int unsigned limit;

    // Wait for the ready cycle
    align_drive();
    issue_write(address, data);
    limit = cycle + 40;
    tick();
    while (axi_edge(cycle) || axi_awready !== 1'b1 || axi_wready !== 1'b1) begin
      if (cycle > limit) begin
        check(0, $sformatf("%s: the readies did not rise within 40 cycles of the write", what));
        return;
      end
      tick();
    end
    accept = cycle - 1;

    // Enter reset with the readies high
    if (length > 0) port_reset(1);
    else drop_request(1);
    tick();
    check(axi_awready === 1'b1 && axi_wready === 1'b1 && axi_awvalid === 1'b0 && axi_wvalid === 1'b0
          && axi_aresetn === (length == 0),
          $sformatf("%s: readies raised at AXI edge %0d, and at edge %0d they are %b%b, the valids %b%b and axi_aresetn %b",
                    what, accept, accept + 2, axi_awready, axi_wready, axi_awvalid, axi_wvalid, axi_aresetn));

    // Release after the rest of the reset
    if (length > 0) begin
      repeat (2 * length - 1) tick();
      port_reset(0);
      note($sformatf("%s: axi_aresetn sampled low from AXI edge %0d, released before edge %0d", what, accept + 2,
                     accept + 2 * length + 2));
    end
    repeat (40) tick();
  endtask

  // Read cut in its ready cycle, timed as cut_write
  task automatic cut_read(input string what, input logic [15:0] address, input int length);
    int unsigned accept;
    int unsigned limit;

    // Wait for the ready cycle
    align_drive();
    issue_read(address);
    limit = cycle + 40;
    tick();
    while (axi_edge(cycle) || axi_arready !== 1'b1) begin
      if (cycle > limit) begin
        check(0, $sformatf("%s: axi_arready did not rise within 40 cycles of the read", what));
        return;
      end
      tick();
    end
    accept = cycle - 1;

    // Drop arvalid, entering reset unless the length is 0
    if (length > 0) port_reset(1);
    else drop_request(0);
    tick();
    check(axi_arready === 1'b1 && axi_arvalid === 1'b0 && axi_aresetn === (length == 0),
          $sformatf("%s: axi_arready raised at AXI edge %0d, and at edge %0d it is %b, axi_arvalid %b and axi_aresetn %b",
                    what, accept, accept + 2, axi_arready, axi_arvalid, axi_aresetn));

    // Release after the rest of the reset
    if (length > 0) begin
      repeat (2 * length - 1) tick();
      port_reset(0);
      note($sformatf("%s: axi_aresetn sampled low from AXI edge %0d, released before edge %0d", what, accept + 2,
                     accept + 2 * length + 2));
    end
    repeat (40) tick();
  endtask

  // Response valids counted while a cut access is watched
  bit watch_responses = 0;
  int unsigned bvalid_edges = 0;
  int unsigned rvalid_edges = 0;

  always @(posedge clk) begin
    if (watch_responses && axi_bvalid !== 1'b0) bvalid_edges++;
    if (watch_responses && axi_rvalid !== 1'b0) rvalid_edges++;
  end

  // Cut an access in its ready cycle and check that nothing answers it
  // Start the count one AXI cycle on, after the response of the access before
  // has left the pins.
  task automatic cut_unanswered(input string what, input bit write, input logic [15:0] address,
                                input logic [31:0] data, input int length);
    align_drive();
    bvalid_edges = 0;
    rvalid_edges = 0;
    watch_responses = 1;
    if (write) cut_write(what, address, data, length);
    else cut_read(what, address, length);
    watch_responses = 0;
    check(bvalid_edges == 0 && rvalid_edges == 0,
          $sformatf("%s: no response to the cut %s, axi_bvalid on %0d and axi_rvalid on %0d clk edges up to 40 clocks after %s",
                    what, write ? "write" : "read", bvalid_edges, rvalid_edges,
                    length == 0 ? "the ready cycle" : "the release"));
  endtask

  // Arm and take capture 1 of the counting samples
  task automatic first_capture(output int unsigned gate_rise);
    logic [31:0] status;

    adc_mode = ADC_COUNT;
    write_reg(CAPTURE, 1);
    gate_rise = cycle + 4;
    schedule_gate(gate_rise, 1'b1);
    schedule_gate(gate_rise + 200, 1'b0);
    wait_until(gate_rise + 1100);
    read_reg(STATUS, status);
    check(status[6:5] == 2'b10, $sformatf("after capture 1, STATUS reads 0x%02h, capture_done alone expected",
                                          status[7:0]));
    expect_reg(CAPTURE_BASE, capture_word(gate_rise), "capture 1, word 0");
  endtask

  // Pulse the servo gate and read STATUS while a capture would be writing
  task automatic gate_pulse(input string what, output logic [31:0] status);
    int unsigned rise;

    rise = cycle + 4;
    schedule_gate(rise, 1'b1);
    schedule_gate(rise + 40, 1'b0);
    wait_until(rise + 20);
    read_reg(STATUS, status);
    note($sformatf("%s: gate register rises at edge %0d, STATUS reads 0x%02h at edge %0d", what, rise, status[7:0],
                   read_done_at));
    wait_until(rise + 60);
  endtask

  // Context write cut by a register reset of 1 to 4 AXI cycles
  task automatic cut_context_write();
    logic [31:0] data;
    logic [15:0] address;
    string what;

    start_up();
    for (int length = 1; length <= 4; length++) begin
      what = $sformatf("axi_aresetn low for %0d AXI cycle%s", length, length == 1 ? "" : "s");
      address = window_address(9, 2 * length);
      write_reg(address, 32'h1111_1111);
      cut_write(what, address, 32'hC3C3_0000 + length, length);
      read_reg(address, data);
      check(data === 32'h1111_1111,
            $sformatf("%s: context 9 word %0d reads 0x%08h, expected 0x11111111 (the cut write carried 0x%08h)",
                      what, 2 * length, data, 32'hC3C3_0000 + length));
    end
  endtask

  // Write of one to swap_overrun cut by a register reset of 1 to 4 AXI cycles
  task automatic cut_status_write();
    logic [31:0] status;
    string what;

    start_up();
    clear_image();
    set_settings(40, 1'b0, 0, 0);
    write_image(0);
    write_image(1);
    fmt_servo_gate = 1'b0;
    for (int length = 1; length <= 4; length++) begin
      what = $sformatf("axi_aresetn low for %0d AXI cycle%s", length, length == 1 ? "" : "s");

      // Set the flag with a gate pulse of two clocks, which ends inside its swap
      write_reg(CONTROL, 1);
      wait_status(RUNNING, 1'b1);
      fmt_servo_gate = 1'b1;
      repeat (2) tick();
      fmt_servo_gate = 1'b0;
      repeat (40) tick();
      read_reg(STATUS, status);
      check(status[SWAP_OVERRUN] === 1'b1,
            $sformatf("%s: before the cut STATUS reads 0x%02h, swap_overrun expected set", what, status[7:0]));

      // Cut a write of one to clear
      cut_write(what, STATUS, 32'h80, length);
      read_reg(STATUS, status);
      check(status[SWAP_OVERRUN] === 1'b1 && status[MAIN_RESET] === 1'b0,
            $sformatf("%s: STATUS reads 0x%02h, swap_overrun expected still set (0x80)", what, status[7:0]));

      // Let the stop that the register reset began finish
      wait_status(RUNNING, 1'b0);
    end
  endtask

  // Writes whose master drops the valids in the ready cycle
  task automatic dropped_writes();
    logic [31:0] status;
    logic [31:0] word;
    logic [15:0] address;
    int unsigned gate_rise;

    start_up();
    first_capture(gate_rise);
    word = capture_word(gate_rise);

    // Context window
    address = window_address(11, 3);
    write_reg(address, 32'h1111_1111);
    cut_unanswered("context write dropped", 1, address, 32'hD0D0_0001, 0);
    expect_reg(address, 32'h1111_1111, "context write dropped, context 11 word 3 unchanged");
    write_reg(address, 32'h2222_2222);
    check(write_resp == 2'b00, $sformatf("context write after the drop answered 0x%0h, OKAY expected", write_resp));
    expect_reg(address, 32'h2222_2222, "context write after the drop");

    // HEAD
    write_reg(HEAD, 5);
    cut_unanswered("HEAD write dropped", 1, HEAD, 32'hA, 0);
    expect_reg(HEAD, 5, "HEAD write dropped, HEAD unchanged");
    write_reg(HEAD, 3);
    check(write_resp == 2'b00, $sformatf("HEAD write after the drop answered 0x%0h, OKAY expected", write_resp));
    expect_reg(HEAD, 3, "HEAD write after the drop");

    // SERVO_WINDOW
    cut_unanswered("SERVO_WINDOW write dropped", 1, SERVO_WINDOW, 32'h0123, 0);
    expect_reg(SERVO_WINDOW, 32'h0400, "SERVO_WINDOW write dropped, default unchanged");
    write_reg(SERVO_WINDOW, 32'h0200);
    check(write_resp == 2'b00, $sformatf("SERVO_WINDOW write after the drop answered 0x%0h, OKAY expected",
                                         write_resp));
    expect_reg(SERVO_WINDOW, 32'h0200, "SERVO_WINDOW write after the drop");

    // Arm
    cut_unanswered("arm write dropped", 1, CAPTURE, 1, 0);
    expect_reg(CAPTURE, 0, "arm write dropped, CAPTURE not armed");
    gate_pulse("arm write dropped", status);
    check(status[6:5] == 2'b10,
          $sformatf("arm write dropped: STATUS reads 0x%02h after the gate edge, capture_done alone expected (no arm, no capture)",
                    status[7:0]));
    expect_reg(CAPTURE_BASE, word, "arm write dropped, word 0 still holds capture 1");

    // Arm written in full
    write_reg(CAPTURE, 1);
    expect_reg(CAPTURE, 1, "arm written after the drop");
    gate_pulse("arm written after the drop", status);
    check(status[6:5] == 2'b01,
          $sformatf("arm written after the drop: STATUS reads 0x%02h after the gate edge, capture_busy alone expected",
                    status[7:0]));
  endtask

  // Reads whose master drops arvalid in the ready cycle
  task automatic dropped_reads();
    logic [15:0] address;

    start_up();
    write_reg(HEAD, 7);
    write_reg(SERVO_WINDOW, 32'h0321);
    address = window_address(12, 5);
    write_reg(address, 32'h4567_89AB);
    write_reg(window_address(12, 6), 32'h1357_9BDF);

    // Register read, then a read of another register first
    cut_unanswered("HEAD read dropped", 0, HEAD, 0, 0);
    expect_reg(SERVO_WINDOW, 32'h0321, "read after the dropped HEAD read");
    check(read_resp == 2'b00, $sformatf("read after the dropped HEAD read answered 0x%0h, OKAY expected", read_resp));
    expect_reg(HEAD, 7, "HEAD read after the drop");

    // Context read, then a read of another word first
    cut_unanswered("context read dropped", 0, address, 0, 0);
    expect_reg(window_address(12, 6), 32'h1357_9BDF, "read of context 12 word 6 after the dropped read of word 5");
    check(read_resp == 2'b00, $sformatf("read after the dropped context read answered 0x%0h, OKAY expected",
                                        read_resp));
    expect_reg(address, 32'h4567_89AB, "context 12 word 5 read after the drop");
    expect_reg(HEAD, 7, "HEAD after both drops");
  endtask

  // Register read cut by a register reset of 1 to 4 AXI cycles
  // The cut read is of a register set away from its default, so a late answer
  // from before the reset shows in the data of the next read.
  task automatic cut_register_read();
    logic [31:0] data;
    string what;

    start_up();
    expect_reg(SERVO_WINDOW, 32'h0400, "SERVO_WINDOW at power-up");
    for (int length = 1; length <= 4; length++) begin
      what = $sformatf("axi_aresetn low for %0d AXI cycle%s", length, length == 1 ? "" : "s");
      write_reg(SERVO_WINDOW, 32'h0100 + length);
      cut_unanswered(what, 0, SERVO_WINDOW, 0, length);
      read_reg(SERVO_WINDOW, data);
      check(data === 32'h0400 && read_resp == 2'b00,
            $sformatf("%s: SERVO_WINDOW reads 0x%08h with response 0x%0h, the default 0x00000400 and OKAY expected (0x%08h before the reset)",
                      what, data, read_resp, 32'h0100 + length));
      expect_reg(16'h0000, 32'h5243_4645, $sformatf("%s: ID", what));
    end
  endtask

  // Arm write cut by a register reset of 1 to 4 AXI cycles
  task automatic cut_capture_arm();
    logic [31:0] status;
    logic [31:0] word;
    int unsigned gate_rise;
    string what;

    start_up();
    first_capture(gate_rise);
    word = capture_word(gate_rise);
    for (int length = 1; length <= 4; length++) begin
      what = $sformatf("axi_aresetn low for %0d AXI cycle%s", length, length == 1 ? "" : "s");
      cut_unanswered(what, 1, CAPTURE, 1, length);
      expect_reg(CAPTURE, 0, $sformatf("%s: CAPTURE not armed", what));
      gate_pulse(what, status);
      check(status[6:5] == 2'b10,
            $sformatf("%s: STATUS reads 0x%02h after the gate edge, capture_done alone expected (no arm, no capture)",
                      what, status[7:0]));
      expect_reg(CAPTURE_BASE, word, $sformatf("%s: word 0 still holds capture 1", what));
    end

    // Arm written in full
    write_reg(CAPTURE, 1);
    expect_reg(CAPTURE, 1, "arm written after the cuts");
    gate_pulse("arm written after the cuts", status);
    check(status[6:5] == 2'b01,
          $sformatf("arm written after the cuts: STATUS reads 0x%02h after the gate edge, capture_busy alone expected",
                    status[7:0]));
  endtask

  // Capture-window write cut by a register reset of 1 to 4 AXI cycles
  task automatic cut_capture_write();
    logic [31:0] data;
    logic [31:0] words [5];
    logic [15:0] address;
    int unsigned gate_rise;
    string what;

    start_up();
    first_capture(gate_rise);
    for (int length = 0; length <= 4; length++) words[length] = capture_word(gate_rise + 16 * length + 8);

    // A write in full answers SLVERR
    address = CAPTURE_BASE + 16'd32;
    write_reg(address, 32'hBAD0_0000);
    check(write_resp == 2'b10, $sformatf("capture-window write answered 0x%0h, SLVERR expected", write_resp));
    expect_reg(address, words[0], "capture word 8 after the write");

    for (int length = 1; length <= 4; length++) begin
      what = $sformatf("axi_aresetn low for %0d AXI cycle%s", length, length == 1 ? "" : "s");
      address = CAPTURE_BASE + 16'(4 * (16 * length + 8));
      write_reg(HEAD, 4'hC);
      cut_unanswered(what, 1, address, 32'hBAD0_0000 + length, length);

      // Next transfers
      read_reg(address, data);
      check(data === words[length] && read_resp == 2'b00,
            $sformatf("%s: capture word %0d reads 0x%08h with response 0x%0h, 0x%08h and OKAY expected", what,
                      16 * length + 8, data, read_resp, words[length]));
      expect_reg(HEAD, 0, $sformatf("%s: HEAD back at its default", what));
      write_reg(address, 32'hBAD1_0000 + length);
      check(write_resp == 2'b10, $sformatf("%s: capture-window write after the reset answered 0x%0h, SLVERR expected",
                                           what, write_resp));
      write_reg(HEAD, length);
      check(write_resp == 2'b00, $sformatf("%s: HEAD write answered 0x%0h, OKAY expected", what, write_resp));
      expect_reg(HEAD, length, $sformatf("%s: HEAD", what));
      expect_reg(address, words[length], $sformatf("%s: capture word %0d", what, 16 * length + 8));
    end
  endtask

  // Capture read answered at the end of its capture, with the next one straight after
  task automatic capture_read_next_capture();
    int unsigned gate_rise;
    int unsigned issued;

    start_up();
    adc_mode = ADC_COUNT;
    write_reg(CAPTURE, 1);
    gate_rise = cycle + 4;
    schedule_gate(gate_rise, 1'b1);
    schedule_gate(gate_rise + 1023, 1'b0);
    schedule_gate(gate_rise + 1025, 1'b1);
    schedule_gate(gate_rise + 1300, 1'b0);
    note($sformatf("gate register rises at edges %0d and %0d", gate_rise, gate_rise + 1025));
    wait_until(gate_rise + 50);
    write_reg(CAPTURE, 1);
    issue_read(CAPTURE_BASE + 16'd12);
    issued = cycle;
    wait_read();
    note($sformatf("capture word 3 answered %0d cycles after the read was issued", read_done_at - issued));
    check(read_data === capture_word(gate_rise + 3),
          $sformatf("read returns 0x%08h, capture 1's word 3 is 0x%08h (capture 2's 0x%08h)", read_data,
                    capture_word(gate_rise + 3), capture_word(gate_rise + 1028)));
    check(read_done_at <= gate_rise + 1024 + 40,
          $sformatf("answered at edge %0d, %0d edges after capture 1's last word", read_done_at,
                    int'(read_done_at) - int'(gate_rise + 1023)));
    wait_until(gate_rise + 1025 + 1100);
    expect_reg(CAPTURE_BASE, capture_word(gate_rise + 1025), "capture 2, word 0");
    expect_reg(CAPTURE_BASE + 16'd12, capture_word(gate_rise + 1028), "capture 2, word 3");
    expect_reg(CAPTURE_BASE + 16'd4092, capture_word(gate_rise + 1025 + 1023), "capture 2, word 1023");
  endtask

  // Arm used up by a capture one clock after the last
  task automatic capture_arm_back_to_back();
    logic [31:0] status;
    int unsigned gate_rise;
    int unsigned third_rise;

    start_up();
    adc_mode = ADC_COUNT;
    write_reg(CAPTURE, 1);
    gate_rise = cycle + 4;
    if (!axi_edge(gate_rise + 1025)) gate_rise++;
    third_rise = gate_rise + 1025 + 1100;
    schedule_gate(gate_rise, 1'b1);
    schedule_gate(gate_rise + 1023, 1'b0);
    schedule_gate(gate_rise + 1025, 1'b1);
    schedule_gate(gate_rise + 1025 + 1030, 1'b0);
    schedule_gate(third_rise, 1'b1);
    schedule_gate(third_rise + 100, 1'b0);
    note($sformatf("gate register rises at edges %0d, %0d (an AXI edge) and %0d", gate_rise, gate_rise + 1025,
                   third_rise));
    wait_until(gate_rise + 50);
    write_reg(CAPTURE, 1);
    expect_reg(CAPTURE, 1, "arm written during capture 1");
    wait_until(gate_rise + 1025 + 100);
    read_reg(STATUS, status);
    check(status[CAPTURE_BUSY] === 1'b1, $sformatf("capture 2 is writing, STATUS reads 0x%02h", status[7:0]));
    expect_reg(CAPTURE, 0, "during capture 2 the arm is used up");
    wait_until(gate_rise + 1025 + 1050);
    expect_reg(CAPTURE, 0, "after capture 2");
    wait_until(third_rise + 20);
    read_reg(STATUS, status);
    check(status[6:5] == 2'b10, $sformatf("after the third gate edge STATUS reads 0x%02h, capture_done alone expected (no capture)",
                                          status[7:0]));
    expect_reg(CAPTURE_BASE, capture_word(gate_rise + 1025), "word 0 still holds capture 2");
  endtask

  // Arm used up by a capture that a main reset cuts short
  task automatic capture_arm_main_reset();
    logic [31:0] status;
    int unsigned gate_rise;
    int unsigned second_rise;

    start_up();
    adc_mode = ADC_COUNT;
    write_reg(CAPTURE, 1);
    expect_reg(CAPTURE, 1, "armed");
    gate_rise = cycle + 4;
    if (!axi_edge(gate_rise + 1)) gate_rise++;
    wait_until(gate_rise);
    fmt_servo_gate = 1'b1;
    note($sformatf("gate register rises at edge %0d, rst_n low in the same cycle", gate_rise));
    pulse_main_reset(6);
    wait_status(MAIN_RESET, 1'b0);
    expect_reg(CAPTURE, 0, "after the main reset the arm is used up");
    fmt_servo_gate = 1'b0;
    repeat (20) tick();
    second_rise = cycle;
    fmt_servo_gate = 1'b1;
    note($sformatf("gate register rises again at edge %0d", second_rise));
    wait_until(second_rise + 20);
    read_reg(STATUS, status);
    check(status[CAPTURE_BUSY] === 1'b0, $sformatf("after the next gate edge STATUS reads 0x%02h, capture_busy expected clear",
                                                   status[7:0]));
  endtask

  // Capture with an arm that the main domain first sees a number of edges before its last
  // The write is first seen at the clk edge between two AXI edges and the capture
  // ends 1025 edges after G, so each lead fixes the gate edge's AXI alignment.
  task automatic capture_with_late_arm(input string what, input int unsigned lead, input int unsigned write_latency);
    logic [31:0] status;
    int unsigned gate_rise;
    int unsigned last_edge;
    int unsigned handshake;

    // Place G so that the handshake falls on an AXI edge
    gate_rise = cycle + 8;
    if (!axi_edge(gate_rise + 1022 - lead)) gate_rise++;
    last_edge = gate_rise + 1025;
    handshake = last_edge - lead - 3;
    schedule_gate(gate_rise, 1'b1);
    schedule_gate(gate_rise + 200, 1'b0);
    note($sformatf("%s: gate register rises at edge %0d (%s AXI edge), capture ends at edge %0d", what, gate_rise,
                   axi_edge(gate_rise) ? "an" : "not an", last_edge));

    // Write the arm so that its handshake is at the planned edge
    wait_until(handshake - write_latency);
    issue_write(CAPTURE, 1);
    wait_write();
    check(write_handshake == handshake,
          $sformatf("%s: arm handshake at edge %0d (planned %0d), seen by the main domain at edge %0d = G + %0d",
                    what, write_handshake, handshake, write_handshake + 3, write_handshake + 3 - gate_rise));

    // Read the flags after the capture
    wait_until(last_edge + 20);
    read_reg(STATUS, status);
    check(status[6:5] == 2'b10, $sformatf("%s: after the capture, STATUS reads 0x%02h, capture_done expected set",
                                          what, status[7:0]));
    expect_reg(CAPTURE, 1, $sformatf("%s: the arm written during the capture waits", what));
    expect_reg(CAPTURE_BASE + 16'd4092, capture_word(gate_rise + 1023), $sformatf("%s: word 1023", what));

    // Clear the flag with a later arm
    write_reg(CAPTURE, 1);
    read_reg(STATUS, status);
    check(status[6:5] == 2'b00, $sformatf("%s: after a later arm, STATUS reads 0x%02h, capture_done expected clear",
                                          what, status[7:0]));
  endtask

  // Arm written during a capture and seen at its last edge, then at the edge before
  task automatic rearm_at_capture_end();
    int unsigned write_latency;

    start_up();
    adc_mode = ADC_COUNT;

    // Time an arm write from a drive point to its handshake
    align_drive();
    issue_write(CAPTURE, 1);
    wait_write();
    write_latency = write_handshake - write_issued;
    note($sformatf("arm write issued at cycle %0d, handshake at edge %0d", write_issued, write_handshake));

    capture_with_late_arm("capture 1, arm seen at the last edge", 0, write_latency);
    capture_with_late_arm("capture 2, arm seen one edge before the last", 1, write_latency);
  endtask

  // Zone bit cleared with a main reset one edge after the load
  task automatic zone_clear_main_reset();
    int unsigned gate_fall;

    start_up();
    adc_mode = ADC_RANDOM;
    clear_image();
    set_settings(40, 1'b0, 0, 0);
    image[13][15:0] = 16'h2200;
    write_image(0);
    image[13][15:0] = 16'h4400;
    write_image(1);
    image[13][15:0] = 16'h6600;
    write_image(35);
    fmt_servo_gate = 1'b1;
    write_reg(HEAD, 0);
    write_reg(SERVO_SOURCE, 0);
    write_reg(DATA_SOURCE, 0);
    write_reg(CONTROL, 1);
    wait_status(RUNNING, 1'b1);
    repeat (10) tick();
    check(phy_gain_rd0 === 8'h44, $sformatf("servo context 1 running, phy_gain_rd0 0x%02h", phy_gain_rd0));
    write_reg(DATA_SOURCE, 32'h23);
    expect_reg(DATA_SOURCE, 32'h23, "zone default 35 selected");

    // Servo gate falls at G, with the load at G + 4 on an AXI edge
    gate_fall = cycle + 4;
    if (!axi_edge(gate_fall + 4)) gate_fall++;
    wait_until(gate_fall);
    fmt_servo_gate = 1'b0;
    wait_until(gate_fall + 3);
    note($sformatf("gate register falls at edge %0d, load at edge %0d, rst_n low from cycle %0d", gate_fall,
                   gate_fall + 4, cycle));
    rst_n = 1'b0;
    wait_until(gate_fall + 24);
    expect_reg(DATA_SOURCE, 32'h03, "in the main reset after the load the zone bit is clear");
    rst_n = 1'b1;
    wait_status(MAIN_RESET, 1'b0);
    wait_status(RUNNING, 1'b1);
    repeat (10) tick();
    check(phy_gain_rd0 === 8'h22, $sformatf("the restart restores data context 0, phy_gain_rd0 0x%02h (0x22 expected, 0x66 is zone default 35)",
                                           phy_gain_rd0));
  endtask

  // Pick the case
  initial begin
    rst_n = 1'b0;
    adc_rd0_even = '0;
    adc_rd0_odd = '0;
    adc_rd1_even = '0;
    adc_rd1_odd = '0;
    fmt_servo_gate = 1'b0;
    fmt_read_gate = 1'b0;
    clk_axi_phase = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_araddr = '0;
    port_reset(1);
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    if (!$value$plusargs("axi_parity=%d", axi_parity)) axi_parity = 0;
    $display("case %s, AXI edges on %s clk edges", case_name, axi_parity == 0 ? "even" : "odd");
    case (case_name)
      "reset_clears_taps": reset_clears_taps();
      "power_up_phase": power_up_phase();
      "rearm_clears_done": rearm_clears_done();
      "window_held_in_reset": window_held_in_reset();
      "read_behind_held_write": read_behind_held_write();
      "write_before_port_reset": write_before_port_reset();
      "write_through_both_resets": write_through_both_resets();
      "register_reset_after_write": register_reset_after_write();
      "cut_context_write": cut_context_write();
      "cut_status_write": cut_status_write();
      "dropped_writes": dropped_writes();
      "dropped_reads": dropped_reads();
      "cut_register_read": cut_register_read();
      "cut_capture_arm": cut_capture_arm();
      "cut_capture_write": cut_capture_write();
      "capture_read_next_capture": capture_read_next_capture();
      "capture_arm_back_to_back": capture_arm_back_to_back();
      "capture_arm_main_reset": capture_arm_main_reset();
      "rearm_at_capture_end": rearm_at_capture_end();
      "zone_clear_main_reset": zone_clear_main_reset();
      default: check(0, $sformatf("no case named '%s'", case_name));
    endcase
    check(protocol_errors == 0 && stray_responses == 0,
          $sformatf("AXI port: %0d edges with handshake outputs unknown or unpaired, %0d responses without a transfer",
                    protocol_errors, stray_responses));
    finish_case();
  end

endmodule
