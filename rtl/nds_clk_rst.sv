// Lite clock gate, the two reset synchronizers and the test-mode reset bypass.
module nds_clk_rst (
  input  logic clk,
  input  logic clk_lite_en,
  input  logic rst_n,
  input  logic rst_lite_n,
  input  logic scan_en,
  input  logic test_mode,
  output logic lite_clk,
  output logic core_rst_n,
  output logic lite_rst_n
);

  logic lite_enable;   // no reset, so a reset never stops lite_clk

  // LITE CLOCK
  always_ff @(posedge clk) begin
    lite_enable <= clk_lite_en;
  end

  nds_icg u_lite_gate (
    .clk         (clk),
    .enable      (lite_enable),
    .test_enable (scan_en),
    .gated_clk   (lite_clk)
  );

  // RESET SYNCHRONIZERS
  // In test mode the logic takes its reset from the ports, so shifting never resets a domain.
  nds_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  nds_sync u_lite_sync (
    .clk       (lite_clk),
    .rst_in_n  (rst_lite_n),
    .test_mode (test_mode),
    .rst_out_n (lite_rst_n)
  );

endmodule
