// RCFE testbench package

package rcfe_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_HEAD = 16'h0010;
  localparam logic [15:0] ADDR_DATA_SOURCE = 16'h0014;
  localparam logic [15:0] ADDR_SERVO_SOURCE = 16'h0018;
  localparam logic [15:0] ADDR_SAVE_CONTEXT = 16'h001C;
  localparam logic [15:0] ADDR_SERVO_SAM = 16'h0020;
  localparam logic [15:0] ADDR_SERVO_WINDOW = 16'h0024;
  localparam logic [15:0] ADDR_SERVO_FORMAT = 16'h0028;
  localparam logic [15:0] ADDR_CAPTURE = 16'h002C;
  localparam logic [15:0] CONTEXT_BASE = 16'h2000;
  localparam logic [15:0] CAPTURE_BASE = 16'h4000;

  localparam logic [31:0] ID_VALUE = 32'h5243_4645;
  localparam int TAPS = 18;
  localparam int MAX_TAPS = 18;
  localparam logic [31:0] CONFIG_VALUE = 32'(TAPS);

  // STATUS bits
  localparam int STATUS_MAIN_RESET = 0;
  localparam int STATUS_RUNNING = 1;
  localparam int STATUS_MODE = 2;
  localparam int STATUS_SWAP_BUSY = 3;
  localparam int STATUS_LOADED = 4;
  localparam int STATUS_CAPTURE_BUSY = 5;
  localparam int STATUS_CAPTURE_DONE = 6;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Fixed latencies in clocks
  localparam int EQ_LATENCY = 7;
  localparam int PHASE_LATENCY = 10;
  localparam int GATE_TO_CONTEXT = 4;
  localparam int GAP_CLOCKS = TAPS / 2 - 1;

  // Gap starts at port edge E + 4 and shows in the cycle after it
  localparam int GAP_START_AFTER_GATE = GATE_TO_CONTEXT + 5;

  localparam int CAPTURE_WORDS = 1024;
  localparam int CONTEXT_WORDS = 32;
  localparam int CONTEXTS = 64;

  // Context image: taps per reader, loop states and the settings row
  typedef struct packed {
    logic [1:0][MAX_TAPS-1:0][20:0] taps;
    logic [23:0] phase;
    logic [23:0] frequency;
    logic [1:0][15:0] gain;
    logic [1:0][15:0] offset;
    logic [63:0] settings;
  } context_t;

  function automatic logic [63:0] settings_row(
      input bit lms_enable,
      input int lms_mu,
      input int slicer_level,
      input bit timing_enable,
      input int kp,
      input int ki,
      input bit gain_enable,
      input int gain_shift,
      input int gain_target,
      input bit offset_enable,
      input int offset_shift);
    /*verilator no_inline_task*/
    logic [63:0] row;
    row = '0;
    row[0] = lms_enable;
    row[4:1] = 4'(lms_mu);
    row[13:5] = 9'(slicer_level);
    row[14] = timing_enable;
    row[18:15] = 4'(kp);
    row[22:19] = 4'(ki);
    row[23] = gain_enable;
    row[27:24] = 4'(gain_shift);
    row[34:28] = 7'(gain_target);
    row[35] = offset_enable;
    row[39:36] = 4'(offset_shift);
    return row;
  endfunction

  // Turn every loop and the LMS off
  function automatic logic [63:0] settings_frozen(input int slicer_level);
    return settings_row(0, 0, slicer_level, 0, 0, 0, 0, 0, 0, 0, 0);
  endfunction

  // Place a coefficient in a tap word, a gain of one being 256
  function automatic logic [20:0] tap_word(input int coefficient);
    return 21'(coefficient * 2048);
  endfunction

  function automatic int coefficient_of(input logic [20:0] word);
    return int'(signed'(word)) >>> 11;
  endfunction

  // Build the row of one macro. The no_inline_task pragmas keep these pure functions
  // out of line, because the simulator otherwise copies their unrolled loops into every caller.
  function automatic logic [63:0] context_row(input context_t image, input int macro);
    /*verilator no_inline_task*/
    logic [63:0] row;
    int reader;
    int group;
    row = '0;
    if (macro < 12) begin
      reader = macro / 6;
      group = macro % 6;
      for (int i = 0; i < 3; i++) begin
        if (3 * group + i < TAPS) begin
          row[21*i +: 21] = image.taps[reader][3*group+i];
        end
      end
    end else if (macro == 12) begin
      row[23:0] = image.phase;
      row[47:24] = image.frequency;
    end else if (macro == 13) begin
      row[15:0] = image.gain[0];
      row[31:16] = image.gain[1];
      row[47:32] = image.offset[0];
      row[63:48] = image.offset[1];
    end else if (macro == 14) begin
      row = image.settings;
    end
    return row;
  endfunction

  function automatic logic [31:0] context_word(input context_t image, input int word);
    /*verilator no_inline_task*/
    logic [63:0] row;
    row = context_row(image, word / 2);
    return (word % 2 == 0) ? row[31:0] : row[63:32];
  endfunction

  function automatic logic [15:0] context_address(input int context_index, input int word);
    return CONTEXT_BASE + 16'(128 * context_index + 4 * word);
  endfunction

  // Build a test image with a main tap, small neighbours and random low bits
  function automatic context_t make_image(input logic [31:0] image_seed, input int main_tap,
                                          input bit loops_enabled);
    /*verilator no_inline_task*/
    context_t image;
    logic [31:0] state;
    int value;
    image = '0;
    state = image_seed | 32'h1;
    for (int reader = 0; reader < 2; reader++) begin
      for (int k = 0; k < TAPS; k++) begin
        state = next_random(state);
        value = int'(state[5:0]) - 32;
        if (k == 2) value = (reader == 0) ? main_tap : main_tap / 2;
        image.taps[reader][k] = tap_word(value) | 21'(state[16:6]);
      end
    end
    state = next_random(state);
    image.phase = state[23:0];
    state = next_random(state);
    image.frequency = state[23:0];
    state = next_random(state);
    image.gain[0] = state[15:0];
    image.gain[1] = state[31:16];
    state = next_random(state);
    image.offset[0] = state[15:0];
    image.offset[1] = state[31:16];
    // Leave the timing loop off. It takes two updates from servo-filtered pairs after
    // every restore into data mode, which would move the phase code.
    if (loops_enabled) image.settings = settings_row(0, 6, 40, 0, 3, 8, 1, 4, 50, 1, 4);
    else image.settings = settings_frozen(40);
    return image;
  endfunction

  function automatic int saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return int'(high);
    if (value < low) return int'(low);
    return int'(value);
  endfunction

  // Sum the readers, round and saturate
  function automatic int equalize(input longint f0, input longint f1);
    return saturate((f0 + f1 + 64) >>> 7, 10);
  endfunction

  function automatic int sign_extend7(input logic [6:0] value);
    return int'(signed'(value));
  endfunction

  function automatic int sign_extend10(input logic [9:0] value);
    return int'(signed'(value));
  endfunction

  // Step the stimulus generator, xorshift32
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage
