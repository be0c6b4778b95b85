// Servo burst demodulator

module rcfe_servo_burst (
  input  logic        clk,
  input  logic        restart,
  input  logic        step,
  input  logic [9:0]  first,
  input  logic [9:0]  second,
  input  logic [5:0]  burst_quads,
  output logic        done,
  output logic [1:0]  burst_index,
  output logic [15:0] amplitude
);

  logic [5:0]         quad_count;
  logic               second_half;
  logic               opening;
  logic               last_quad;
  logic signed [16:0] in_phase;
  logic signed [16:0] quadrature;
  logic signed [16:0] in_phase_base;
  logic signed [16:0] quadrature_base;
  logic [17:0]        magnitude_sum;

  // Track the pair within the burst
  // Samples j and j + 1 of a pair always fall on I and Q in turn, and the
  // sign flips every pair because j mod 4 alternates between 0 and 2.
  assign last_quad = (quad_count == burst_quads) | ((burst_quads == '0) & (quad_count == 6'd1));
  assign done = step & second_half & last_quad;

  // Accumulate I and Q
  assign in_phase_base = opening ? '0 : in_phase;
  assign quadrature_base = opening ? '0 : quadrature;

  always_ff @(posedge clk) begin
    if (step) begin
      if (second_half) begin
        in_phase <= in_phase_base - 17'(signed'(first));
        quadrature <= quadrature_base - 17'(signed'(second));
      end else begin
        in_phase <= in_phase_base + 17'(signed'(first));
        quadrature <= quadrature_base + 17'(signed'(second));
      end
    end
  end

  // Count quads and bursts
  always_ff @(posedge clk) begin
    if (restart) begin
      quad_count <= 6'd1;
      second_half <= 1'b0;
      opening <= 1'b1;
      burst_index <= '0;
    end else if (step) begin
      if (done) begin
        quad_count <= 6'd1;
        second_half <= 1'b0;
        opening <= 1'b1;
        burst_index <= burst_index + 2'd1;
      end else begin
        if (second_half) begin
          quad_count <= quad_count + 6'd1;
        end
        second_half <= ~second_half;
        opening <= 1'b0;
      end
    end
  end

  // Take |I| + |Q| with saturation
  assign magnitude_sum = 18'(in_phase ^ {17{in_phase[16]}}) + 18'(quadrature ^ {17{quadrature[16]}})
                       + 18'(in_phase[16]) + 18'(quadrature[16]);
  assign amplitude = (magnitude_sum[17:16] != '0) ? 16'hFFFF : magnitude_sum[15:0];

endmodule
