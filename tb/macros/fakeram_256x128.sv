// Behavioural model of the fakeram_256x128 single-port SRAM macro.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic          we_in,
  input  logic [127:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [127:0] mem [256];

  // A write leaves the read port unchanged, so read data is only used in the cycle after a read.
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
