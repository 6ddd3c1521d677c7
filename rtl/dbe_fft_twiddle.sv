// Twiddle multiplier after a BF2II stage. The incoming word holds for two
// cycles: the two real multipliers form the real part's products in the
// first and the imaginary part's in the second. The ROM holds first-octant
// magnitudes, so we mirror the angle into that octant, swap cosine and sine
// where needed, and give each product its sign in the final sum before it is
// rounded. The result is exactly that of the signed 16-bit twiddle.
module dbe_fft_twiddle #(
  parameter int SPAN_BITS = 7,
  parameter int ENTRY     = 0
) (
  input  logic               core_clk,
  input  logic               half_clk,
  input  logic               rst_n,
  input  logic               phase,
  input  logic               restart,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  localparam int BLOCK_BITS    = SPAN_BITS + 2;
  localparam int EXPONENT_BITS = $clog2(3 * ((1 << SPAN_BITS) - 1) + 1);
  localparam int STRIDE_BITS   = 7 - SPAN_BITS;

  logic [BLOCK_BITS-1:0]    position;
  logic [SPAN_BITS-1:0]     step;
  logic [EXPONENT_BITS-1:0] exponent;
  logic [8:0]               angle;
  logic [6:0]               fraction;
  logic                     mirror;
  logic [6:0]               rom_index;
  logic                     swap;
  logic [1:0]               quadrant;
  logic [14:0]              cosine;
  logic [14:0]              sine;
  logic                     select;
  logic [14:0]              factor_re;
  logic [14:0]              factor_im;
  logic signed [31:0]       product_re;
  logic signed [31:0]       product_im;
  logic [1:0]               quadrant_early;
  logic [1:0]               quadrant_late;
  logic [1:0]               turn;
  logic                     negate_re;
  logic                     negate_im;
  logic [33:0]              correction;
  logic signed [33:0]       total;
  logic signed [19:0]       scaled;
  logic signed [17:0]       result;
  logic signed [17:0]       result_re;

  // Position in its block of the word that reaches the input two slots later
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      position <= '0;
    else if (restart)
      position <= BLOCK_BITS'(ENTRY);
    else if (phase)
      position <= position + 1'b1;
  end

  // Exponent i * r for quarter k, with r = 0, 2, 1, 3
  assign step = position[SPAN_BITS-1:0];

  always_ff @(posedge half_clk)
    exponent <= (position[BLOCK_BITS-1] ? EXPONENT_BITS'(step) : '0)
              + (position[BLOCK_BITS-2] ? EXPONENT_BITS'(step) << 1 : '0);

  // Fold the angle into the first octant
  assign angle    = 9'(exponent) << STRIDE_BITS;
  assign fraction = angle[6:0];
  assign mirror   = fraction > 7'd64;

  always_ff @(posedge core_clk) begin
    rom_index <= mirror ? -fraction : fraction;
    swap      <= angle[7] ^ mirror;
    quadrant  <= angle[8:7];
  end

  dbe_fft_twiddle_rom u_rom (
    .index (rom_index),
    .cosine(cosine),
    .sine  (sine)
  );

  // Real part's factors while phase is high, imaginary part's the cycle after
  assign select = swap ^ !phase;

  always_ff @(posedge core_clk) begin
    factor_re <= select ? sine : cosine;
    factor_im <= select ? cosine : sine;
  end

  dbe_fft_multiplier u_multiply_re (
    .clk    (core_clk),
    .sample (in_re),
    .factor (factor_re),
    .product(product_re)
  );

  dbe_fft_multiplier u_multiply_im (
    .clk    (core_clk),
    .sample (in_im),
    .factor (factor_im),
    .product(product_im)
  );

  always_ff @(posedge half_clk) begin
    quadrant_early <= quadrant;
    quadrant_late  <= quadrant_early;
  end

  // Signs of the two products, by quadrant and part
  assign turn      = quadrant_late + {1'b0, phase};
  assign negate_re = turn[1] ^ turn[0];
  assign negate_im = turn[1];

  // Negate by inverting and adding one, with the rounding half in the same operand
  assign correction = {20'd0, 1'b1, 11'd0, negate_re & negate_im, negate_re ^ negate_im};
  assign total      = (34'(product_re) ^ {34{negate_re}})
                    + (34'(product_im) ^ {34{negate_im}})
                    + correction;
  assign scaled     = 20'(total >>> 14);

  always_comb begin
    if (scaled > 20'sd131071)
      result = 18'sd131071;
    else if (scaled < -20'sd131072)
      result = -18'sd131072;
    else
      result = scaled[17:0];
  end

  // The real part is ready a cycle ahead of the imaginary part
  always_ff @(posedge core_clk)
    result_re <= result;

  always_ff @(posedge half_clk) begin
    out_re <= result_re;
    out_im <= result;
  end

endmodule
