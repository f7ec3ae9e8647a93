// One bound: origin plus q steps, added exactly and rounded outward to FP18 over two stages.
module nds_unpack_bound #(
  parameter bit UPPER = 1'b0  // 1: round toward +inf, 0: toward -inf
) (
  input  logic        clk,

  // stage 1
  input  logic [7:0]  q,
  input  logic [7:0]  s1_low_int,
  input  logic        s1_frac_nz,
  input  logic        s1_high_nz,
  input  logic        s1_big,
  input  logic        s1_sign,

  // stage 2
  input  logic        s2_sign,
  input  logic        s2_nan,
  input  logic        s2_inf,
  input  logic        s2_big,
  input  logic        s2_exponent_zero,
  input  logic [8:0]  s2_exponent_18,
  input  logic [16:0] s2_orig_trunc,
  input  logic [16:0] s2_orig_up,
  input  logic        s2_orig_inexact,
  input  logic        s2_orig_zero,
  input  logic [10:0] s2_high,
  input  logic [10:0] s2_high_plus,
  input  logic [10:0] s2_high_minus,
  input  logic        s2_high_nz,
  input  logic        s2_high_minus_nz,
  input  logic [3:0]  s2_lz_high,
  input  logic [3:0]  s2_lz_high_plus,
  input  logic [3:0]  s2_lz_high_minus,
  input  logic [8:0]  s2_frac_top0,
  input  logic [8:0]  s2_frac_top1,
  input  logic        s2_frac_below,
  input  logic        s2_frac_nz,
  input  logic [2:0][16:0] s2_cand_trunc,
  input  logic [2:0][16:0] s2_cand_up,
  input  logic [2:0]       s2_cand_inexact,
  input  logic [1:0][16:0] s2_frac_trunc,
  input  logic [1:0][16:0] s2_frac_up,
  input  logic [1:0]       s2_frac_inexact,

  output logic [17:0] bound
);

  localparam logic [1:0] HIGH_SAME = 2'd0;
  localparam logic [1:0] HIGH_PLUS = 2'd1;
  localparam logic [1:0] HIGH_MINUS = 2'd2;
  localparam logic [1:0] HIGH_NONE = 2'd3;

  function automatic logic [3:0] leading_zeros8(input logic [7:0] value);
    leading_zeros8 = 4'd8;
    for (int i = 0; i < 8; i++) begin
      if (value[i]) begin
        leading_zeros8 = 4'(7 - i);
      end
    end
  endfunction

  // Outward rounding of a magnitude: step it up when it moves away from zero in this direction.
  function automatic logic [17:0] outward(input logic sign, input logic [16:0] trunc, input logic [16:0] up,
                                          input logic inexact);
    logic away;
    away = inexact && (sign != UPPER);
    outward = {sign, away ? up : trunc};
  endfunction

  // STAGE 1: LOW BYTE ADD
  // The origin's grid bits 7:0 take q; a carry or borrow only moves the high part by one step.
  logic [8:0] sum;
  logic [7:0] reverse;
  logic       carry;
  logic       borrow;
  logic       origin_larger;
  logic [7:0] low_byte;
  logic [1:0] high_select;

  assign sum = {1'b0, s1_low_int} + {1'b0, s1_sign ? ~q : q} + 9'(s1_sign);
  assign reverse = q - s1_low_int;
  assign carry = sum[8];
  assign borrow = !sum[8];
  assign origin_larger = s1_big || s1_high_nz || !borrow;

  always_comb begin
    if (!s1_sign) begin
      low_byte = sum[7:0];
      high_select = carry ? HIGH_PLUS : HIGH_SAME;
    end else if (origin_larger) begin
      low_byte = sum[7:0];
      high_select = borrow ? HIGH_MINUS : HIGH_SAME;
    end else begin
      low_byte = s1_frac_nz ? ~sum[7:0] : reverse;
      high_select = HIGH_NONE;
    end
  end

  // STAGE 1 REGISTERS
  logic [7:0] r_low_byte;
  logic [1:0] r_high_select;
  logic       r_comp_frac;
  logic       r_sign;
  logic       r_q_zero;

  always_ff @(posedge clk) begin
    r_low_byte <= low_byte;
    r_high_select <= high_select;
    r_comp_frac <= s1_sign && !origin_larger;
    r_sign <= s1_sign && origin_larger;
    r_q_zero <= q == 8'd0;
  end

  // STAGE 2: NORMALIZE
  logic [10:0] high;
  logic        high_nz;
  logic [3:0]  lz_high;
  logic        low_nz;
  logic [3:0]  lz_low;
  logic [4:0]  norm_shift;
  logic [27:0] norm_in;
  logic [27:0] norm_out;
  logic [8:0]  norm_biased;
  logic        overflow;
  logic [16:0] sum_trunc;
  logic [16:0] sum_up;
  logic        sum_inexact;

  always_comb begin
    case (r_high_select)
      HIGH_SAME: begin
        high = s2_high;
        high_nz = s2_high_nz;
        lz_high = s2_lz_high;
      end
      HIGH_PLUS: begin
        high = s2_high_plus;
        high_nz = 1'b1;
        lz_high = s2_lz_high_plus;
      end
      HIGH_MINUS: begin
        high = s2_high_minus;
        high_nz = s2_high_minus_nz;
        lz_high = s2_lz_high_minus;
      end
      default: begin
        high = '0;
        high_nz = 1'b0;
        lz_high = 4'd11;
      end
    endcase
  end

  // A result in [1, 2) with exponent 0 is subnormal: it keeps one leading zero.
  assign low_nz = r_low_byte != 8'd0;
  assign lz_low = (s2_exponent_zero && r_low_byte == 8'd1) ? 4'd6 : leading_zeros8(r_low_byte);
  assign norm_shift = high_nz ? {1'b0, lz_high} : 5'd11 + {1'b0, lz_low};
  assign norm_in = {high, r_low_byte, r_comp_frac ? s2_frac_top1 : s2_frac_top0};
  assign norm_out = norm_in << norm_shift;
  assign norm_biased = s2_exponent_18 - {4'd0, norm_shift};
  assign overflow = norm_biased >= 9'd255;

  always_comb begin
    if (overflow) begin
      sum_trunc = 17'h1FDFF;
    end else if (norm_out[27]) begin
      sum_trunc = {norm_biased[7:0], norm_out[26:18]};
    end else begin
      sum_trunc = {8'd0, norm_out[26:18]};
    end
  end

  assign sum_up = sum_trunc + 17'd1;
  assign sum_inexact = overflow || (norm_out[17:0] != 18'd0) || s2_frac_below;

  // STAGE 2: SELECT
  logic [16:0] cand_trunc;
  logic [16:0] cand_up;
  logic        cand_inexact;

  always_comb begin
    case (r_high_select)
      HIGH_PLUS: begin
        cand_trunc = s2_cand_trunc[1];
        cand_up = s2_cand_up[1];
        cand_inexact = s2_cand_inexact[1];
      end
      HIGH_MINUS: begin
        cand_trunc = s2_cand_trunc[2];
        cand_up = s2_cand_up[2];
        cand_inexact = s2_cand_inexact[2];
      end
      default: begin
        cand_trunc = s2_cand_trunc[0];
        cand_up = s2_cand_up[0];
        cand_inexact = s2_cand_inexact[0];
      end
    endcase
  end

  always_comb begin
    if (s2_nan) begin
      bound = UPPER ? 18'h1FE00 : 18'h3FE00;
    end else if (s2_inf) begin
      bound = {s2_sign, 17'h1FE00};
    end else if (r_q_zero) begin
      bound = s2_orig_zero ? 18'd0 : outward(s2_sign, s2_orig_trunc, s2_orig_up, s2_orig_inexact);
    end else if (s2_big) begin
      bound = outward(s2_sign, cand_trunc, cand_up, cand_inexact || low_nz || s2_frac_nz);
    end else if (high_nz || low_nz) begin
      bound = outward(r_sign, sum_trunc, sum_up, sum_inexact);
    end else if (r_comp_frac) begin
      bound = outward(1'b0, s2_frac_trunc[1], s2_frac_up[1], s2_frac_inexact[1]);
    end else if (s2_frac_nz) begin
      bound = outward(1'b1, s2_frac_trunc[0], s2_frac_up[0], s2_frac_inexact[0]);
    end else begin
      bound = '0;
    end
  end

endmodule
