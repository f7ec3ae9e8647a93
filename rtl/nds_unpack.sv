// Block unpacker: decodes a compressed block into a 768-bit node at a fixed latency.
module nds_unpack #(
  parameter int CHILDREN_PER_CYCLE = nds_pkg::CHILDREN_PER_CYCLE
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [511:0] in_block,
  input  logic [25:0]  in_node,
  input  logic         in_error,
  output logic         out_valid,
  output logic [767:0] out_data,
  output logic [25:0]  out_node,
  output logic         out_error
);

  localparam int GROUPS = 6 / CHILDREN_PER_CYCLE;

  // BLOCK REGISTER
  // The block is captured at in_valid because the fill registers take the next block's beat 0 at once.
  logic [511:0] block;
  logic [25:0]  block_node;
  logic         block_error;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      block <= in_block;
      block_node <= in_node;
      block_error <= in_error;
    end
  end

  // VALID PIPELINE
  // Group k of children is in stage 1 while phase[k] is set and in stage 2 while phase[k+1] is set.
  logic [GROUPS:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      out_valid <= 1'b0;
    end else begin
      phase <= {phase[GROUPS-1:0], in_valid};
      out_valid <= phase[GROUPS];
    end
  end

  // Blocks must be at least GROUPS cycles apart.
  a_block_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !in_valid || (phase[GROUPS-2:0] == '0));

  // AXES
  logic [2:0][7:0] s1_low_int;
  logic [2:0] s1_frac_nz;
  logic [2:0] s1_high_nz;
  logic [2:0] s1_big;
  logic [2:0] s1_sign;
  logic [2:0] s2_sign;
  logic [2:0] s2_nan;
  logic [2:0] s2_inf;
  logic [2:0] s2_big;
  logic [2:0] s2_exponent_zero;
  logic [2:0][8:0] s2_exponent_18;
  logic [2:0][16:0] s2_orig_trunc;
  logic [2:0][16:0] s2_orig_up;
  logic [2:0] s2_orig_inexact;
  logic [2:0] s2_orig_zero;
  logic [2:0][10:0] s2_high;
  logic [2:0][10:0] s2_high_plus;
  logic [2:0][10:0] s2_high_minus;
  logic [2:0] s2_high_nz;
  logic [2:0] s2_high_minus_nz;
  logic [2:0][3:0] s2_lz_high;
  logic [2:0][3:0] s2_lz_high_plus;
  logic [2:0][3:0] s2_lz_high_minus;
  logic [2:0][8:0] s2_frac_top0;
  logic [2:0][8:0] s2_frac_top1;
  logic [2:0] s2_frac_below;
  logic [2:0] s2_frac_nz;
  logic [2:0][2:0][16:0] s2_cand_trunc;
  logic [2:0][2:0][16:0] s2_cand_up;
  logic [2:0][2:0] s2_cand_inexact;
  logic [2:0][1:0][16:0] s2_frac_trunc;
  logic [2:0][1:0][16:0] s2_frac_up;
  logic [2:0][1:0] s2_frac_inexact;

  for (genvar a = 0; a < 3; a++) begin : g_axis
    nds_unpack_axis u_axis (
      .clk(clk),
      .origin(block[32*a +: 32]),
      .exponent(block[96 + 8*a +: 8]),
      .s1_low_int(s1_low_int[a]),
      .s1_frac_nz(s1_frac_nz[a]),
      .s1_high_nz(s1_high_nz[a]),
      .s1_big(s1_big[a]),
      .s1_sign(s1_sign[a]),
      .s2_sign(s2_sign[a]),
      .s2_nan(s2_nan[a]),
      .s2_inf(s2_inf[a]),
      .s2_big(s2_big[a]),
      .s2_exponent_zero(s2_exponent_zero[a]),
      .s2_exponent_18(s2_exponent_18[a]),
      .s2_orig_trunc(s2_orig_trunc[a]),
      .s2_orig_up(s2_orig_up[a]),
      .s2_orig_inexact(s2_orig_inexact[a]),
      .s2_orig_zero(s2_orig_zero[a]),
      .s2_high(s2_high[a]),
      .s2_high_plus(s2_high_plus[a]),
      .s2_high_minus(s2_high_minus[a]),
      .s2_high_nz(s2_high_nz[a]),
      .s2_high_minus_nz(s2_high_minus_nz[a]),
      .s2_lz_high(s2_lz_high[a]),
      .s2_lz_high_plus(s2_lz_high_plus[a]),
      .s2_lz_high_minus(s2_lz_high_minus[a]),
      .s2_frac_top0(s2_frac_top0[a]),
      .s2_frac_top1(s2_frac_top1[a]),
      .s2_frac_below(s2_frac_below[a]),
      .s2_frac_nz(s2_frac_nz[a]),
      .s2_cand_trunc(s2_cand_trunc[a]),
      .s2_cand_up(s2_cand_up[a]),
      .s2_cand_inexact(s2_cand_inexact[a]),
      .s2_frac_trunc(s2_frac_trunc[a]),
      .s2_frac_up(s2_frac_up[a]),
      .s2_frac_inexact(s2_frac_inexact[a])
    );
  end

  // CHILD DECODERS
  // Each decoder takes child k*CHILDREN_PER_CYCLE + d in group k.
  logic [CHILDREN_PER_CYCLE-1:0][47:0]  child_q;
  logic [CHILDREN_PER_CYCLE-1:0][1:0]   child_kind;
  logic [CHILDREN_PER_CYCLE-1:0][107:0] child_bounds;

  always_comb begin
    child_q = '0;
    child_kind = '0;
    for (int k = 0; k < GROUPS; k++) begin
      for (int d = 0; d < CHILDREN_PER_CYCLE; d++) begin
        if (phase[k]) begin
          child_q[d] = child_q[d] | block[120 + 48*(k*CHILDREN_PER_CYCLE + d) +: 48];
          child_kind[d] = child_kind[d] | block[450 + 12*(k*CHILDREN_PER_CYCLE + d) +: 2];
        end
      end
    end
  end

  for (genvar d = 0; d < CHILDREN_PER_CYCLE; d++) begin : g_child
    nds_unpack_child u_child (
      .clk(clk),
      .q(child_q[d]),
      .kind(child_kind[d]),
      .s1_low_int(s1_low_int),
      .s1_frac_nz(s1_frac_nz),
      .s1_high_nz(s1_high_nz),
      .s1_big(s1_big),
      .s1_sign(s1_sign),
      .s2_sign(s2_sign),
      .s2_nan(s2_nan),
      .s2_inf(s2_inf),
      .s2_big(s2_big),
      .s2_exponent_zero(s2_exponent_zero),
      .s2_exponent_18(s2_exponent_18),
      .s2_orig_trunc(s2_orig_trunc),
      .s2_orig_up(s2_orig_up),
      .s2_orig_inexact(s2_orig_inexact),
      .s2_orig_zero(s2_orig_zero),
      .s2_high(s2_high),
      .s2_high_plus(s2_high_plus),
      .s2_high_minus(s2_high_minus),
      .s2_high_nz(s2_high_nz),
      .s2_high_minus_nz(s2_high_minus_nz),
      .s2_lz_high(s2_lz_high),
      .s2_lz_high_plus(s2_lz_high_plus),
      .s2_lz_high_minus(s2_lz_high_minus),
      .s2_frac_top0(s2_frac_top0),
      .s2_frac_top1(s2_frac_top1),
      .s2_frac_below(s2_frac_below),
      .s2_frac_nz(s2_frac_nz),
      .s2_cand_trunc(s2_cand_trunc),
      .s2_cand_up(s2_cand_up),
      .s2_cand_inexact(s2_cand_inexact),
      .s2_frac_trunc(s2_frac_trunc),
      .s2_frac_up(s2_frac_up),
      .s2_frac_inexact(s2_frac_inexact),
      .bounds(child_bounds[d])
    );
  end

  // NODE ASSEMBLY
  logic [647:0] node_bounds;
  logic [71:0]  node_fields;
  logic [31:0]  node_base;

  always_ff @(posedge clk) begin
    for (int k = 0; k < GROUPS; k++) begin
      for (int d = 0; d < CHILDREN_PER_CYCLE; d++) begin
        if (phase[k+1]) begin
          node_bounds[108*(k*CHILDREN_PER_CYCLE + d) +: 108] <= child_bounds[d];
        end
      end
    end
  end

  // The block register still holds this block while its last group is in stage 1.
  always_ff @(posedge clk) begin
    if (phase[GROUPS-1]) begin
      node_fields <= block[511:440];
      node_base <= block[439:408];
      out_node <= block_node;
      out_error <= block_error;
    end
  end

  assign out_data = {16'd0, node_base, node_fields, node_bounds};

endmodule
