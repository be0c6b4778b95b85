// Equalizer tap

module rcfe_fir_tap (
  input  logic        rst,
  input  logic        tap_clock,
  input  logic        triple_clock,
  input  logic        stage_clock,
  input  logic        load,
  input  logic [20:0] context_word,
  input  logic [2:0]  delta,
  input  logic [11:0] step_one,
  input  logic [11:0] step_fill,
  input  logic [18:0] select_even,
  input  logic [18:0] select_odd,
  output logic [20:0] word,
  output logic        step_carry,
  output logic [12:0] even_low,
  output logic [15:0] even_mid,
  output logic [16:0] even_high,
  output logic [12:0] odd_low,
  output logic [15:0] odd_mid,
  output logic [16:0] odd_high
);

  logic [20:0] staged_word;
  logic [9:0]  staged_coefficient;
  logic [11:0] staged_triple;
  logic [11:0] triple;
  logic        plus_one;
  logic        plus_two;
  logic        minus_one;
  logic        minus_two;
  logic [20:0] step;
  logic [20:0] sum;
  logic        overflow_high;
  logic        overflow_low;
  logic        coefficient_moved;
  logic [11:0] triple_up;
  logic [11:0] triple_down;
  logic [20:0] adapted_word;
  logic [11:0] adapted_triple;
  logic [10:0] carry_mask;
  logic        carry_up;
  logic        carry_down;

  // Stage the context word, with a zero coefficient in reset
  // The main reset clears the coefficient and premultiple by loading this
  // zero, which keeps the reset off the adder path into the word. The
  // fraction bits are loaded again before any update or save reads them.
  always_ff @(posedge stage_clock) begin
    staged_word <= {rst ? 10'd0 : context_word[20:11], context_word[10:0]};
  end

  // Form the premultiple of the staged word
  assign staged_coefficient = staged_word[20:11];
  assign staged_triple = 12'(signed'(staged_coefficient)) + 12'(signed'({staged_coefficient, 1'b0}));

  // Decode the LMS step
  assign plus_one = (delta == 3'sd1);
  assign plus_two = (delta == 3'sd2);
  assign minus_one = (delta == -3'sd1);
  assign minus_two = (delta == -3'sd2);

  // Place the step at its power of two
  // step_one marks bit mu and step_fill every bit from mu up, so a negative
  // step is its two's complement. Both are zero for mu above 10.
  assign step[11:0] = ({12{plus_one}} & step_one)
                    | ({12{plus_two}} & {step_one[10:0], 1'b0})
                    | ({12{minus_one}} & step_fill)
                    | ({12{minus_two}} & {step_fill[10:0], 1'b0});
  assign step[20:12] = {9{(minus_one | minus_two) & step_fill[11]}};

  // Add the step and saturate
  assign sum = word + step;
  assign overflow_high = ~word[20] & ~step[20] & sum[20];
  assign overflow_low = word[20] & step[20] & ~sum[20];

  always_comb begin
    if (overflow_high) begin
      adapted_word = 21'h0FFFFF;
    end else if (overflow_low) begin
      adapted_word = 21'h100000;
    end else begin
      adapted_word = sum;
    end
  end

  // Move the premultiple with the coefficient
  // A step is at most 2^11, so the coefficient moves by at most one and the
  // new premultiple is 3c + 3 or 3c - 3, formed beside the word's adder. A
  // saturated word keeps its coefficient.
  assign coefficient_moved = (sum[11] ^ word[11]) & ~overflow_high & ~overflow_low;
  assign triple_up = triple + 12'd3;
  assign triple_down = triple - 12'd3;

  always_comb begin
    if (!coefficient_moved) begin
      adapted_triple = triple;
    end else if (step[20]) begin
      adapted_triple = triple_down;
    end else begin
      adapted_triple = triple_up;
    end
  end

  // Foresee a coefficient move
  // A step of one or two units of 2^mu crosses bit 11 only when word[10:mu+1]
  // is all ones going up or all zeros going down. This is decoded from the
  // registers instead of the adder's carry to keep it off the adder path, and
  // it is a superset of coefficient_moved (mu of 10 always asks).
  assign carry_mask = {step_fill[9:0], 1'b0};
  assign carry_up = &(word[10:0] | ~carry_mask);
  assign carry_down = ~|(word[10:0] & carry_mask);
  assign step_carry = (~delta[2] & (delta[1] | delta[0]) & carry_up) | (delta[2] & carry_down);

  // Load or adapt the tap
  always_ff @(posedge tap_clock) begin
    if (load) begin
      word <= staged_word;
    end else begin
      word <= adapted_word;
    end
  end

  always_ff @(posedge triple_clock) begin
    if (load) begin
      triple <= staged_triple;
    end else begin
      triple <= adapted_triple;
    end
  end

  // Select the products of both phases
  rcfe_fir_product u_even (
    .coefficient (word[20:11]),
    .triple      (triple),
    .select      (select_even),
    .low         (even_low),
    .mid         (even_mid),
    .high        (even_high)
  );

  rcfe_fir_product u_odd (
    .coefficient (word[20:11]),
    .triple      (triple),
    .select      (select_odd),
    .low         (odd_low),
    .mid         (odd_mid),
    .high        (odd_high)
  );

endmodule
