// Read front end top

module rcfe #(
  parameter int TAPS = 18
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [6:0]  adc_rd0_even,
  input  logic [6:0]  adc_rd0_odd,
  input  logic [6:0]  adc_rd1_even,
  input  logic [6:0]  adc_rd1_odd,
  output logic [7:0]  phy_phase_code,
  output logic [7:0]  phy_gain_rd0,
  output logic [7:0]  phy_gain_rd1,
  output logic [6:0]  phy_offset_rd0,
  output logic [6:0]  phy_offset_rd1,
  input  logic        fmt_servo_gate,
  input  logic        fmt_read_gate,
  output logic [9:0]  eq_sample_even,
  output logic [9:0]  eq_sample_odd,
  output logic        eq_valid,
  output logic [31:0] servo_result,
  output logic        servo_valid,
  input  logic        clk_axi_phase,
  input  logic        axi_aresetn,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Clocks and resets
  logic          axi_clk;
  logic          rst;
  logic          axi_rst;

  // Samples and filter outputs
  logic [6:0]    sample_rd0_even;
  logic [6:0]    sample_rd0_odd;
  logic [6:0]    sample_rd1_even;
  logic [6:0]    sample_rd1_odd;
  logic [21:0]   f0_even;
  logic [21:0]   f0_odd;
  logic [21:0]   f1_even;
  logic [21:0]   f1_odd;
  logic [383:0]  tap_words_rd0;
  logic [383:0]  tap_words_rd1;

  // Adaptation
  logic          lms_update_rd0;
  logic          lms_update_rd1;
  logic [3*TAPS-1:0] lms_delta_rd0;
  logic [3*TAPS-1:0] lms_delta_rd1;

  // Reader sum and decisions
  logic [9:0]    eq_even;
  logic [9:0]    eq_odd;
  logic          pair_valid;
  logic          pair_loop_valid;
  logic          pair_servo;
  logic [1:0]    decision_even;
  logic [1:0]    decision_odd;
  logic [1:0]    err_sign_even;
  logic [1:0]    err_sign_odd;

  // Loop states
  logic [63:0]   timing_state;
  logic [15:0]   gain_state_rd0;
  logic [15:0]   gain_state_rd1;
  logic [15:0]   offset_state_rd0;
  logic [15:0]   offset_state_rd1;

  // Context engine
  logic          servo_gate;
  logic          read_gate;
  logic          mode_servo;
  logic          running;
  logic          update_allow;
  logic          swap_pending;
  logic          restore_strobe;
  logic          ctx_rvalid;
  logic [1023:0] ctx_rdata;
  logic          swap_busy;
  logic          loaded;
  logic [5:0]    save_context;
  logic [1:0]    zone_clear;

  // Context settings
  logic          lms_enable;
  logic [3:0]    lms_mu;
  logic [8:0]    slicer_level;
  logic          timing_enable;
  logic [3:0]    kp;
  logic [3:0]    ki;
  logic          gain_enable;
  logic [3:0]    gain_shift;
  logic [6:0]    gain_target;
  logic          offset_enable;
  logic [3:0]    offset_shift;

  // Registers
  logic          run;
  logic [3:0]    head;
  logic [5:0]    data_source;
  logic [5:0]    servo_source;
  logic [15:0]   sam_pattern;
  logic [3:0]    sam_mismatch;
  logic [15:0]   sam_window;
  logic [3:0]    gray_samples;
  logic [5:0]    burst_quads;
  logic          capture_arm;
  logic          capture_rearm;

  // Register requests
  logic          request_ready;
  logic          request_valid;
  logic          request_write;
  logic [15:0]   request_address;
  logic [31:0]   request_wdata;
  logic [3:0]    request_wstrb;
  logic          response_valid;
  logic          response_error;
  logic [31:0]   read_data;

  // Context window
  logic          bank_pending;
  logic          bank_req;
  logic          bank_write;
  logic [5:0]    bank_context;
  logic [4:0]    bank_word;
  logic [31:0]   bank_wdata;
  logic [3:0]    bank_wstrb;
  logic          bank_ack;
  logic          bank_owned;
  logic          window_hold;
  logic [31:0]   bank_rdata;

  // Capture window
  logic          capture_busy;
  logic          capture_done;
  logic          capture_started;
  logic          cap_req;
  logic [9:0]    cap_address;
  logic          cap_ack;
  logic [31:0]   cap_rdata;

  assign scan_out = 16'd0;

  rcfe_clk_div u_clk_div (
    .clk           (clk),
    .scan_en       (scan_en),
    .clk_axi_phase (clk_axi_phase),
    .axi_clk       (axi_clk)
  );

  rcfe_reset_sync u_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  rcfe_fir #(
    .TAPS (TAPS)
  ) u_fir_0 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .adc_even       (adc_rd0_even),
    .adc_odd        (adc_rd0_odd),
    .ctx_rvalid     (ctx_rvalid),
    .ctx_rdata      (ctx_rdata[383:0]),
    .restore_strobe (restore_strobe),
    .lms_update     (lms_update_rd0),
    .lms_delta      (lms_delta_rd0),
    .lms_mu         (lms_mu),
    .sample_even    (sample_rd0_even),
    .sample_odd     (sample_rd0_odd),
    .f_even         (f0_even),
    .f_odd          (f0_odd),
    .tap_words      (tap_words_rd0)
  );

  rcfe_fir #(
    .TAPS (TAPS)
  ) u_fir_1 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .adc_even       (adc_rd1_even),
    .adc_odd        (adc_rd1_odd),
    .ctx_rvalid     (ctx_rvalid),
    .ctx_rdata      (ctx_rdata[767:384]),
    .restore_strobe (restore_strobe),
    .lms_update     (lms_update_rd1),
    .lms_delta      (lms_delta_rd1),
    .lms_mu         (lms_mu),
    .sample_even    (sample_rd1_even),
    .sample_odd     (sample_rd1_odd),
    .f_even         (f1_even),
    .f_odd          (f1_odd),
    .tap_words      (tap_words_rd1)
  );

  rcfe_lms #(
    .TAPS (TAPS)
  ) u_lms_0 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .sample_even    (sample_rd0_even),
    .sample_odd     (sample_rd0_odd),
    .err_sign_even  (err_sign_even),
    .err_sign_odd   (err_sign_odd),
    .lms_qualify    (pair_loop_valid),
    .lms_enable     (lms_enable),
    .update_allow   (update_allow),
    .restore_strobe (restore_strobe),
    .lms_update     (lms_update_rd0),
    .lms_delta      (lms_delta_rd0)
  );

  rcfe_lms #(
    .TAPS (TAPS)
  ) u_lms_1 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .sample_even    (sample_rd1_even),
    .sample_odd     (sample_rd1_odd),
    .err_sign_even  (err_sign_even),
    .err_sign_odd   (err_sign_odd),
    .lms_qualify    (pair_loop_valid),
    .lms_enable     (lms_enable),
    .update_allow   (update_allow),
    .restore_strobe (restore_strobe),
    .lms_update     (lms_update_rd1),
    .lms_delta      (lms_delta_rd1)
  );

  rcfe_reader_sum #(
    .TAPS (TAPS)
  ) u_reader_sum (
    .clk             (clk),
    .rst             (rst),
    .f0_even         (f0_even),
    .f0_odd          (f0_odd),
    .f1_even         (f1_even),
    .f1_odd          (f1_odd),
    .running         (running),
    .mode_servo      (mode_servo),
    .read_gate       (read_gate),
    .restore_strobe  (restore_strobe),
    .slicer_level    (slicer_level),
    .eq_even         (eq_even),
    .eq_odd          (eq_odd),
    .pair_valid      (pair_valid),
    .pair_loop_valid (pair_loop_valid),
    .pair_servo      (pair_servo),
    .decision_even   (decision_even),
    .decision_odd    (decision_odd),
    .err_sign_even   (err_sign_even),
    .err_sign_odd    (err_sign_odd),
    .eq_sample_even  (eq_sample_even),
    .eq_sample_odd   (eq_sample_odd),
    .eq_valid        (eq_valid)
  );

  rcfe_timing_loop u_timing_loop (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .eq_even         (eq_even),
    .eq_odd          (eq_odd),
    .decision_even   (decision_even),
    .decision_odd    (decision_odd),
    .pair_loop_valid (pair_loop_valid),
    .timing_enable   (timing_enable),
    .kp              (kp),
    .ki              (ki),
    .running         (running),
    .swap_pending    (swap_pending),
    .servo_gate      (servo_gate),
    .mode_servo      (mode_servo),
    .ctx_rvalid      (ctx_rvalid),
    .ctx_rdata       (ctx_rdata[831:768]),
    .restore_strobe  (restore_strobe),
    .state_word      (timing_state),
    .phy_phase_code  (phy_phase_code)
  );

  rcfe_gain_loop u_gain_loop_0 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .sample_even    (sample_rd0_even),
    .sample_odd     (sample_rd0_odd),
    .read_gate      (read_gate),
    .mode_servo     (mode_servo),
    .update_allow   (update_allow),
    .enable         (gain_enable),
    .shift          (gain_shift),
    .target         (gain_target),
    .ctx_rvalid     (ctx_rvalid),
    .ctx_rdata      (ctx_rdata[847:832]),
    .restore_strobe (restore_strobe),
    .state          (gain_state_rd0),
    .phy_gain       (phy_gain_rd0)
  );

  rcfe_gain_loop u_gain_loop_1 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .sample_even    (sample_rd1_even),
    .sample_odd     (sample_rd1_odd),
    .read_gate      (read_gate),
    .mode_servo     (mode_servo),
    .update_allow   (update_allow),
    .enable         (gain_enable),
    .shift          (gain_shift),
    .target         (gain_target),
    .ctx_rvalid     (ctx_rvalid),
    .ctx_rdata      (ctx_rdata[863:848]),
    .restore_strobe (restore_strobe),
    .state          (gain_state_rd1),
    .phy_gain       (phy_gain_rd1)
  );

  rcfe_offset_loop u_offset_loop_0 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .sample_even    (sample_rd0_even),
    .sample_odd     (sample_rd0_odd),
    .read_gate      (read_gate),
    .mode_servo     (mode_servo),
    .update_allow   (update_allow),
    .enable         (offset_enable),
    .shift          (offset_shift),
    .ctx_rvalid     (ctx_rvalid),
    .ctx_rdata      (ctx_rdata[879:864]),
    .restore_strobe (restore_strobe),
    .state          (offset_state_rd0),
    .phy_offset     (phy_offset_rd0)
  );

  rcfe_offset_loop u_offset_loop_1 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .sample_even    (sample_rd1_even),
    .sample_odd     (sample_rd1_odd),
    .read_gate      (read_gate),
    .mode_servo     (mode_servo),
    .update_allow   (update_allow),
    .enable         (offset_enable),
    .shift          (offset_shift),
    .ctx_rvalid     (ctx_rvalid),
    .ctx_rdata      (ctx_rdata[895:880]),
    .restore_strobe (restore_strobe),
    .state          (offset_state_rd1),
    .phy_offset     (phy_offset_rd1)
  );

  rcfe_servo u_servo (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .eq_even        (eq_even),
    .eq_odd         (eq_odd),
    .pair_valid     (pair_valid),
    .pair_servo     (pair_servo),
    .restore_strobe (restore_strobe),
    .mode_servo     (mode_servo),
    .head           (head),
    .sam_pattern    (sam_pattern),
    .sam_mismatch   (sam_mismatch),
    .sam_window     (sam_window),
    .gray_samples   (gray_samples),
    .burst_quads    (burst_quads),
    .servo_result   (servo_result),
    .servo_valid    (servo_valid)
  );

  rcfe_context #(
    .TAPS (TAPS)
  ) u_context (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .fmt_servo_gate (fmt_servo_gate),
    .fmt_read_gate  (fmt_read_gate),
    .run            (run),
    .head           (head),
    .data_source    (data_source),
    .servo_source   (servo_source),
    .bank_pending   (bank_pending),
    .bank_req       (bank_req),
    .bank_write     (bank_write),
    .bank_context   (bank_context),
    .bank_word      (bank_word),
    .bank_wdata     (bank_wdata),
    .bank_wstrb     (bank_wstrb),
    .state_wdata    ({offset_state_rd1, offset_state_rd0, gain_state_rd1, gain_state_rd0,
                      timing_state, tap_words_rd1, tap_words_rd0}),
    .servo_gate     (servo_gate),
    .read_gate      (read_gate),
    .mode_servo     (mode_servo),
    .running        (running),
    .update_allow   (update_allow),
    .swap_pending   (swap_pending),
    .restore_strobe (restore_strobe),
    .ctx_rvalid     (ctx_rvalid),
    .ctx_rdata      (ctx_rdata),
    .swap_busy      (swap_busy),
    .loaded         (loaded),
    .save_context   (save_context),
    .zone_clear     (zone_clear),
    .bank_ack       (bank_ack),
    .bank_owned     (bank_owned),
    .bank_rdata     (bank_rdata),
    .lms_enable     (lms_enable),
    .lms_mu         (lms_mu),
    .slicer_level   (slicer_level),
    .timing_enable  (timing_enable),
    .kp             (kp),
    .ki             (ki),
    .gain_enable    (gain_enable),
    .gain_shift     (gain_shift),
    .gain_target    (gain_target),
    .offset_enable  (offset_enable),
    .offset_shift   (offset_shift)
  );

  rcfe_capture u_capture (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .sample_rd0_even (sample_rd0_even),
    .sample_rd0_odd  (sample_rd0_odd),
    .sample_rd1_even (sample_rd1_even),
    .sample_rd1_odd  (sample_rd1_odd),
    .servo_gate      (servo_gate),
    .read_gate       (read_gate),
    .mode_servo      (mode_servo),
    .arm             (capture_arm),
    .rearm           (capture_rearm),
    .cap_req         (cap_req),
    .cap_address     (cap_address),
    .busy            (capture_busy),
    .done            (capture_done),
    .started         (capture_started),
    .cap_ack         (cap_ack),
    .cap_rdata       (cap_rdata)
  );

  // Hold window transfers while the main domain cannot take them
  assign window_hold = rst || bank_owned;

  rcfe_axi u_axi (
    .axi_clk         (axi_clk),
    .axi_aresetn     (axi_aresetn),
    .scan_en         (scan_en),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rst         (axi_rst),
    .window_hold     (window_hold),
    .request_ready   (request_ready),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .read_data       (read_data)
  );

  rcfe_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .axi_clk         (axi_clk),
    .axi_rst         (axi_rst),
    .scan_en         (scan_en),
    .request_ready   (request_ready),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .read_data       (read_data),
    .main_reset      (rst),
    .running         (running),
    .mode_servo      (mode_servo),
    .swap_busy       (swap_busy),
    .loaded          (loaded),
    .save_context    (save_context),
    .capture_busy    (capture_busy),
    .capture_done    (capture_done),
    .capture_started (capture_started),
    .run             (run),
    .head            (head),
    .data_source     (data_source),
    .servo_source    (servo_source),
    .sam_pattern     (sam_pattern),
    .sam_mismatch    (sam_mismatch),
    .sam_window      (sam_window),
    .gray_samples    (gray_samples),
    .burst_quads     (burst_quads),
    .capture_arm     (capture_arm),
    .capture_rearm   (capture_rearm),
    .zone_clear      (zone_clear),
    .bank_pending    (bank_pending),
    .bank_req        (bank_req),
    .bank_write      (bank_write),
    .bank_context    (bank_context),
    .bank_word       (bank_word),
    .bank_wdata      (bank_wdata),
    .bank_wstrb      (bank_wstrb),
    .bank_ack        (bank_ack),
    .bank_rdata      (bank_rdata),
    .cap_req         (cap_req),
    .cap_address     (cap_address),
    .cap_ack         (cap_ack),
    .cap_rdata       (cap_rdata)
  );

endmodule
