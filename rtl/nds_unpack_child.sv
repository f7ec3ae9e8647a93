// One child decoder: six bounds of a child, and the inverted box for an empty or reserved child.
module nds_unpack_child (
  input  logic        clk,

  // stage 1
  input  logic [47:0] q,       // q_lo x, y, z, q_hi x, y, z
  input  logic [1:0]  kind,
  input  logic [2:0][7:0] s1_low_int,
  input  logic [2:0] s1_frac_nz,
  input  logic [2:0] s1_high_nz,
  input  logic [2:0] s1_big,
  input  logic [2:0] s1_sign,

  // stage 2
  input  logic [2:0] s2_sign,
  input  logic [2:0] s2_nan,
  input  logic [2:0] s2_inf,
  input  logic [2:0] s2_big,
  input  logic [2:0] s2_exponent_zero,
  input  logic [2:0][8:0] s2_exponent_18,
  input  logic [2:0][16:0] s2_orig_trunc,
  input  logic [2:0][16:0] s2_orig_up,
  input  logic [2:0] s2_orig_inexact,
  input  logic [2:0] s2_orig_zero,
  input  logic [2:0][10:0] s2_high,
  input  logic [2:0][10:0] s2_high_plus,
  input  logic [2:0][10:0] s2_high_minus,
  input  logic [2:0] s2_high_nz,
  input  logic [2:0] s2_high_minus_nz,
  input  logic [2:0][3:0] s2_lz_high,
  input  logic [2:0][3:0] s2_lz_high_plus,
  input  logic [2:0][3:0] s2_lz_high_minus,
  input  logic [2:0][8:0] s2_frac_top0,
  input  logic [2:0][8:0] s2_frac_top1,
  input  logic [2:0] s2_frac_below,
  input  logic [2:0] s2_frac_nz,
  input  logic [2:0][2:0][16:0] s2_cand_trunc,
  input  logic [2:0][2:0][16:0] s2_cand_up,
  input  logic [2:0][2:0] s2_cand_inexact,
  input  logic [2:0][1:0][16:0] s2_frac_trunc,
  input  logic [2:0][1:0][16:0] s2_frac_up,
  input  logic [2:0][1:0] s2_frac_inexact,

  output logic [107:0] bounds
);

  // BOUND ADDERS
  logic [5:0][17:0] sums;

  for (genvar f = 0; f < 6; f++) begin : g_bound
    nds_unpack_bound #(
      .UPPER(f >= 3)
    ) u_bound (
      .clk(clk),
      .q(q[8*f +: 8]),
      .s1_low_int(s1_low_int[f % 3]),
      .s1_frac_nz(s1_frac_nz[f % 3]),
      .s1_high_nz(s1_high_nz[f % 3]),
      .s1_big(s1_big[f % 3]),
      .s1_sign(s1_sign[f % 3]),
      .s2_sign(s2_sign[f % 3]),
      .s2_nan(s2_nan[f % 3]),
      .s2_inf(s2_inf[f % 3]),
      .s2_big(s2_big[f % 3]),
      .s2_exponent_zero(s2_exponent_zero[f % 3]),
      .s2_exponent_18(s2_exponent_18[f % 3]),
      .s2_orig_trunc(s2_orig_trunc[f % 3]),
      .s2_orig_up(s2_orig_up[f % 3]),
      .s2_orig_inexact(s2_orig_inexact[f % 3]),
      .s2_orig_zero(s2_orig_zero[f % 3]),
      .s2_high(s2_high[f % 3]),
      .s2_high_plus(s2_high_plus[f % 3]),
      .s2_high_minus(s2_high_minus[f % 3]),
      .s2_high_nz(s2_high_nz[f % 3]),
      .s2_high_minus_nz(s2_high_minus_nz[f % 3]),
      .s2_lz_high(s2_lz_high[f % 3]),
      .s2_lz_high_plus(s2_lz_high_plus[f % 3]),
      .s2_lz_high_minus(s2_lz_high_minus[f % 3]),
      .s2_frac_top0(s2_frac_top0[f % 3]),
      .s2_frac_top1(s2_frac_top1[f % 3]),
      .s2_frac_below(s2_frac_below[f % 3]),
      .s2_frac_nz(s2_frac_nz[f % 3]),
      .s2_cand_trunc(s2_cand_trunc[f % 3]),
      .s2_cand_up(s2_cand_up[f % 3]),
      .s2_cand_inexact(s2_cand_inexact[f % 3]),
      .s2_frac_trunc(s2_frac_trunc[f % 3]),
      .s2_frac_up(s2_frac_up[f % 3]),
      .s2_frac_inexact(s2_frac_inexact[f % 3]),
      .bound(sums[f])
    );
  end

  // EMPTY AND RESERVED CHILDREN
  logic r_empty;

  always_ff @(posedge clk) begin
    r_empty <= (kind == 2'd0) || (kind == 2'd3);
  end

  always_comb begin
    for (int f = 0; f < 6; f++) begin
      if (r_empty) begin
        bounds[18*f +: 18] = (f >= 3) ? 18'h3FE00 : 18'h1FE00;
      end else begin
        bounds[18*f +: 18] = sums[f];
      end
    end
  end

endmodule
