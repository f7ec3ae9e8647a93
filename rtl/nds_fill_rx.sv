// Fill bus input registers holding one two-beat block for the unpacker.
module nds_fill_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FILL BUS
  input  logic         fill_valid,
  input  logic         fill_beat,
  input  logic [25:0]  fill_node,
  input  logic [255:0] fill_data,
  input  logic         fill_error,

  // BLOCK TO THE UNPACKER
  output logic         block_valid,
  output logic [511:0] block_data,
  output logic [25:0]  block_node,
  output logic         block_error,

  output logic         empty
);

  logic         beat0_load;
  logic         beat1_load;
  logic         beat0_clock;
  logic         beat1_clock;
  logic         beat0_held;
  logic [255:0] beat0_data;
  logic [255:0] beat1_data;
  logic [25:0]  node_q;
  logic         error_q;

  assign beat0_load = fill_valid & !fill_beat;
  assign beat1_load = fill_valid & fill_beat;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat0_held  <= 1'b0;
      block_valid <= 1'b0;
    end else begin
      beat0_held  <= beat0_load | (beat0_held & !beat1_load);
      block_valid <= beat1_load;
    end
  end

  // Node and error are taken from beat 0, and an error on beat 1 is added in case the two differ.
  always_ff @(posedge clk) begin
    if (beat0_load) begin
      node_q  <= fill_node;
      error_q <= fill_error;
    end else if (beat1_load) begin
      error_q <= error_q | fill_error;
    end
  end

  // BEAT REGISTERS
  nds_icg u_icg_beat0 (
    .clk         (clk),
    .enable      (beat0_load),
    .test_enable (scan_en),
    .gated_clk   (beat0_clock)
  );

  nds_icg u_icg_beat1 (
    .clk         (clk),
    .enable      (beat1_load),
    .test_enable (scan_en),
    .gated_clk   (beat1_clock)
  );

  always_ff @(posedge beat0_clock) begin
    beat0_data <= fill_data;
  end

  always_ff @(posedge beat1_clock) begin
    beat1_data <= fill_data;
  end

  assign block_data  = {beat1_data, beat0_data};
  assign block_node  = node_q;
  assign block_error = error_q;

  assign empty = !beat0_held & !block_valid;

  // ASSERTIONS
  a_beat_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !beat1_load || beat0_held);
  a_beat_pair  : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !beat0_held || beat1_load);

endmodule
