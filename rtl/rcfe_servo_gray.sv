// Servo Gray track ID

module rcfe_servo_gray (
  input  logic        clk,
  input  logic        start,
  input  logic        step,
  input  logic [9:0]  first,
  input  logic [9:0]  second,
  input  logic [3:0]  gray_samples,
  output logic        done,
  output logic [15:0] track_number
);

  logic [3:0]         samples_per_bit;
  logic [3:0]         remaining;
  logic [4:0]         bit_count;
  logic [4:0]         bits_done;
  logic signed [13:0] sum;
  logic signed [13:0] sum_first;
  logic signed [13:0] sum_both;
  logic               first_ends;
  logic               second_ends;
  logic               bit_first;
  logic               bit_second;
  logic               binary_first;
  logic               binary_second;

  // Treat zero as one sample a bit
  assign samples_per_bit = (gray_samples == '0) ? 4'd1 : gray_samples;

  // Find bit ends within the pair
  assign first_ends = remaining == 4'd1;
  assign second_ends = (remaining == 4'd2) | (first_ends & (samples_per_bit == 4'd1));

  // Integrate the bit
  assign sum_first = sum + 14'(signed'(first));
  assign sum_both = sum_first + 14'(signed'(second));
  assign bit_first = ~sum_first[13];
  assign bit_second = first_ends ? ~second[9] : ~sum_both[13];

  // Decode Gray to binary as the bits arrive
  // The bits come most significant first, so each binary bit is the
  // previous binary bit XOR the new Gray bit.
  assign binary_first = track_number[0] ^ bit_first;
  assign binary_second = (first_ends ? binary_first : track_number[0]) ^ bit_second;

  assign bits_done = bit_count + 5'(first_ends) + 5'(second_ends);
  assign done = step & bits_done[4];

  // Shift in the finished bits
  always_ff @(posedge clk) begin
    if (start) begin
      remaining <= samples_per_bit;
      bit_count <= '0;
      sum <= '0;
      track_number <= '0;
    end else if (step) begin
      bit_count <= bits_done;
      case ({first_ends, second_ends})
        2'b11: begin
          track_number <= {track_number[13:0], binary_first, binary_second};
          sum <= '0;
          remaining <= samples_per_bit;
        end
        2'b10: begin
          track_number <= {track_number[14:0], binary_first};
          sum <= 14'(signed'(second));
          remaining <= samples_per_bit - 4'd1;
        end
        2'b01: begin
          track_number <= {track_number[14:0], binary_second};
          sum <= '0;
          remaining <= samples_per_bit;
        end
        default: begin
          sum <= sum_both;
          remaining <= remaining - 4'd2;
        end
      endcase
    end
  end

endmodule
