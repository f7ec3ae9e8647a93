// Two-stage reset synchronizer with the test-mode bypass of its output.
module nds_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic functional;

  // These two flops stay off the scan chains, so shifting never resets a domain.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // BYPASS
  // The select is built from kit cells, so that synthesis cannot add a term in which the port's reset meets
  // the synchronized one. With such a term, test_mode held at 0 no longer keeps the raw reset off the logic.
  INVx1_ASAP7_75t_R u_functional (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional),
    .B2 (stage2),
    .Y  (rst_out_n)
  );

endmodule
