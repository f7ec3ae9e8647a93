// One register stage of the texture return bus.
module nds_tex_stage (
  input  logic         clk,
  input  logic [527:0] data_in,
  output logic [527:0] data_out
);

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
