// Servo detector

module rcfe_servo (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [9:0]  eq_even,
  input  logic [9:0]  eq_odd,
  input  logic        pair_valid,
  input  logic        pair_servo,
  input  logic        restore_strobe,
  input  logic        mode_servo,
  input  logic [3:0]  head,
  input  logic [15:0] sam_pattern,
  input  logic [3:0]  sam_mismatch,
  input  logic [15:0] sam_window,
  input  logic [3:0]  gray_samples,
  input  logic [5:0]  burst_quads,
  output logic [31:0] servo_result,
  output logic        servo_valid
);

  localparam logic [3:0] KIND_TRACK = 4'd1;
  localparam logic [3:0] KIND_BURST_A = 4'd2;
  localparam logic [3:0] KIND_TIMEOUT = 4'd15;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SEARCH,
    STATE_GRAY,
    STATE_BURST
  } state_t;

  state_t      state;
  logic        detector_clk;
  logic        result_clk;
  logic        gate_enable;
  logic [9:0]  even_in;
  logic [9:0]  odd_in;
  logic        pair_in;
  logic        restart;
  logic        pair_present;
  logic [9:0]  sample_even;
  logic [9:0]  sample_odd;
  logic [9:0]  previous_odd;
  logic        mark_even;
  logic [9:0]  field_first;
  logic [9:0]  field_second;
  logic        match_even;
  logic        match_odd;
  logic        window_end;
  logic        started;
  logic        mark_found;
  logic        gray_step;
  logic        gray_done;
  logic [15:0] track_number;
  logic        burst_step;
  logic        burst_done;
  logic [1:0]  burst_index;
  logic [15:0] amplitude;
  logic        word_pending;
  logic [3:0]  word_kind;
  logic [3:0]  word_head;
  logic [15:0] word_value;

  // Gate the detector clock
  // The gate stays open after the mode returns to data until the last servo
  // pairs have drained and the last word has reached the port register.
  assign gate_enable = mode_servo | rst | restart | word_pending | (state != STATE_IDLE);

  rcfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (detector_clk)
  );

  // Hold the detector inputs while the gate is closed
  // Every detector register takes these only on clocks where gate_enable is
  // high, so the mark compare and the field logic see no data sector traffic.
  assign even_in = eq_even & {10{gate_enable}};
  assign odd_in = eq_odd & {10{gate_enable}};
  assign pair_in = pair_valid & pair_servo & gate_enable;

  // Flag a load into servo mode
  // The restart acts one clock after the load, so the last pair of a wedge
  // whose data load was only four clocks earlier is still taken.
  always_ff @(posedge detector_clk) begin
    if (rst) begin
      restart <= 1'b0;
    end else begin
      restart <= restore_strobe & mode_servo;
    end
  end

  // Register the reader-sum pair
  always_ff @(posedge detector_clk) begin
    pair_present <= pair_in;
    sample_even <= even_in;
    sample_odd <= odd_in;
    previous_odd <= sample_odd;
  end

  rcfe_servo_sam u_sam (
    .clk          (detector_clk),
    .restart      (restart),
    .pair_in      (pair_in),
    .bit_even     (~even_in[9]),
    .bit_odd      (~odd_in[9]),
    .sam_pattern  (sam_pattern),
    .sam_mismatch (sam_mismatch),
    .sam_window   (sam_window),
    .match_even   (match_even),
    .match_odd    (match_odd),
    .window_end   (window_end),
    .started      (started)
  );

  // Align the field to the sample after the mark
  // A mark on the even sample starts the field on the odd one, so each field
  // pair then takes the odd sample of one clock and the even sample of the next.
  assign field_first = mark_even ? previous_odd : sample_even;
  assign field_second = mark_even ? sample_even : sample_odd;

  assign mark_found = (state == STATE_SEARCH) & pair_present & (match_even | match_odd);
  assign gray_step = (state == STATE_GRAY) & pair_present;
  assign burst_step = (state == STATE_BURST) & pair_present;

  rcfe_servo_gray u_gray (
    .clk          (detector_clk),
    .start        (mark_found),
    .step         (gray_step),
    .first        (field_first),
    .second       (field_second),
    .gray_samples (gray_samples),
    .done         (gray_done),
    .track_number (track_number)
  );

  rcfe_servo_burst u_burst (
    .clk         (detector_clk),
    .restart     (restart),
    .step        (burst_step),
    .first       (field_first),
    .second      (field_second),
    .burst_quads (burst_quads),
    .done        (burst_done),
    .burst_index (burst_index),
    .amplitude   (amplitude)
  );

  // Sequence the wedge
  // A missing pair after the first one ends the wedge, and words not yet
  // complete are dropped.
  always_ff @(posedge detector_clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      word_pending <= 1'b0;
    end else if (restart) begin
      state <= STATE_SEARCH;
      word_pending <= 1'b0;
    end else begin
      word_pending <= 1'b0;
      case (state)
        STATE_SEARCH: begin
          if (pair_present) begin
            if (mark_found) begin
              state <= STATE_GRAY;
              mark_even <= match_even;
            end else if (window_end) begin
              state <= STATE_IDLE;
              word_pending <= 1'b1;
              word_kind <= KIND_TIMEOUT;
            end
          end else if (started) begin
            state <= STATE_IDLE;
          end
        end
        STATE_GRAY: begin
          if (!pair_present) begin
            state <= STATE_IDLE;
          end else if (gray_done) begin
            state <= STATE_BURST;
            word_pending <= 1'b1;
            word_kind <= KIND_TRACK;
          end
        end
        STATE_BURST: begin
          if (!pair_present) begin
            state <= STATE_IDLE;
          end else if (burst_done) begin
            word_pending <= 1'b1;
            word_kind <= KIND_BURST_A + 4'(burst_index);
            if (burst_index == 2'd3) begin
              state <= STATE_IDLE;
            end
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Assemble the result word
  always_comb begin
    word_head = '0;
    word_value = '0;
    if (word_kind == KIND_TRACK) begin
      word_head = head;
      word_value = track_number;
    end else if (word_kind != KIND_TIMEOUT) begin
      word_value = amplitude;
    end
  end

  // Flag the result word
  always_ff @(posedge clk) begin
    if (rst) begin
      servo_valid <= 1'b0;
    end else begin
      servo_valid <= word_pending;
    end
  end

  // Register the result word behind its gate
  // Bits 23:16 are zero in every word and are tied off rather than registered.
  rcfe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (rst | word_pending),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      servo_result[31:24] <= '0;
      servo_result[15:0] <= '0;
    end else if (word_pending) begin
      servo_result[31:28] <= word_kind;
      servo_result[27:24] <= word_head;
      servo_result[15:0] <= word_value;
    end
  end

  assign servo_result[23:16] = '0;

endmodule
