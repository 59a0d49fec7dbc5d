// Pre-twiddle, DFT across the blocks and magnitudes of one pattern.
module demod_correlator_dft
  import demod_correlator_pkg::*;
#(
  parameter int FREQ_HYPOTHESES = 4,
  parameter int PATTERN = 0,            // 0 to 15 for the symbols, 16 and 17 for the LE patterns
  parameter int SEGMENTS = (FREQ_HYPOTHESES > 4) ? FREQ_HYPOTHESES : 4
) (
  input  logic                clk,
  input  logic signed [6:0]   segment_real [SEGMENTS],
  input  logic signed [6:0]   segment_imag [SEGMENTS],
  output logic [8:0]          magnitude [FREQ_HYPOTHESES],
  output logic signed [9:0]   real_part [FREQ_HYPOTHESES],
  output logic signed [9:0]   imag_part [FREQ_HYPOTHESES]
);

  localparam int H = FREQ_HYPOTHESES;

  // Segment sums arrive rotated to their own first chip, so segment t of the pattern sums to
  // (1 - j) * turn(sum, segment_turn(t)). The turns fold into the adders below.
  function automatic logic [1:0] segment_turn(int segment);
    if (PATTERN >= 16) begin
      return 2'd0;
    end
    return SYMBOL_TURN[PATTERN % 16][segment * 8 / SEGMENTS];
  endfunction

  function automatic logic signed [11:0] turn_real(logic signed [11:0] x, logic signed [11:0] y, logic [1:0] turn);
    case (turn)
      2'd0:    return x;
      2'd1:    return y;
      2'd2:    return -x;
      default: return -y;
    endcase
  endfunction

  function automatic logic signed [11:0] turn_imag(logic signed [11:0] x, logic signed [11:0] y, logic [1:0] turn);
    case (turn)
      2'd0:    return y;
      2'd1:    return -x;
      2'd2:    return -y;
      default: return x;
    endcase
  endfunction

  logic signed [9:0] spectrum_real [H];
  logic signed [9:0] spectrum_imag [H];
  logic              real_larger [H];  // |Re X| >= |Im X|, either way where they are equal

  if (H == 2) begin : two_g
    // BLOCKS AND HALF TURN
    // X[0] = (1 - j)(w0 + j w1) and X[1] = (1 - j)(w0 - j w1). With s = w0 +/- j w1, the product
    // (Re X + Im X)(Re X - Im X) = |Re X|^2 - |Im X|^2 is 4 Re s Im s, so the signs of s order the
    // rails and the magnitude stage needs no compare.
    always_comb begin
      logic signed [11:0] rotated_real [2];
      logic signed [11:0] rotated_imag [2];
      logic signed [11:0] sum_real;
      logic signed [11:0] sum_imag;

      for (int b = 0; b < 2; b++) begin
        rotated_real[b] = turn_real(12'(segment_real[2 * b]), 12'(segment_imag[2 * b]), segment_turn(2 * b)) +
                          turn_real(12'(segment_real[2 * b + 1]), 12'(segment_imag[2 * b + 1]), segment_turn(2 * b + 1));
        rotated_imag[b] = turn_imag(12'(segment_real[2 * b]), 12'(segment_imag[2 * b]), segment_turn(2 * b)) +
                          turn_imag(12'(segment_real[2 * b + 1]), 12'(segment_imag[2 * b + 1]), segment_turn(2 * b + 1));
      end
      for (int m = 0; m < 2; m++) begin
        sum_real = (m == 0) ? rotated_real[0] - rotated_imag[1] : rotated_real[0] + rotated_imag[1];
        sum_imag = (m == 0) ? rotated_imag[0] + rotated_real[1] : rotated_imag[0] - rotated_real[1];
        spectrum_real[m] = 10'(sum_real + sum_imag);
        spectrum_imag[m] = 10'(sum_imag - sum_real);
        real_larger[m] = sum_real[11] == sum_imag[11];
      end
    end

  end else if (H == 4) begin : four_g
    logic signed [8:0] even_real [2];     // (1 - j)(w0 - j w2) for bins 0 and 2, (1 - j)(w0 + j w2) for 1 and 3
    logic signed [8:0] even_imag [2];
    logic signed [7:0] odd_real [2];      // -j R1 - R3 for bin 2, -R1 - j R3 for bin 3
    logic signed [7:0] odd_imag [2];
    logic signed [8:0] even_real_q [2];
    logic signed [8:0] even_imag_q [2];
    logic signed [7:0] odd_real_q [2];
    logic signed [7:0] odd_imag_q [2];

    // EVEN BLOCKS
    always_comb begin
      logic signed [11:0] rotated_real;
      logic signed [11:0] rotated_imag;

      for (int k = 0; k < 2; k++) begin
        rotated_real = turn_real(12'(segment_real[0]), 12'(segment_imag[0]), segment_turn(0)) +
                       turn_real(12'(segment_real[2]), 12'(segment_imag[2]), segment_turn(2) + 2'(2 * k + 1));
        rotated_imag = turn_imag(12'(segment_real[0]), 12'(segment_imag[0]), segment_turn(0)) +
                       turn_imag(12'(segment_real[2]), 12'(segment_imag[2]), segment_turn(2) + 2'(2 * k + 1));
        even_real[k] = 9'(rotated_real + rotated_imag);
        even_imag[k] = 9'(rotated_imag - rotated_real);
      end
    end

    // ODD BLOCKS
    // Blocks 1 and 3 take the 181/256 twiddle, which with the (1 - j) of the reference becomes
    // rnd(181 * w, 7) on each rail of the segment sum, a 65-entry table.
    always_comb begin
      logic [6:0]         entry_real;
      logic [6:0]         entry_imag;
      logic signed [11:0] root_real [2];
      logic signed [11:0] root_imag [2];

      for (int b = 0; b < 2; b++) begin
        entry_real = 7'(segment_real[2 * b + 1] + 7'sd32);
        entry_imag = 7'(segment_imag[2 * b + 1] + 7'sd32);
        root_real[b] = 12'(ROOT_TWO[entry_real]);
        root_imag[b] = 12'(ROOT_TWO[entry_imag]);
      end
      odd_real[0] = 8'(turn_real(root_real[0], root_imag[0], segment_turn(1) + 2'd1) +
                       turn_real(root_real[1], root_imag[1], segment_turn(3) + 2'd2));
      odd_imag[0] = 8'(turn_imag(root_real[0], root_imag[0], segment_turn(1) + 2'd1) +
                       turn_imag(root_real[1], root_imag[1], segment_turn(3) + 2'd2));
      odd_real[1] = 8'(turn_real(root_real[0], root_imag[0], segment_turn(1) + 2'd2) +
                       turn_real(root_real[1], root_imag[1], segment_turn(3) + 2'd1));
      odd_imag[1] = 8'(turn_imag(root_real[0], root_imag[0], segment_turn(1) + 2'd2) +
                       turn_imag(root_real[1], root_imag[1], segment_turn(3) + 2'd1));
    end

    always_ff @(posedge clk) begin
      even_real_q <= even_real;
      even_imag_q <= even_imag;
      odd_real_q <= odd_real;
      odd_imag_q <= odd_imag;
    end

    // SPECTRUM
    // Bins 0 and 2 share the even sum and differ in the sign of the odd one, as do 1 and 3.
    for (genvar m = 0; m < 4; m++) begin : bin_g
      if (m < 2) begin : low_g
        assign spectrum_real[m] = 10'(even_real_q[m]) - 10'(odd_real_q[m]);
        assign spectrum_imag[m] = 10'(even_imag_q[m]) - 10'(odd_imag_q[m]);
      end else begin : high_g
        assign spectrum_real[m] = 10'(even_real_q[m - 2]) + 10'(odd_real_q[m - 2]);
        assign spectrum_imag[m] = 10'(even_imag_q[m - 2]) + 10'(odd_imag_q[m - 2]);
      end
    end

  end else begin : eight_g
    logic signed [6:0] twiddled_real [8];
    logic signed [6:0] twiddled_imag [8];
    logic signed [6:0] twiddled_real_q [8];
    logic signed [6:0] twiddled_imag_q [8];
    logic signed [8:0] even_real [4];     // blocks 0, 2, 4 and 6, for bins m with m mod 4 = k
    logic signed [8:0] even_imag [4];
    logic signed [8:0] odd_real [4];      // blocks 1, 3, 5 and 7, for the even bin 2k
    logic signed [8:0] odd_imag [4];
    logic signed [6:0] eighth_real [4];   // blocks 1, 3, 5 and 7 turned by an eighth
    logic signed [6:0] eighth_imag [4];
    logic signed [8:0] even_real_q [4];
    logic signed [8:0] even_imag_q [4];
    logic signed [8:0] odd_real_q [4];
    logic signed [8:0] odd_imag_q [4];
    logic signed [6:0] eighth_real_q [4];
    logic signed [6:0] eighth_imag_q [4];

    // PRE-TWIDDLE
    // With the (1 - j) of the reference, rail x*C + y*S becomes wr*(C - S) + wi*(C + S). The sum
    // carries 127 of the rounding constant, and the last 1 is added only where it is not negative.
    always_comb begin
      logic signed [19:0] biased_real;
      logic signed [19:0] biased_imag;

      for (int b = 0; b < 8; b++) begin
        biased_real = 20'(segment_real[b]) * 20'(TWIDDLE_COSINE[b] - TWIDDLE_SINE[b]) +
                      20'(segment_imag[b]) * 20'(TWIDDLE_COSINE[b] + TWIDDLE_SINE[b]) + 20'sd127;
        biased_imag = 20'(segment_imag[b]) * 20'(TWIDDLE_COSINE[b] - TWIDDLE_SINE[b]) -
                      20'(segment_real[b]) * 20'(TWIDDLE_COSINE[b] + TWIDDLE_SINE[b]) + 20'sd127;
        twiddled_real[b] = 7'((biased_real >>> 8) + 20'(!biased_real[19] && biased_real[7:0] == 8'hff));
        twiddled_imag[b] = 7'((biased_imag >>> 8) + 20'(!biased_imag[19] && biased_imag[7:0] == 8'hff));
      end
    end

    always_ff @(posedge clk) begin
      twiddled_real_q <= twiddled_real;
      twiddled_imag_q <= twiddled_imag;
    end

    // PARTIAL SPECTRA
    // Block b turns by b(m - 4) eighths. Even blocks and even bins take quarter turns only.
    always_comb begin
      logic [1:0]         quarter;
      logic signed [11:0] total_real;
      logic signed [11:0] total_imag;

      for (int k = 0; k < 4; k++) begin
        total_real = '0;
        total_imag = '0;
        for (int b = 0; b < 8; b += 2) begin
          quarter = segment_turn(b) + 2'(b * (k + 4) % 8 / 2);
          total_real += turn_real(12'(twiddled_real_q[b]), 12'(twiddled_imag_q[b]), quarter);
          total_imag += turn_imag(12'(twiddled_real_q[b]), 12'(twiddled_imag_q[b]), quarter);
        end
        even_real[k] = 9'(total_real);
        even_imag[k] = 9'(total_imag);

        total_real = '0;
        total_imag = '0;
        for (int b = 1; b < 8; b += 2) begin
          quarter = segment_turn(b) + 2'(b * (2 * k + 4) % 8 / 2);
          total_real += turn_real(12'(twiddled_real_q[b]), 12'(twiddled_imag_q[b]), quarter);
          total_imag += turn_imag(12'(twiddled_real_q[b]), 12'(twiddled_imag_q[b]), quarter);
        end
        odd_real[k] = 9'(total_real);
        odd_imag[k] = 9'(total_imag);
      end
    end

    // ODD EIGHTHS
    always_comb begin
      logic [6:0] entry_real;
      logic [6:0] entry_imag;

      for (int k = 0; k < 4; k++) begin
        entry_real = 7'(twiddled_real_q[2 * k + 1] + twiddled_imag_q[2 * k + 1] + 7'sd64);
        entry_imag = 7'(twiddled_imag_q[2 * k + 1] - twiddled_real_q[2 * k + 1] + 7'sd64);
        eighth_real[k] = HALF_ROOT_TWO[entry_real];
        eighth_imag[k] = HALF_ROOT_TWO[entry_imag];
      end
    end

    always_ff @(posedge clk) begin
      even_real_q <= even_real;
      even_imag_q <= even_imag;
      odd_real_q <= odd_real;
      odd_imag_q <= odd_imag;
      eighth_real_q <= eighth_real;
      eighth_imag_q <= eighth_imag;
    end

    // SPECTRUM
    always_comb begin
      logic [1:0]         quarter;
      logic signed [11:0] total_real;
      logic signed [11:0] total_imag;

      for (int m = 0; m < 8; m++) begin
        total_real = 12'(even_real_q[m % 4]);
        total_imag = 12'(even_imag_q[m % 4]);
        if (m % 2 == 0) begin
          total_real += 12'(odd_real_q[m / 2]);
          total_imag += 12'(odd_imag_q[m / 2]);
        end else begin
          for (int k = 0; k < 4; k++) begin
            quarter = segment_turn(2 * k + 1) + 2'((2 * k + 1) * (m + 4) % 8 / 2);
            total_real += turn_real(12'(eighth_real_q[k]), 12'(eighth_imag_q[k]), quarter);
            total_imag += turn_imag(12'(eighth_real_q[k]), 12'(eighth_imag_q[k]), quarter);
          end
        end
        spectrum_real[m] = 10'(total_real);
        spectrum_imag[m] = 10'(total_imag);
      end
    end
  end

  // ORDER
  // Equal sizes compare by the sign, which is the low bit that the ones' complement lost.
  if (H != 2) begin : compare_g
    for (genvar m = 0; m < H; m++) begin : bin_g
      logic [8:0] real_size;
      logic [8:0] imag_size;

      assign real_size = 9'(spectrum_real[m] ^ {10{spectrum_real[m][9]}});
      assign imag_size = 9'(spectrum_imag[m] ^ {10{spectrum_imag[m][9]}});
      assign real_larger[m] = {real_size, spectrum_real[m][9]} >= {imag_size, spectrum_imag[m][9]};
    end
  end

  // SPECTRUM REGISTER
  logic signed [9:0] spectrum_real_q [H];
  logic signed [9:0] spectrum_imag_q [H];
  logic              real_larger_q [H];

  always_ff @(posedge clk) begin
    spectrum_real_q <= spectrum_real;
    spectrum_imag_q <= spectrum_imag;
    real_larger_q <= real_larger;
  end

  // MAGNITUDE
  // The rails stay in ones' complement, and each sign re-enters as a carry:
  // |x| = (x ^ s) + s and floor(|x| / 2) = ((x ^ s) >> 1) + ((x ^ s)[0] & s).
  for (genvar m = 0; m < H; m++) begin : magnitude_g
    logic       real_sign;
    logic       imag_sign;
    logic [8:0] real_size;
    logic [8:0] imag_size;
    logic [8:0] larger_size;
    logic       larger_sign;
    logic [8:0] smaller_size;
    logic       smaller_sign;

    assign real_sign = spectrum_real_q[m][9];
    assign imag_sign = spectrum_imag_q[m][9];
    assign real_size = 9'(spectrum_real_q[m] ^ {10{real_sign}});
    assign imag_size = 9'(spectrum_imag_q[m] ^ {10{imag_sign}});

    assign larger_size = real_larger_q[m] ? real_size : imag_size;
    assign larger_sign = real_larger_q[m] ? real_sign : imag_sign;
    assign smaller_size = real_larger_q[m] ? imag_size : real_size;
    assign smaller_sign = real_larger_q[m] ? imag_sign : real_sign;

    always_ff @(posedge clk) begin
      magnitude[m] <= larger_size + 9'(smaller_size >> 1) + 9'(larger_sign) + 9'(smaller_size[0] & smaller_sign);
      real_part[m] <= spectrum_real_q[m];
      imag_part[m] <= spectrum_imag_q[m];
    end
  end

endmodule
