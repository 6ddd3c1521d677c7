// Packs two real filter outputs into one complex FFT input word, z[n] = y[2n] + j y[2n+1]
module dbe_pack (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        filt_valid,
  input  logic        filt_start,
  input  logic        filt_odd,
  input  logic [15:0] filt_data,

  output logic        pack_valid,
  output logic        pack_first,
  output logic        pack_lost,
  output logic [15:0] pack_re,
  output logic [15:0] pack_im
);

  logic [15:0] even_data;
  logic        even_start;

  // The even sample is always the one before its odd partner
  always_ff @(posedge core_clk) begin
    even_data  <= filt_data;
    even_start <= filt_start;
  end

  // A frame cut short after an even sample drops that sample, so words are never back to back.
  // A frame of one sample (a start on an even sample with another start right
  // after it) gives no word either. Its start is passed on as pack_lost in the
  // cycle in which its word would have left, and the FFT takes it as a
  // realignment there.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
      pack_first <= 1'b0;
      pack_lost  <= 1'b0;
    end else begin
      pack_valid <= filt_valid && filt_odd;
      pack_first <= filt_valid && filt_odd && even_start;
      pack_lost  <= filt_valid && !filt_odd && even_start;
    end
  end

  always_ff @(posedge core_clk) begin
    pack_re <= even_data;
    pack_im <= filt_data;
  end

endmodule
