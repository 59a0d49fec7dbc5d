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

  // LOOKUP AND NCO STEP
  /* verilator lint_off UNUSEDSIGNAL */
  back_le_t            back;                // only the NCO and clear fields are read here
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]         theta;
  logic [7:0]          table_index;
  logic [1:0]          quadrant;
  logic                sine_negative;
  logic                cosine_negative;
  logic signed [12:0]  sample_i;
  logic signed [12:0]  sample_q;
  logic signed [15:0]  pending_step;

  assign back = in_back;
  assign theta = (back.front_clear && back.mode != MODE_LE_TRACK) ? 16'd0 : in_front[15:0];
  assign table_index = theta[13:6];
  assign quadrant = theta[15:14];
  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];
  assign sample_i = 13'(in_i);
  assign sample_q = 13'(in_q);

  // The pending field holds the early magnitude in ZIGBEE_TRACK, so only LE_TRACK steps by it.
  assign pending_step = (back.mode == MODE_LE_TRACK) ? 16'(back.pending) <<< 6 : 16'sd0;

  logic                lookup_valid;
  logic [5:0]          lookup_stream;
  logic [10:0]         sine_magnitude;
  logic [10:0]         cosine_magnitude;
  logic signed [12:0]  cosine_operand_i;    // multiplies the cosine into yI
  logic signed [12:0]  sine_operand_i;      // multiplies the sine into yI
  logic signed [12:0]  cosine_operand_q;
  logic signed [12:0]  sine_operand_q;
  logic [15:0]         lookup_theta;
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
    lookup_theta <= theta + 16'(back.frequency) + 16'(pending_step);
    lookup_front <= in_front;
    lookup_back <= in_back;
  end

  // PARTIAL PRODUCTS
  // Each 13 x 11 product is split at bit 6 of the table value, to keep one cycle to a
  // short compressor tree and an adder under 20 bits.
  function automatic logic signed [18:0] product_low(logic signed [12:0] operand, logic [5:0] magnitude);
    return 19'(operand) * 19'(signed'({1'b0, magnitude}));
  endfunction

  function automatic logic signed [17:0] product_high(logic signed [12:0] operand, logic [4:0] magnitude);
    return 18'(operand) * 18'(signed'({1'b0, magnitude}));
  endfunction

  logic                product_valid;
  logic [5:0]          product_stream;
  logic signed [17:0]  cosine_high_i;
  logic signed [18:0]  cosine_low_i;
  logic signed [17:0]  sine_high_i;
  logic signed [18:0]  sine_low_i;
  logic signed [17:0]  cosine_high_q;
  logic signed [18:0]  cosine_low_q;
  logic signed [17:0]  sine_high_q;
  logic signed [18:0]  sine_low_q;
  logic [15:0]         product_theta;
  logic [127:0]        product_front;
  logic [63:0]         product_back;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= lookup_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    product_stream <= lookup_stream;
    cosine_high_i <= product_high(cosine_operand_i, cosine_magnitude[10:6]);
    cosine_low_i <= product_low(cosine_operand_i, cosine_magnitude[5:0]);
    sine_high_i <= product_high(sine_operand_i, sine_magnitude[10:6]);
    sine_low_i <= product_low(sine_operand_i, sine_magnitude[5:0]);
    cosine_high_q <= product_high(cosine_operand_q, cosine_magnitude[10:6]);
    cosine_low_q <= product_low(cosine_operand_q, cosine_magnitude[5:0]);
    sine_high_q <= product_high(sine_operand_q, sine_magnitude[10:6]);
    sine_low_q <= product_low(sine_operand_q, sine_magnitude[5:0]);
    product_theta <= lookup_theta;
    product_front <= lookup_front;
    product_back <= lookup_back;
  end

  // DEROTATED SUMS
  // The sums carry the 1023 of the first rounding, so the next stage only completes it.
  localparam logic signed [23:0] ROUND_BIAS = 24'sd1023;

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
    biased_sum_i <= (24'(cosine_high_i) <<< 6) + 24'(cosine_low_i) + (24'(sine_high_i) <<< 6) + 24'(sine_low_i) + ROUND_BIAS;
    biased_sum_q <= (24'(cosine_high_q) <<< 6) + 24'(cosine_low_q) + (24'(sine_high_q) <<< 6) + 24'(sine_low_q) + ROUND_BIAS;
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
