// Raw sample capture

module rcfe_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [6:0]  sample_rd0_even,
  input  logic [6:0]  sample_rd0_odd,
  input  logic [6:0]  sample_rd1_even,
  input  logic [6:0]  sample_rd1_odd,
  input  logic        servo_gate,
  input  logic        read_gate,
  input  logic        mode_servo,
  input  logic        arm,
  input  logic        rearm,
  input  logic        cap_req,
  input  logic [9:0]  cap_address,
  output logic        busy,
  output logic        done,
  output logic        started,
  output logic        cap_ack,
  output logic [31:0] cap_rdata
);

  logic        gate_last;
  logic        rearm_last;
  logic        start_event;
  logic        start_event_last;
  logic        capture_start;
  logic        read_start;
  logic        ram_read;
  logic        read_ready;
  logic        word_enable;
  logic        word_clock;
  logic        rdata_clock;
  logic        sample_enable;
  logic [27:0] samples;
  logic [9:0]  ram_address;
  logic [30:0] capture_word;
  logic [31:0] ram_rdata [4];

  // Detect the gate edge
  always_ff @(posedge clk) begin
    gate_last <= servo_gate;
  end

  assign capture_start = arm && !busy && servo_gate && !gate_last;

  // Hold reads during a capture
  // A read waiting at the last word takes the free clock after it, so a
  // capture that starts in that clock cannot hold it through its own words.
  assign read_start = cap_req && !cap_ack && !ram_read && !read_ready
                      && (busy ? ram_address == 10'd1023 : !capture_start);

  // Sequence the capture
  // An arm write lasts a whole AXI cycle, so it clears done at its first edge
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      rearm_last <= 1'b0;
    end else begin
      rearm_last <= rearm;
      if (capture_start) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if (busy && ram_address == 10'd1023) begin
        busy <= 1'b0;
        done <= 1'b1;
      end else if (rearm && !rearm_last) begin
        done <= 1'b0;
      end
    end
  end

  // Report each start for two clocks
  // The register port samples it at every other edge, and the second clock
  // has no reset, so that a main reset right after the start cannot hide it.
  always_ff @(posedge clk) begin
    start_event <= capture_start && !rst;
    start_event_last <= start_event;
  end

  assign started = start_event || start_event_last;

  // Gate the word and address clock
  assign word_enable = capture_start || busy || read_start;

  rcfe_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  // Isolate the samples while disarmed
  // The arm bit clears once the capture starts, so busy keeps the samples
  // flowing to the end of the buffer.
  assign sample_enable = arm || busy;
  assign samples = {sample_rd1_odd, sample_rd1_even, sample_rd0_odd, sample_rd0_even}
                 & {28{sample_enable}};

  // Register the capture word
  always_ff @(posedge word_clock) begin
    if (capture_start || busy) begin
      capture_word <= {mode_servo, read_gate, servo_gate, samples};
    end
  end

  // Count the macro address
  always_ff @(posedge word_clock) begin
    if (capture_start) begin
      ram_address <= 10'd0;
    end else if (read_start) begin
      ram_address <= cap_address;
    end else if (busy) begin
      ram_address <= ram_address + 10'd1;
    end
  end

  // Answer the firmware read
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_read <= 1'b0;
      read_ready <= 1'b0;
      cap_ack <= 1'b0;
    end else begin
      ram_read <= read_start;
      read_ready <= ram_read;
      if (read_ready) begin
        cap_ack <= 1'b1;
      end else if (!cap_req) begin
        cap_ack <= 1'b0;
      end
    end
  end

  // Gate the read data clock
  rcfe_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_ready),
    .test_enable (scan_en),
    .gated_clk   (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (read_ready) begin
      cap_rdata <= ram_rdata[cap_address[9:8]];
    end
  end

  // Build the capture buffer
  for (genvar macro = 0; macro < 4; macro++) begin : g_buffer
    rcfe_cap_ram u_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       ((busy || ram_read) && ram_address[9:8] == 2'(macro)),
      .write_enable (busy),
      .address      (ram_address[7:0]),
      .write_data   ({1'b0, capture_word}),
      .read_data    (ram_rdata[macro])
    );
  end

endmodule
