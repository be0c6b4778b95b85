// Register file and windows

module rcfe_regs #(
  parameter int TAPS = 18
) (
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        scan_en,
  input  logic        request_ready,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_wstrb,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] read_data,
  input  logic        main_reset,
  input  logic        running,
  input  logic        mode_servo,
  input  logic        swap_busy,
  input  logic        loaded,
  input  logic [5:0]  save_context,
  input  logic        capture_busy,
  input  logic        capture_done,
  input  logic        capture_started,
  output logic        run,
  output logic [3:0]  head,
  output logic [5:0]  data_source,
  output logic [5:0]  servo_source,
  output logic [15:0] sam_pattern,
  output logic [3:0]  sam_mismatch,
  output logic [15:0] sam_window,
  output logic [3:0]  gray_samples,
  output logic [5:0]  burst_quads,
  output logic        capture_arm,
  output logic        capture_rearm,
  input  logic [1:0]  zone_clear,
  output logic        bank_pending,
  output logic        bank_req,
  output logic        bank_write,
  output logic [5:0]  bank_context,
  output logic [4:0]  bank_word,
  output logic [31:0] bank_wdata,
  output logic [3:0]  bank_wstrb,
  input  logic        bank_ack,
  input  logic [31:0] bank_rdata,
  output logic        cap_req,
  output logic [9:0]  cap_address,
  input  logic        cap_ack,
  input  logic [31:0] cap_rdata
);

  // Name the register offsets
  localparam logic [3:0] ID = 4'd0;
  localparam logic [3:0] CONFIG = 4'd1;
  localparam logic [3:0] CONTROL = 4'd2;
  localparam logic [3:0] STATUS = 4'd3;
  localparam logic [3:0] HEAD = 4'd4;
  localparam logic [3:0] DATA_SOURCE = 4'd5;
  localparam logic [3:0] SERVO_SOURCE = 4'd6;
  localparam logic [3:0] SAVE_CONTEXT = 4'd7;
  localparam logic [3:0] SERVO_SAM = 4'd8;
  localparam logic [3:0] SERVO_WINDOW = 4'd9;
  localparam logic [3:0] SERVO_FORMAT = 4'd10;
  localparam logic [3:0] CAPTURE = 4'd11;

  localparam logic [31:0] ID_VALUE = 32'h5243_4645;

  logic        register_hit;
  logic        bank_copy_clock;
  logic        context_hit;
  logic        capture_hit;
  logic [3:0]  offset;
  logic [15:0] byte_enable;
  logic [15:0] write_value;
  logic        bank_done;
  logic        capture_read_done;

  logic id_read_sel;
  logic config_read_sel;
  logic control_read_sel;
  logic status_read_sel;
  logic head_read_sel;
  logic data_source_read_sel;
  logic servo_source_read_sel;
  logic save_context_read_sel;
  logic servo_sam_read_sel;
  logic servo_window_read_sel;
  logic servo_format_read_sel;
  logic capture_read_sel;

  logic control_write_strobe;
  logic status_write_strobe;
  logic head_write_strobe;
  logic data_source_write_strobe;
  logic servo_source_write_strobe;
  logic servo_sam_write_strobe;
  logic servo_window_write_strobe;
  logic servo_format_write_strobe;
  logic capture_write_strobe;
  logic fixed_write_strobe;
  logic error_strobe;

  logic cap_pending;

  // Decode the address
  assign offset = request_address[5:2];
  assign register_hit = request_address[15:6] == 10'd0 && offset <= CAPTURE;
  assign context_hit = request_address[15:13] == 3'b001;
  assign capture_hit = request_address[15:12] == 4'h4;

  // Register selects and strobes
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      id_read_sel <= 1'b0;
      config_read_sel <= 1'b0;
      control_read_sel <= 1'b0;
      status_read_sel <= 1'b0;
      head_read_sel <= 1'b0;
      data_source_read_sel <= 1'b0;
      servo_source_read_sel <= 1'b0;
      save_context_read_sel <= 1'b0;
      servo_sam_read_sel <= 1'b0;
      servo_window_read_sel <= 1'b0;
      servo_format_read_sel <= 1'b0;
      capture_read_sel <= 1'b0;
      control_write_strobe <= 1'b0;
      status_write_strobe <= 1'b0;
      head_write_strobe <= 1'b0;
      data_source_write_strobe <= 1'b0;
      servo_source_write_strobe <= 1'b0;
      servo_sam_write_strobe <= 1'b0;
      servo_window_write_strobe <= 1'b0;
      servo_format_write_strobe <= 1'b0;
      capture_write_strobe <= 1'b0;
      fixed_write_strobe <= 1'b0;
      error_strobe <= 1'b0;
    end else begin
      id_read_sel <= request_valid && !request_write && register_hit && offset == ID;
      config_read_sel <= request_valid && !request_write && register_hit && offset == CONFIG;
      control_read_sel <= request_valid && !request_write && register_hit && offset == CONTROL;
      status_read_sel <= request_valid && !request_write && register_hit && offset == STATUS;
      head_read_sel <= request_valid && !request_write && register_hit && offset == HEAD;
      data_source_read_sel <= request_valid && !request_write && register_hit && offset == DATA_SOURCE;
      servo_source_read_sel <= request_valid && !request_write && register_hit && offset == SERVO_SOURCE;
      save_context_read_sel <= request_valid && !request_write && register_hit && offset == SAVE_CONTEXT;
      servo_sam_read_sel <= request_valid && !request_write && register_hit && offset == SERVO_SAM;
      servo_window_read_sel <= request_valid && !request_write && register_hit && offset == SERVO_WINDOW;
      servo_format_read_sel <= request_valid && !request_write && register_hit && offset == SERVO_FORMAT;
      capture_read_sel <= request_valid && !request_write && register_hit && offset == CAPTURE;
      control_write_strobe <= request_valid && request_write && register_hit && offset == CONTROL;
      status_write_strobe <= request_valid && request_write && register_hit && offset == STATUS;
      head_write_strobe <= request_valid && request_write && register_hit && offset == HEAD;
      data_source_write_strobe <= request_valid && request_write && register_hit && offset == DATA_SOURCE;
      servo_source_write_strobe <= request_valid && request_write && register_hit && offset == SERVO_SOURCE;
      servo_sam_write_strobe <= request_valid && request_write && register_hit && offset == SERVO_SAM;
      servo_window_write_strobe <= request_valid && request_write && register_hit && offset == SERVO_WINDOW;
      servo_format_write_strobe <= request_valid && request_write && register_hit && offset == SERVO_FORMAT;
      capture_write_strobe <= request_valid && request_write && register_hit && offset == CAPTURE;
      fixed_write_strobe <= request_valid && request_write && register_hit
                            && (offset == ID || offset == CONFIG || offset == SAVE_CONTEXT);
      error_strobe <= request_valid && !register_hit && !context_hit && !(capture_hit && !request_write);
    end
  end

  // Expand the byte strobes
  assign byte_enable = {{8{request_wstrb[1]}}, {8{request_wstrb[0]}}};
  assign write_value = request_wdata[15:0] & byte_enable;

  // Write the control registers
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      run <= 1'b0;
      head <= 4'd0;
      sam_pattern <= 16'he5b3;
      sam_mismatch <= 4'd0;
      sam_window <= 16'h0400;
      gray_samples <= 4'd4;
      burst_quads <= 6'd8;
    end else begin
      if (control_write_strobe && request_wstrb[0]) begin
        run <= request_wdata[0];
      end
      if (head_write_strobe && request_wstrb[0]) begin
        head <= request_wdata[3:0];
      end
      if (servo_sam_write_strobe) begin
        sam_pattern <= (sam_pattern & ~byte_enable) | write_value;
      end
      if (servo_sam_write_strobe && request_wstrb[2]) begin
        sam_mismatch <= request_wdata[19:16];
      end
      if (servo_window_write_strobe) begin
        sam_window <= (sam_window & ~byte_enable) | write_value;
      end
      if (servo_format_write_strobe && request_wstrb[0]) begin
        gray_samples <= request_wdata[3:0];
      end
      if (servo_format_write_strobe && request_wstrb[1]) begin
        burst_quads <= request_wdata[13:8];
      end
    end
  end

  // Clear a used zone bit. A firmware write in the same cycle wins.
  // The engine holds each clear for two main clocks, so exactly one edge
  // here sees it.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      data_source <= 6'd0;
      servo_source <= 6'd0;
    end else begin
      if (zone_clear[0]) begin
        data_source[5] <= 1'b0;
      end
      if (zone_clear[1]) begin
        servo_source[5] <= 1'b0;
      end
      if (data_source_write_strobe && request_wstrb[0]) begin
        data_source <= request_wdata[5:0];
      end
      if (servo_source_write_strobe && request_wstrb[0]) begin
        servo_source <= request_wdata[5:0];
      end
    end
  end

  // Arm until the capture starts
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      capture_arm <= 1'b0;
      capture_rearm <= 1'b0;
    end else begin
      capture_rearm <= capture_write_strobe && request_wstrb[0] && request_wdata[0];
      if (capture_write_strobe && request_wstrb[0] && request_wdata[0]) begin
        capture_arm <= 1'b1;
      end else if (capture_started) begin
        capture_arm <= 1'b0;
      end
    end
  end

  // Keep the context access for the bank
  // These registers have no reset, because the engine performs an accepted
  // access whatever the register reset does afterwards. They load in every
  // ready cycle of a context transfer, so that the gate's enable does not
  // hang on the pins, and only a completed handshake sets bank_pending.
  rcfe_clock_gate u_bank_copy_gate (
    .clk         (axi_clk),
    .enable      (request_ready && context_hit),
    .test_enable (scan_en),
    .gated_clk   (bank_copy_clock)
  );

  always_ff @(posedge bank_copy_clock) begin
    bank_write <= request_write;
    bank_context <= request_address[12:7];
    bank_word <= request_address[6:2];
    bank_wdata <= request_wdata;
    bank_wstrb <= request_wstrb;
  end

  // Request a context access
  assign bank_done = bank_req && bank_ack;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      bank_pending <= 1'b0;
      bank_req <= 1'b0;
    end else if (request_valid && context_hit) begin
      bank_pending <= 1'b1;
    end else if (bank_done) begin
      bank_pending <= 1'b0;
      bank_req <= 1'b0;
    end else if (bank_pending && !bank_ack) begin
      bank_req <= 1'b1;
    end
  end

  // Request a capture read
  assign cap_address = request_address[11:2];
  assign capture_read_done = cap_req && cap_ack;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      cap_pending <= 1'b0;
      cap_req <= 1'b0;
    end else if (request_valid && capture_hit && !request_write) begin
      cap_pending <= 1'b1;
    end else if (capture_read_done) begin
      cap_pending <= 1'b0;
      cap_req <= 1'b0;
    end else if (cap_pending && !cap_ack) begin
      cap_req <= 1'b1;
    end
  end

  // Load the read data. STATUS keeps its own select, and its bit 7 passes
  // through this register as 0, so that a metal-only change can reach both.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      read_data <= 32'd0;
    end else if (bank_done) begin
      if (!request_write) begin
        read_data <= bank_rdata;
      end
    end else if (capture_read_done) begin
      read_data <= cap_rdata;
    end else if (error_strobe && !request_write) begin
      read_data <= 32'd0;
    end else if (id_read_sel || config_read_sel || control_read_sel || status_read_sel
                 || head_read_sel || data_source_read_sel || servo_source_read_sel
                 || save_context_read_sel || servo_sam_read_sel || servo_window_read_sel
                 || servo_format_read_sel || capture_read_sel) begin
      read_data <= ({32{id_read_sel}} & ID_VALUE)
                 | ({32{config_read_sel}} & {24'd0, 8'(TAPS)})
                 | ({32{control_read_sel}} & {31'd0, run})
                 | ({32{status_read_sel}} & {24'd0, 1'b0, capture_done, capture_busy, loaded,
                                              swap_busy, mode_servo, running, main_reset})
                 | ({32{head_read_sel}} & {28'd0, head})
                 | ({32{data_source_read_sel}} & {26'd0, data_source})
                 | ({32{servo_source_read_sel}} & {26'd0, servo_source})
                 | ({32{save_context_read_sel}} & {23'd0, loaded, 2'd0, save_context})
                 | ({32{servo_sam_read_sel}} & {12'd0, sam_mismatch, sam_pattern})
                 | ({32{servo_window_read_sel}} & {16'd0, sam_window})
                 | ({32{servo_format_read_sel}} & {18'd0, burst_quads, 4'd0, gray_samples})
                 | ({32{capture_read_sel}} & {31'd0, capture_arm});
    end
  end

  // Signal the response
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
    end else begin
      response_valid <= id_read_sel || config_read_sel || control_read_sel || status_read_sel
                        || head_read_sel || data_source_read_sel || servo_source_read_sel
                        || save_context_read_sel || servo_sam_read_sel || servo_window_read_sel
                        || servo_format_read_sel || capture_read_sel
                        || control_write_strobe || status_write_strobe || head_write_strobe
                        || data_source_write_strobe || servo_source_write_strobe
                        || servo_sam_write_strobe || servo_window_write_strobe
                        || servo_format_write_strobe || capture_write_strobe
                        || fixed_write_strobe || error_strobe || bank_done || capture_read_done;
      response_error <= error_strobe;
    end
  end

endmodule
