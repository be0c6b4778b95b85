// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAIN_COUNT = 16;
  localparam int MAX_BITS = 4096;
  localparam real PERIOD_NS = 10.0;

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
  logic [CHAIN_COUNT-1:0] scan_in;
  logic [CHAIN_COUNT-1:0] scan_out;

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

  // Chain table and pattern
  // Word 0 of scan_chains.hex is the pattern length, and word 1 + c holds
  // chain c's length in bits 15:0 and its inversion in bit 16.
  logic [31:0]            chain_table [CHAIN_COUNT + 1];
  logic [CHAIN_COUNT-1:0] pattern [MAX_BITS];
  logic [CHAIN_COUNT-1:0] observed [2 * MAX_BITS];
  int                     pattern_length;
  int                     chain_length [CHAIN_COUNT];
  logic [CHAIN_COUNT-1:0] chain_inverted;
  int                     max_length;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    int cycles;
    int passed;
    int failed;

    // Hold the functional inputs in shift mode
    scan_en = 1'b1;
    scan_in = '0;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    clk_axi_phase = 1'b0;
    adc_rd0_even = '0;
    adc_rd0_odd = '0;
    adc_rd1_even = '0;
    adc_rd1_odd = '0;
    fmt_servo_gate = 1'b0;
    fmt_read_gate = 1'b0;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;

    // Read the tables
    chain_table[0] = 'x;
    $readmemh("scan_chains.hex", chain_table);
    pattern_length = chain_table[0];
    if ($isunknown(chain_table[0]) || pattern_length < 1 || pattern_length > MAX_BITS) begin
      $error("scan_chains.hex is missing or gives a bad pattern length");
      $finish;
    end
    max_length = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      chain_length[chain] = chain_table[chain + 1][15:0];
      chain_inverted[chain] = chain_table[chain + 1][16];
      if (chain_length[chain] > max_length) begin
        max_length = chain_length[chain];
      end
    end
    pattern[pattern_length - 1] = 'x;
    $readmemh("scan_pattern.hex", pattern, 0, pattern_length - 1);
    if ($isunknown(pattern[pattern_length - 1]) || max_length > MAX_BITS) begin
      $error("scan_pattern.hex is missing or short");
      $finish;
    end
    $display("shifting %0d bits through %0d chains of up to %0d flops", pattern_length, CHAIN_COUNT, max_length);

    // Shift, sampling each output before the next bit goes in
    cycles = pattern_length + max_length;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      scan_in = cycle < pattern_length ? pattern[cycle] : '0;
      if (cycle % 100 == 0) begin
        $display("cycle %0d of %0d", cycle, cycles);
      end
    end

    // Compare each chain bit for bit
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int mismatches;
      int first_bad;
      logic expected_bit;
      logic observed_bit;
      mismatches = 0;
      first_bad = -1;
      for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
        logic bit_out;
        bit_out = observed[bit_index + chain_length[chain]][chain];
        if (bit_out !== (pattern[bit_index][chain] ^ chain_inverted[chain])) begin
          if (first_bad < 0) begin
            first_bad = bit_index;
            expected_bit = pattern[bit_index][chain] ^ chain_inverted[chain];
            observed_bit = bit_out;
          end
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        passed++;
        $display("CHAIN %0d PASS length %0d, %0d bits", chain, chain_length[chain], pattern_length);
      end else begin
        failed++;
        $display("CHAIN %0d FAIL %0d of %0d bits wrong, first at bit %0d (expected %b, got %b)",
                 chain, mismatches, pattern_length, first_bad, expected_bit, observed_bit);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
