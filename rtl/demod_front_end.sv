// NCO step, sine lookup and derotation of each sample, prescaled for the chip matcher.
module demod_front_end
  import demod_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_reset,

  // SAMPLE AND CONTEXT
  input  logic               in_valid,
  input  logic [5:0]         in_stream,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic [127:0]       in_front,
  input  logic [63:0]        in_back,

  // PRESCALED SAMPLE
  output logic               out_valid,
  output logic [5:0]         out_stream,
  output logic signed [6:0]  out_i,
  output logic signed [6:0]  out_q,
  output logic [15:0]        out_theta,         // NCO phase for the next sample
  output logic [127:0]       out_front,         // zero where the back word clears it
  output logic [63:0]        out_back
);

  // SINE TABLE
  // Only entries 0 to 256 are stored, because the table is odd and mirror symmetric. Each
  // entry is 2047 sin(2 pi k / 1024) from its Taylor series in 30-bit fixed point, which stays
  // far inside the 2.4e-4 that every entry keeps from a rounding tie.
  localparam longint PI_FIXED = 64'sd3373259426;    // pi with 30 fraction bits

  function automatic logic [10:0] sine_entry(int k);
    longint angle;
    longint square;
    longint term;
    longint total;
    angle = (longint'(k) * PI_FIXED) / 512;
    square = (angle * angle) >>> 30;
    term = angle;
    total = angle;
    for (int n = 1; n <= 9; n++) begin
      term = -((term * square) >>> 30) / longint'(2 * n * (2 * n + 1));
      total = total + term;
    end
    return 11'((2047 * total + (64'sd1 <<< 29)) >>> 30);
  endfunction

  function automatic logic [255:0][10:0] rising_quarter();
    logic [255:0][10:0] entries;
    for (int k = 0; k < 256; k++) begin
      entries[k] = sine_entry(k);
    end
    return entries;
  endfunction

  function automatic logic [255:0][10:0] falling_quarter();
    logic [255:0][10:0] entries;
    for (int k = 0; k < 256; k++) begin
      entries[k] = sine_entry(256 - k);
    end
    return entries;
  endfunction

  localparam logic [255:0][10:0] SINE_RISING = rising_quarter();    // T[k]
  localparam logic [255:0][10:0] SINE_FALLING = falling_quarter();  // T[256 - k]

  // LOOKUP
  /* verilator lint_off UNUSEDSIGNAL */
  back_le_t            back;                // only the mode and clear fields are read here
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]         theta;
  logic [7:0]          table_index;
  logic [1:0]          quadrant;
  logic                sine_negative;
  logic                cosine_negative;
  logic signed [12:0]  sample_i;
  logic signed [12:0]  sample_q;

  assign back = in_back;
  assign theta = (back.front_clear && back.mode != MODE_LE_TRACK) ? 16'd0 : in_front[15:0];
  assign table_index = theta[13:6];
  assign quadrant = theta[15:14];
  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];
  assign sample_i = 13'(in_i);
  assign sample_q = 13'(in_q);

  logic                lookup_valid;
  logic [5:0]          lookup_stream;
  logic [10:0]         sine_magnitude;
  logic [10:0]         cosine_magnitude;
  logic signed [12:0]  cosine_operand_i;    // multiplies the cosine into yI
  logic signed [12:0]  sine_operand_i;      // multiplies the sine into yI
  logic signed [12:0]  cosine_operand_q;
  logic signed [12:0]  sine_operand_q;
  logic [15:0]         lookup_phase;        // theta after the clear, stepped one stage later
  logic [127:0]        lookup_front;
  logic [63:0]         lookup_back;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    lookup_stream <= in_stream;
    sine_magnitude <= quadrant[0] ? SINE_FALLING[table_index] : SINE_RISING[table_index];
    cosine_magnitude <= quadrant[0] ? SINE_RISING[table_index] : SINE_FALLING[table_index];
    cosine_operand_i <= cosine_negative ? -sample_i : sample_i;
    sine_operand_i <= sine_negative ? -sample_q : sample_q;
    cosine_operand_q <= cosine_negative ? -sample_q : sample_q;
    sine_operand_q <= sine_negative ? sample_i : -sample_i;
    lookup_phase <= theta;
    lookup_front <= in_front;
    lookup_back <= in_back;
  end

  // CARRY-SAVE PRODUCTS
  // Each 13 x 11 product is left as a sum word and a carry word, so that this stage holds
  // only the partial products and five levels of full adders, with no carry chain.
  // Row j is m[j] x[11:0] with the inverted m[j] x[12] on top, which is the signed row plus
  // 2^(12 + j). The offset row of the cosine product takes these back for all 22 rows of an
  // output (2^13 modulo 2^24) and adds the 1023 of the first rounding.
  localparam logic [23:0] PRODUCT_OFFSET = 24'h0023FF;

  function automatic logic [47:0] compress(logic [23:0] first, logic [23:0] second, logic [23:0] third);
    logic [23:0] sum;
    logic [22:0] carry;
    sum = first ^ second ^ third;
    carry = (first[22:0] & second[22:0]) | (first[22:0] & third[22:0]) | (second[22:0] & third[22:0]);
    return {carry, 1'b0, sum};
  endfunction

  function automatic logic [47:0] carry_save_product(logic signed [12:0] operand, logic [10:0] magnitude,
                                                      logic [23:0] offset);
    logic [11:0][23:0] rows;
    logic [7:0][23:0]  level1;
    logic [5:0][23:0]  level2;
    logic [3:0][23:0]  level3;
    logic [2:0][23:0]  level4;
    for (int j = 0; j < 11; j++) begin
      rows[j] = 24'({!(magnitude[j] && operand[12]), {12{magnitude[j]}} & operand[11:0]}) << j;
    end
    rows[11] = offset;

    // 12 to 8
    for (int g = 0; g < 4; g++) begin
      {level1[2*g+1], level1[2*g]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end

    // 8 to 6
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];

    // 6 to 4
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

    // 4 to 3
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    // 3 to 2
    return compress(level4[0], level4[1], level4[2]);
  endfunction

  logic                product_valid;
  logic [5:0]          product_stream;
  logic [23:0]         cosine_sum_i;
  logic [23:0]         cosine_carry_i;
  logic [23:0]         sine_sum_i;
  logic [23:0]         sine_carry_i;
  logic [23:0]         cosine_sum_q;
  logic [23:0]         cosine_carry_q;
  logic [23:0]         sine_sum_q;
  logic [23:0]         sine_carry_q;
  logic [15:0]         product_theta;
  logic [127:0]        product_front;
  logic [63:0]         product_back;

  /* verilator lint_off UNUSEDSIGNAL */
  back_le_t            lookup_fields;       // only the NCO fields are read here
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0]  lookup_step;
  logic signed [15:0]  lookup_frequency;

  assign lookup_fields = lookup_back;

  // The pending field holds the early magnitude in ZIGBEE_TRACK, so only LE_TRACK steps by it.
  // The frequency is 0 in LE_PREAMBLE, whose view keeps the head candidate in those bits.
  assign lookup_step = (lookup_fields.mode == MODE_LE_TRACK) ? 16'(lookup_fields.pending) <<< 6 : 16'sd0;
  assign lookup_frequency = (lookup_fields.mode == MODE_LE_PREAMBLE) ? 16'sd0 : 16'(lookup_fields.frequency);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= lookup_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    product_stream <= lookup_stream;
    {cosine_carry_i, cosine_sum_i} <= carry_save_product(cosine_operand_i, cosine_magnitude, PRODUCT_OFFSET);
    {sine_carry_i, sine_sum_i} <= carry_save_product(sine_operand_i, sine_magnitude, 24'd0);
    {cosine_carry_q, cosine_sum_q} <= carry_save_product(cosine_operand_q, cosine_magnitude, PRODUCT_OFFSET);
    {sine_carry_q, sine_sum_q} <= carry_save_product(sine_operand_q, sine_magnitude, 24'd0);
    product_theta <= lookup_phase + lookup_frequency + 16'(lookup_step);
    product_front <= lookup_front;
    product_back <= lookup_back;
  end

  // DEROTATED SUMS
  // Adding the four words modulo 2^24 gives the exact sum, which always fits in 24 bits.
  logic                sum_valid;
  logic [5:0]          sum_stream;
  logic signed [23:0]  biased_sum_i;
  logic signed [23:0]  biased_sum_q;
  logic [15:0]         sum_theta;
  logic [127:0]        sum_front;
  logic [63:0]         sum_back;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    sum_stream <= product_stream;
    biased_sum_i <= cosine_sum_i + cosine_carry_i + sine_sum_i + sine_carry_i;
    biased_sum_q <= cosine_sum_q + cosine_carry_q + sine_sum_q + sine_carry_q;
    sum_theta <= product_theta;
    sum_front <= product_front;
    sum_back <= product_back;
  end

  // ROUND AND PRESCALE
  // p = sat(rnd(sat(rnd(v, 11), 12), 5), 7) needs no 12-bit saturation, since it only clips
  // values that the 7-bit saturation clips anyway. With a = (v + 1023) >>> 11, rnd(v, 11) is
  // a + 1 where v is positive and its low bits make a carry, and the second rounding then
  // adds 15, 16 or 17 before the shift.
  function automatic logic signed [6:0] prescale(logic signed [23:0] biased);
    logic signed [12:0] coarse;
    logic               carry;
    logic signed [13:0] rounded;
    logic signed [8:0]  scaled;
    coarse = biased[23:11];
    carry = (biased[10:0] == 11'h7FF) && !biased[23];
    if (biased[23]) begin
      rounded = 14'(coarse) + 14'sd15;
    end else if (carry) begin
      rounded = 14'(coarse) + 14'sd17;
    end else begin
      rounded = 14'(coarse) + 14'sd16;
    end
    scaled = 9'(rounded >>> 5);
    if (scaled > 9'sd63) begin
      return 7'sd63;
    end
    if (scaled < -9'sd64) begin
      return -7'sd64;
    end
    return scaled[6:0];
  endfunction

  // The front word is cleared here rather than at the lookup, to keep the mask off the NCO path.
  // Entering LE_TRACK keeps theta, which the chip matcher takes from the NCO step.
  /* verilator lint_off UNUSEDSIGNAL */
  back_le_t sum_fields;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_fields = sum_back;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    out_stream <= sum_stream;
    out_i <= prescale(biased_sum_i);
    out_q <= prescale(biased_sum_q);
    out_theta <= sum_theta;
    out_front <= sum_fields.front_clear ? '0 : sum_front;
    out_back <= sum_back;
  end

endmodule
