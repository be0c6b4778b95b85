// Context engine

module rcfe_context #(
  parameter int TAPS = 18
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          fmt_servo_gate,
  input  logic          fmt_read_gate,
  input  logic          run,
  input  logic [3:0]    head,
  input  logic [5:0]    data_source,
  input  logic [5:0]    servo_source,
  input  logic          bank_pending,
  input  logic          bank_req,
  input  logic          bank_write,
  input  logic [5:0]    bank_context,
  input  logic [4:0]    bank_word,
  input  logic [31:0]   bank_wdata,
  input  logic [3:0]    bank_wstrb,
  input  logic [895:0]  state_wdata,
  output logic          servo_gate,
  output logic          read_gate,
  output logic          mode_servo,
  output logic          running,
  output logic          update_allow,
  output logic          swap_pending,
  output logic          restore_strobe,
  output logic          ctx_rvalid,
  output logic [1023:0] ctx_rdata,
  output logic          swap_busy,
  output logic          loaded,
  output logic [5:0]    save_context,
  output logic [1:0]    zone_clear,
  output logic          bank_ack,
  output logic          bank_owned,
  output logic [31:0]   bank_rdata,
  output logic          lms_enable,
  output logic [3:0]    lms_mu,
  output logic [8:0]    slicer_level,
  output logic          timing_enable,
  output logic [3:0]    kp,
  output logic [3:0]    ki,
  output logic          gain_enable,
  output logic [3:0]    gain_shift,
  output logic [6:0]    gain_target,
  output logic          offset_enable,
  output logic [3:0]    offset_shift
);

  localparam int SETTINGS_MACRO = 14;

  // Mark the saved state bits
  function automatic logic [895:0] state_bits();
    logic [895:0] bits;
    bits = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      bits[64 * (tap / 3) + 21 * (tap % 3) +: 21] = '1;
      bits[384 + 64 * (tap / 3) + 21 * (tap % 3) +: 21] = '1;
    end
    bits[768 +: 48] = '1;
    bits[832 +: 64] = '1;
    return bits;
  endfunction

  localparam logic [895:0] STATE_BITS = state_bits();

  logic        gate_request;
  logic        start_request;
  logic        stop_request;
  logic        swap_start;
  logic [5:0]  own_context;
  logic [5:0]  source_register;
  logic [5:0]  restore_context;
  logic        head_changed;
  logic        head_moved;
  logic        save_now;
  logic        bank_start;

  logic [3:0]  head_last;
  logic [1:0]  swap_step;
  logic        swap_restore;
  logic        target_mode;
  logic [3:0]  swap_head;
  logic        swap_zone;
  logic [4:0]  save_row;
  logic [4:0]  save_address;

  logic [15:0] read_enable;
  logic [5:0]  read_address;
  logic [15:0] write_enable;
  logic [5:0]  write_address;
  logic [7:0]  byte_mask;
  logic        saving;
  logic [63:0] write_mask;
  logic [39:0] settings_row;

  logic [1:0]  zone_load;
  logic [1:0]  zone_load_last;
  logic        bank_held;
  logic        bank_request;
  logic        bank_busy;
  logic        bank_reading;
  logic        bank_read_ready;
  logic [4:0]  bank_read_word;

  // Register the formatter gates
  always_ff @(posedge clk) begin
    servo_gate <= fmt_servo_gate;
    read_gate <= fmt_read_gate;
  end

  // Request a swap or stop
  assign start_request = run && !running;
  assign stop_request = !run && running;
  assign gate_request = running && (servo_gate != mode_servo);
  assign swap_start = !swap_busy && (start_request || stop_request || gate_request);

  // Choose the restore source
  assign own_context = {1'b0, head, servo_gate};
  assign source_register = servo_gate ? servo_source : data_source;
  assign restore_context = source_register[5] ? {1'b1, source_register[4:0]} : own_context;

  // Detect head changes
  always_ff @(posedge clk) begin
    head_last <= head;
  end

  assign head_changed = head != head_last;

  // A register reset clears run with the head, so the stop still saves
  assign head_moved = head_changed && run;

  // Extend the save context
  assign save_context = {1'b0, save_row};

  // Sequence the swap
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_busy <= 1'b0;
      swap_step <= 2'd0;
      swap_restore <= 1'b0;
      target_mode <= 1'b0;
      swap_head <= 4'd0;
      swap_zone <= 1'b0;
      save_address <= 5'd0;
      save_row <= 5'd0;
    end else if (swap_start) begin
      swap_busy <= 1'b1;
      swap_step <= 2'd0;
      swap_restore <= !stop_request;
      target_mode <= servo_gate;
      swap_head <= head;
      swap_zone <= !stop_request && source_register[5];
      save_address <= save_row;
      if (!stop_request) begin
        save_row <= {head, servo_gate};
      end
    end else if (swap_busy) begin
      swap_step <= swap_step + 2'd1;
      if (swap_step == 2'd2) begin
        swap_busy <= 1'b0;
      end
    end
  end

  // Stage, strobe and switch mode
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_rvalid <= 1'b0;
      restore_strobe <= 1'b0;
      mode_servo <= 1'b0;
      running <= 1'b0;
    end else begin
      ctx_rvalid <= swap_busy && swap_step == 2'd0 && swap_restore;
      restore_strobe <= swap_busy && swap_step == 2'd1 && swap_restore;
      if (swap_busy && swap_step == 2'd1) begin
        running <= swap_restore;
        if (swap_restore) begin
          mode_servo <= target_mode;
        end
      end
    end
  end

  // Hold updates until the mode changes
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_pending <= 1'b0;
    end else if (swap_start) begin
      swap_pending <= 1'b1;
    end else if (swap_busy && swap_step == 2'd1) begin
      swap_pending <= 1'b0;
    end
  end

  // Allow loop updates
  always_ff @(posedge clk) begin
    if (rst) begin
      update_allow <= 1'b0;
    end else begin
      update_allow <= running && !swap_pending && (servo_gate == mode_servo);
    end
  end

  // Track the loaded context
  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 1'b0;
    end else if (swap_busy && swap_step == 2'd2) begin
      loaded <= swap_restore && head == swap_head;
    end else if (head_moved) begin
      loaded <= 1'b0;
    end
  end

  // Request the zone clear for two clocks
  // The register port samples it at every other edge. The second clock has
  // no reset, so that a main reset right after the load cannot hide it.
  always_ff @(posedge clk) begin
    for (int mode = 0; mode < 2; mode++) begin
      zone_load[mode] <= !rst && swap_busy && swap_step == 2'd2 && swap_zone && target_mode == mode[0];
    end
    zone_load_last <= zone_load;
  end

  assign zone_clear = zone_load | zone_load_last;

  // Load the settings. The macro output still holds the restore row at the
  // load, because no read can start while a swap owns the bank.
  assign settings_row = ctx_rdata[64 * SETTINGS_MACRO +: 40];

  always_ff @(posedge clk) begin
    if (rst) begin
      lms_enable <= 1'b0;
      lms_mu <= 4'd0;
      slicer_level <= 9'd0;
      timing_enable <= 1'b0;
      kp <= 4'd0;
      ki <= 4'd0;
      gain_enable <= 1'b0;
      gain_shift <= 4'd0;
      gain_target <= 7'd0;
      offset_enable <= 1'b0;
      offset_shift <= 4'd0;
    end else if (swap_busy && swap_step == 2'd2 && swap_restore) begin
      lms_enable <= settings_row[0];
      lms_mu <= settings_row[4:1];
      slicer_level <= settings_row[13:5];
      timing_enable <= settings_row[14];
      kp <= settings_row[18:15];
      ki <= settings_row[22:19];
      gain_enable <= settings_row[23];
      gain_shift <= settings_row[27:24];
      gain_target <= settings_row[34:28];
      offset_enable <= settings_row[35];
      offset_shift <= settings_row[39:36];
    end
  end

  // Hold an accepted access until it starts
  // The register port drops its request at a register reset, and the main
  // reset has no hold here, so that power-up leaves it clear. An access
  // still held at a main reset starts at the reset's first edge.
  always_ff @(posedge clk) begin
    bank_held <= !bank_start && (bank_pending && !bank_ack && !bank_busy && !bank_read_ready
                                 || !rst && bank_held);
  end

  assign bank_request = bank_req || bank_held && !bank_pending;
  assign bank_owned = bank_held || bank_busy || bank_read_ready || bank_ack;

  // Admit firmware between swaps, and at any time in reset
  assign bank_start = bank_request && !bank_ack && !bank_busy && !bank_read_ready
                      && (rst || !swap_busy && !swap_start);

  // Drive the read port
  always_ff @(posedge clk) begin
    if (bank_start && !bank_write) begin
      read_enable <= 16'd1 << bank_word[4:1];
    end else if (!rst && swap_start && !stop_request) begin
      read_enable <= 16'h7fff;
    end else begin
      read_enable <= 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_start && !bank_write) begin
      read_address <= bank_context;
    end else if (swap_start && !stop_request) begin
      read_address <= restore_context;
    end
  end

  // Drive the write port
  assign save_now = swap_busy && swap_step == 2'd1 && loaded && !head_moved;

  always_ff @(posedge clk) begin
    if (bank_start && bank_write) begin
      write_enable <= 16'd1 << bank_word[4:1];
    end else if (!rst && save_now) begin
      write_enable <= 16'h3fff;
    end else begin
      write_enable <= 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_start && bank_write) begin
      write_address <= bank_context;
      byte_mask <= bank_word[0] ? {bank_wstrb, 4'h0} : {4'h0, bank_wstrb};
    end else if (save_now) begin
      write_address <= {1'b0, save_address};
      byte_mask <= 8'hff;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_start && bank_write) begin
      saving <= 1'b0;
    end else if (rst) begin
      saving <= 1'b0;
    end else if (save_now) begin
      saving <= 1'b1;
    end
  end

  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_mask
    assign write_mask[8 * byte_index +: 8] = {8{byte_mask[byte_index]}};
  end

  // Answer the firmware access, in reset too
  always_ff @(posedge clk) begin
    bank_busy <= bank_start;
    if (bank_start) begin
      bank_reading <= !bank_write;
    end
    bank_read_ready <= bank_busy && bank_reading;
    if ((bank_busy && !bank_reading) || bank_read_ready) begin
      bank_ack <= 1'b1;
    end else if (!bank_request) begin
      bank_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_start) begin
      bank_read_word <= bank_word;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_read_ready) begin
      bank_rdata <= ctx_rdata[32 * bank_read_word +: 32];
    end
  end

  // Build the context bank
  for (genvar macro = 0; macro < 16; macro++) begin : g_bank
    logic [63:0] write_data;

    // Select save or firmware data
    if (macro < SETTINGS_MACRO) begin : g_state
      assign write_data = saving ? state_wdata[64 * macro +: 64] & STATE_BITS[64 * macro +: 64]
                                 : {bank_wdata, bank_wdata};
    end else begin : g_firmware
      assign write_data = {bank_wdata, bank_wdata};
    end

    rcfe_ctx_ram u_ram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable[macro]),
      .read_address  (read_address),
      .read_data     (ctx_rdata[64 * macro +: 64]),
      .write_enable  (write_enable[macro]),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

endmodule
