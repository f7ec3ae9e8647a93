// Per-axis work of the unpacker that does not depend on q, shared by every bound of that axis.
module nds_unpack_axis (
  input  logic        clk,
  input  logic [31:0] origin,
  input  logic [7:0]  exponent,

  // stage 1, to the bound adders
  output logic [7:0]  s1_low_int,
  output logic        s1_frac_nz,
  output logic        s1_high_nz,
  output logic        s1_big,
  output logic        s1_sign,

  // stage 2, registered or decoded from registers
  output logic        s2_sign,
  output logic        s2_nan,
  output logic        s2_inf,
  output logic        s2_big,
  output logic        s2_exponent_zero,
  output logic [8:0]  s2_exponent_18,    // exponent + 18
  output logic [16:0] s2_orig_trunc,
  output logic [16:0] s2_orig_up,
  output logic        s2_orig_inexact,
  output logic        s2_orig_zero,
  output logic [10:0] s2_high,
  output logic [10:0] s2_high_plus,
  output logic [10:0] s2_high_minus,
  output logic        s2_high_nz,
  output logic        s2_high_minus_nz,
  output logic [3:0]  s2_lz_high,
  output logic [3:0]  s2_lz_high_plus,
  output logic [3:0]  s2_lz_high_minus,
  output logic [8:0]  s2_frac_top0,
  output logic [8:0]  s2_frac_top1,
  output logic        s2_frac_below,
  output logic        s2_frac_nz,
  output logic [2:0][16:0] s2_cand_trunc,    // origin-dominated: step grid value, plus one, minus one
  output logic [2:0][16:0] s2_cand_up,
  output logic [2:0]       s2_cand_inexact,
  output logic [1:0][16:0] s2_frac_trunc,    // fraction-only result: -frac, 1 - frac
  output logic [1:0][16:0] s2_frac_up,
  output logic [1:0]       s2_frac_inexact
);

  function automatic logic [4:0] leading_zeros24(input logic [23:0] value);
    leading_zeros24 = 5'd24;
    for (int i = 0; i < 24; i++) begin
      if (value[i]) begin
        leading_zeros24 = 5'(23 - i);
      end
    end
  endfunction

  function automatic logic [3:0] leading_zeros11(input logic [10:0] value);
    leading_zeros11 = 4'd11;
    for (int i = 0; i < 11; i++) begin
      if (value[i]) begin
        leading_zeros11 = 4'(10 - i);
      end
    end
  endfunction

  // ORIGIN FIELDS
  logic        sign;
  logic [7:0]  biased;
  logic [23:0] mantissa;
  logic [7:0]  biased_eff;
  logic        special;

  assign sign = origin[31];
  assign biased = origin[30:23];
  assign mantissa = {biased != 8'd0, origin[22:0]};
  assign biased_eff = (biased == 8'd0) ? 8'd1 : biased;
  assign special = biased == 8'hFF;

  // ALIGNMENT TO THE STEP GRID
  // The window holds |origin| / 2^(e-127) from bit 17 down to bit -24 (index = bit + 24).
  logic signed [10:0] shift;
  logic [41:0]        window;
  logic [23:0]        below_window;
  logic               window_sticky;

  assign shift = 11'sd30 + $signed({3'b000, exponent}) - $signed({3'b000, biased_eff});

  always_comb begin
    if (shift < 0 || shift > 11'sd54) begin
      window = '0;
    end else begin
      window = 42'({mantissa, 31'd0} >> shift[5:0]);
    end
  end

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      below_window[i] = shift > $signed(11'(i + 31));
    end
  end

  assign window_sticky = |(mantissa & below_window);

  // WINDOW FIELDS
  logic [9:0]  high;
  logic [7:0]  low_int;
  logic [23:0] frac;
  logic        frac_nz;
  logic        big;

  assign high = window[41:32];
  assign low_int = window[31:24];
  assign frac = window[23:0];
  assign frac_nz = (frac != 24'd0) || window_sticky;
  assign big = shift <= 11'sd12;

  assign s1_low_int = low_int;
  assign s1_frac_nz = frac_nz;
  assign s1_high_nz = high != 10'd0;
  assign s1_big = big;
  assign s1_sign = sign;

  // FRACTION COMPLEMENT
  // 1 - frac has the same trailing zeros as frac, so the bits below the top nine are shared.
  logic [23:0] frac_comp;
  logic [4:0]  lz_frac0;
  logic [4:0]  lz_frac1;
  logic        ones_then_zeros;

  assign frac_comp = window_sticky ? ~frac : (24'd0 - frac);
  assign lz_frac0 = leading_zeros24(frac);
  assign ones_then_zeros = !window_sticky && ((frac[22:0] & ~frac[23:1]) == 23'd0);
  assign lz_frac1 = leading_zeros24(~frac) - 5'(ones_then_zeros);

  // ORIGIN-DOMINATED CANDIDATES
  // Bits of the origin below the step grid bit 8 are cleared, then one grid step is added or removed.
  logic [23:0] grid_mask;
  logic [23:0] grid_step;
  logic [23:0] grid_trunc;
  logic [24:0] grid_plus;
  logic [23:0] grid_minus;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      grid_mask[i] = (i <= 12) && (shift >= $signed(11'(i)));
    end
  end

  assign grid_step = {grid_mask[22:0], 1'b1} & ~grid_mask;
  assign grid_trunc = mantissa & ~grid_mask;
  assign grid_plus = {1'b0, grid_trunc} + {1'b0, grid_step};
  assign grid_minus = grid_trunc - grid_step;

  // STAGE 1 REGISTERS
  logic        r_sign;
  logic        r_nan;
  logic        r_inf;
  logic        r_big;
  logic        r_exponent_zero;
  logic [8:0]  r_exponent_18;
  logic [8:0]  r_exponent_1;
  logic [4:0]  r_exponent_26;
  logic [7:0]  r_biased;
  logic [30:0] r_magnitude;
  logic [9:0]  r_high;
  logic [10:0] r_high_plus;
  logic [9:0]  r_high_minus;
  logic        r_frac_nz;
  logic        r_sticky;
  logic [23:0] r_frac;
  logic [23:0] r_frac_comp;
  logic [4:0]  r_lz_frac0;
  logic [4:0]  r_lz_frac1;
  logic [23:0] r_grid_trunc;
  logic [24:0] r_grid_plus;
  logic [23:0] r_grid_minus;

  always_ff @(posedge clk) begin
    r_sign <= sign;
    r_nan <= special && (origin[22:0] != 23'd0);
    r_inf <= special && (origin[22:0] == 23'd0);
    r_big <= big;
    r_exponent_zero <= exponent == 8'd0;
    r_exponent_18 <= {1'b0, exponent} + 9'd18;
    r_exponent_1 <= {1'b0, exponent} + 9'd1;
    r_exponent_26 <= (exponent > 8'd26) ? 5'd26 : exponent[4:0];
    r_biased <= biased;
    r_magnitude <= origin[30:0];
    r_high <= high;
    r_high_plus <= {1'b0, high} + 11'd1;
    r_high_minus <= high - 10'd1;
    r_frac_nz <= frac_nz;
    r_sticky <= window_sticky;
    r_frac <= frac;
    r_frac_comp <= frac_comp;
    r_lz_frac0 <= lz_frac0;
    r_lz_frac1 <= lz_frac1;
    r_grid_trunc <= grid_trunc;
    r_grid_plus <= grid_plus;
    r_grid_minus <= grid_minus;
  end

  // STAGE 2 FLAGS AND FIELDS
  assign s2_sign = r_sign;
  assign s2_nan = r_nan;
  assign s2_inf = r_inf;
  assign s2_big = r_big;
  assign s2_exponent_zero = r_exponent_zero;
  assign s2_exponent_18 = r_exponent_18;
  assign s2_high = {1'b0, r_high};
  assign s2_high_plus = r_high_plus;
  assign s2_high_minus = {1'b0, r_high_minus};
  assign s2_high_nz = r_high != 10'd0;
  assign s2_high_minus_nz = r_high != 10'd1;
  assign s2_lz_high = leading_zeros11(s2_high);
  assign s2_lz_high_plus = leading_zeros11(s2_high_plus);
  assign s2_lz_high_minus = leading_zeros11(s2_high_minus);
  assign s2_frac_top0 = r_frac[23:15];
  assign s2_frac_top1 = r_frac_comp[23:15];
  assign s2_frac_below = (r_frac[14:0] != 15'd0) || r_sticky;
  assign s2_frac_nz = r_frac_nz;

  // ORIGIN ALONE
  assign s2_orig_trunc = r_magnitude[30:14];
  assign s2_orig_up = r_magnitude[30:14] + 17'd1;
  assign s2_orig_inexact = r_magnitude[13:0] != 14'd0;
  assign s2_orig_zero = r_magnitude == 31'd0;

  // CANDIDATE ROUNDING
  logic [2:0][23:0] cand_mantissa;
  logic [2:0][8:0]  cand_biased;

  always_comb begin
    cand_mantissa[0] = r_grid_trunc;
    cand_biased[0] = {1'b0, r_biased};
    if (r_grid_plus[24]) begin
      cand_mantissa[1] = r_grid_plus[24:1];
      cand_biased[1] = {1'b0, r_biased} + 9'd1;
    end else begin
      cand_mantissa[1] = r_grid_plus[23:0];
      cand_biased[1] = {1'b0, r_biased};
    end
    if (r_grid_minus[23]) begin
      cand_mantissa[2] = r_grid_minus;
      cand_biased[2] = {1'b0, r_biased};
    end else begin
      cand_mantissa[2] = {r_grid_minus[22:0], 1'b0};
      cand_biased[2] = {1'b0, r_biased} - 9'd1;
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      if (cand_biased[c] >= 9'd255) begin
        s2_cand_trunc[c] = 17'h1FDFF;
        s2_cand_inexact[c] = 1'b1;
      end else begin
        s2_cand_trunc[c] = {cand_biased[c][7:0], cand_mantissa[c][22:14]};
        s2_cand_inexact[c] = cand_mantissa[c][13:0] != 14'd0;
      end
      s2_cand_up[c] = s2_cand_trunc[c] + 17'd1;
    end
  end

  // FRACTION-ONLY ROUNDING
  // The shift stops at the exponent so that a result below 2^-126 lands on the subnormal grid.
  // The shift never exceeds 26, so the exponent is clamped there in stage 1.
  logic [1:0][23:0] frac_value;
  logic [1:0][4:0]  frac_lz;
  logic [1:0][4:0]  frac_shift;
  logic [1:0][25:0] frac_shifted;
  logic [1:0][8:0]  frac_biased;

  assign frac_value[0] = r_frac;
  assign frac_value[1] = r_frac_comp;
  assign frac_lz[0] = r_lz_frac0;
  assign frac_lz[1] = r_lz_frac1;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      if (frac_lz[v] + 5'd2 < r_exponent_26) begin
        frac_shift[v] = frac_lz[v] + 5'd2;
      end else begin
        frac_shift[v] = r_exponent_26;
      end
      frac_shifted[v] = {2'b00, frac_value[v]} << frac_shift[v];
      frac_biased[v] = r_exponent_1 - {4'd0, frac_shift[v]};
      if (frac_shifted[v][25]) begin
        s2_frac_trunc[v] = {frac_biased[v][7:0], frac_shifted[v][24:16]};
      end else begin
        s2_frac_trunc[v] = {8'd0, frac_shifted[v][24:16]};
      end
      s2_frac_inexact[v] = (frac_shifted[v][15:0] != 16'd0) || r_sticky;
      s2_frac_up[v] = s2_frac_trunc[v] + 17'd1;
    end
  end

endmodule
