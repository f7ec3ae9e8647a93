// Behavioural model of the fakeram7_64x21 single-port SRAM macro.
module fakeram7_64x21 (
  output logic [20:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic          we_in,
  input  logic [20:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [20:0] mem [64];

  // A write leaves the read port unchanged, so read data is only used in the cycle after a read.
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
