// Premultiple selection of one tap

module rcfe_fir_product (
  input  logic [9:0]  coefficient,
  input  logic [11:0] triple,
  input  logic [18:0] select,
  output logic [12:0] low,
  output logic [15:0] mid,
  output logic [16:0] high
);

  logic [12:0] single;
  logic [12:0] double;
  logic [12:0] treble;
  logic [12:0] quadruple;
  logic [10:0] single_short;
  logic [12:0] low_pick;
  logic [12:0] mid_pick;
  logic [10:0] high_pick;
  logic        negative_low;
  logic        negative_high;
  logic        negative_upper;
  logic [2:0]  mid_fill;
  logic [5:0]  high_fill;
  logic        live;
  logic [12:0] single_inverted;
  logic [12:0] double_inverted;
  logic [12:0] treble_inverted;
  logic [12:0] quadruple_inverted;
  logic [10:0] single_short_inverted;

  // Extend the multiples to the product width
  assign single = 13'(signed'(coefficient));
  assign double = 13'(signed'({coefficient, 1'b0}));
  assign treble = 13'(signed'(triple));
  assign quadruple = 13'(signed'({coefficient, 2'b00}));
  assign single_short = 11'(signed'(coefficient));

  // Clear the inverted multiples of a zero tap
  // A zero coefficient would give all-ones vectors and their negation bits,
  // which flip with every sign change of the sample yet add up to nothing.
  // Without them the tap gives the products of a zero digit, so the chain's
  // total is the same. The triple is in the test so that a start with a
  // triple out of step with its coefficient is also passed through as it is.
  assign live = (coefficient != 10'd0) | (triple != 12'd0);
  assign single_inverted = ~single & {13{live}};
  assign double_inverted = ~double & {13{live}};
  assign treble_inverted = ~treble & {13{live}};
  assign quadruple_inverted = ~quadruple & {13{live}};
  assign single_short_inverted = ~single_short & {11{live}};

  // Pick the low digit's multiple
  assign low_pick = ({13{select[0]}} & single)
                  | ({13{select[1]}} & double)
                  | ({13{select[2]}} & treble)
                  | ({13{select[3]}} & single_inverted)
                  | ({13{select[4]}} & double_inverted)
                  | ({13{select[5]}} & treble_inverted)
                  | ({13{select[6]}} & quadruple_inverted);

  // Pick the mid digit's multiple
  assign mid_pick = ({13{select[7]}} & single)
                  | ({13{select[8]}} & double)
                  | ({13{select[9]}} & treble)
                  | ({13{select[10]}} & quadruple)
                  | ({13{select[11]}} & single_inverted)
                  | ({13{select[12]}} & double_inverted)
                  | ({13{select[13]}} & treble_inverted)
                  | ({13{select[14]}} & quadruple_inverted);

  // Pick the high digit's multiple
  assign high_pick = ({11{select[15]}} & single_short)
                   | ({11{select[16]}} & single_short_inverted);

  // Fill the empty low columns with the negation corrections
  // The low digit needs +1 at weight 1, the mid digit +8 and the high digit
  // +64. The high digit's 64 is written as 62 in high's free bits and 2 in
  // mid's free bits, since the mid digit is never negative with it.
  assign negative_low = select[17] & live;
  assign negative_high = select[16] & live;
  assign negative_upper = select[18] & live;
  assign mid_fill = {1'b0, negative_high, 1'b0};
  assign high_fill = {negative_high, negative_high, negative_upper, negative_high, negative_high, negative_low};

  // Invert each sign bit
  // The sign extension of every product is replaced by the inverted sign bit
  // and a constant, so every product is a non-negative vector. The merge
  // adder adds the constants of all taps.
  assign low = {~low_pick[12], low_pick[11:0]};
  assign mid = {~mid_pick[12], mid_pick[11:0], mid_fill};
  assign high = {~high_pick[10], high_pick[9:0], high_fill};

endmodule
