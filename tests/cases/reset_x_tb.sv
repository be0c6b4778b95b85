// Reset X testbench

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 10.0;
  localparam int UNCHECKED_CYCLES = 8;
  localparam int CHECKED_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 200;
  localparam int OUTPUT_COUNT = 9;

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

  // Control outputs under check
  string       output_name [OUTPUT_COUNT] = '{
    "eq_valid", "servo_valid", "axi_awready", "axi_wready", "axi_bvalid",
    "axi_bresp", "axi_arready", "axi_rvalid", "axi_rresp"
  };
  logic [1:0]  output_value [OUTPUT_COUNT];
  int          unknown_count [OUTPUT_COUNT];
  realtime     first_unknown [OUTPUT_COUNT];
  int          first_edge [OUTPUT_COUNT];
  bit          checking;
  int          edge_count;
  int          samples;

  assign output_value[0] = {1'b0, eq_valid};
  assign output_value[1] = {1'b0, servo_valid};
  assign output_value[2] = {1'b0, axi_awready};
  assign output_value[3] = {1'b0, axi_wready};
  assign output_value[4] = {1'b0, axi_bvalid};
  assign output_value[5] = axi_bresp;
  assign output_value[6] = {1'b0, axi_arready};
  assign output_value[7] = {1'b0, axi_rvalid};
  assign output_value[8] = axi_rresp;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Count the rising edges
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Mark the AXI clock's rising edges, one clk cycle in two
  always @(negedge clk) begin
    clk_axi_phase <= ~clk_axi_phase;
  end

  // Sample the outputs half a cycle after each rising edge
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < OUTPUT_COUNT; index++) begin
        if ($isunknown(output_value[index])) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = $realtime;
            first_edge[index] = edge_count;
          end
          unknown_count[index]++;
        end
      end
    end
  end

  initial begin
    int passed;
    int failed;

    // Hold every other input at 0, with both resets asserted
    $timeformat(-9, 1, " ns", 0);
    edge_count = 0;
    samples = 0;
    checking = 1'b0;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    clk_axi_phase = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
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
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      unknown_count[index] = 0;
    end

    // Let the resets act before checking starts
    repeat (UNCHECKED_CYCLES) @(posedge clk);
    checking = 1'b1;
    $display("checking from rising edge %0d, resets still asserted", UNCHECKED_CYCLES);

    // Release both resets between edges
    repeat (CHECKED_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    $display("resets released at %0t, after rising edge %0d", $realtime, edge_count);

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    #1;
    checking = 1'b0;
    $display("checked %0d samples up to rising edge %0d", samples, edge_count);

    // Report each output
    passed = 0;
    failed = 0;
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      if (unknown_count[index] == 0) begin
        passed++;
        $display("OUTPUT %s PASS 0 or 1 on all %0d samples", output_name[index], samples);
      end else begin
        failed++;
        $display("OUTPUT %s FAIL X or Z on %0d of %0d samples, first at %0t (after rising edge %0d)",
                 output_name[index], unknown_count[index], samples, first_unknown[index], first_edge[index]);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("%0d control outputs were unknown", failed);
    end
    $finish;
  end

endmodule
