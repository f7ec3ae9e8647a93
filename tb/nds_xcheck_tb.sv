// Four-state check that no control output of nds_top is unknown once both resets have acted.
`timescale 1ns/1ps
module nds_xcheck_tb;

  localparam real CLK_HALF_NS = 0.4715;
  localparam int  CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic clk_lite_en = 1'b0;
  logic rst_n = 1'b1;
  logic rst_lite_n = 1'b1;

  // READER PORTS
  logic [3:0]       req_valid;
  logic [3:0]       req_ready;
  logic [3:0][25:0] req_node;
  logic [3:0][7:0]  req_tag;
  logic [3:0]       rsp_valid;
  logic [3:0]       rsp_ready;
  logic [3:0][7:0]  rsp_tag;
  logic [3:0]       rsp_error;
  logic [767:0]     rsp_node [4];

  // AXI4 READ
  logic         axi_arvalid;
  logic [47:0]  axi_araddr;
  logic [3:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rready;

  // AXI4-LITE
  logic        lite_awvalid = 1'b0;
  logic        lite_awready;
  logic        lite_wvalid = 1'b0;
  logic        lite_wready;
  logic        lite_bvalid;
  logic [1:0]  lite_bresp;
  logic        lite_arvalid = 1'b0;
  logic        lite_arready;
  logic        lite_rvalid;
  logic [31:0] lite_rdata;
  logic [1:0]  lite_rresp;

  logic [527:0] tex_out;
  logic [103:0] scan_out;

  nds_top dut (
    .clk           (clk),
    .clk_lite_en   (clk_lite_en),
    .rst_n         (rst_n),
    .rst_lite_n    (rst_lite_n),
    .rd0_req_valid (req_valid[0]),
    .rd0_req_ready (req_ready[0]),
    .rd0_req_node  (req_node[0]),
    .rd0_req_tag   (req_tag[0]),
    .rd0_rsp_valid (rsp_valid[0]),
    .rd0_rsp_ready (rsp_ready[0]),
    .rd0_rsp_node  (rsp_node[0]),
    .rd0_rsp_tag   (rsp_tag[0]),
    .rd0_rsp_error (rsp_error[0]),
    .rd1_req_valid (req_valid[1]),
    .rd1_req_ready (req_ready[1]),
    .rd1_req_node  (req_node[1]),
    .rd1_req_tag   (req_tag[1]),
    .rd1_rsp_valid (rsp_valid[1]),
    .rd1_rsp_ready (rsp_ready[1]),
    .rd1_rsp_node  (rsp_node[1]),
    .rd1_rsp_tag   (rsp_tag[1]),
    .rd1_rsp_error (rsp_error[1]),
    .rd2_req_valid (req_valid[2]),
    .rd2_req_ready (req_ready[2]),
    .rd2_req_node  (req_node[2]),
    .rd2_req_tag   (req_tag[2]),
    .rd2_rsp_valid (rsp_valid[2]),
    .rd2_rsp_ready (rsp_ready[2]),
    .rd2_rsp_node  (rsp_node[2]),
    .rd2_rsp_tag   (rsp_tag[2]),
    .rd2_rsp_error (rsp_error[2]),
    .rd3_req_valid (req_valid[3]),
    .rd3_req_ready (req_ready[3]),
    .rd3_req_node  (req_node[3]),
    .rd3_req_tag   (req_tag[3]),
    .rd3_rsp_valid (rsp_valid[3]),
    .rd3_rsp_ready (rsp_ready[3]),
    .rd3_rsp_node  (rsp_node[3]),
    .rd3_rsp_tag   (rsp_tag[3]),
    .rd3_rsp_error (rsp_error[3]),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b0),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .axi_rdata     (256'd0),
    .axi_rid       (4'd0),
    .axi_rresp     (2'd0),
    .axi_rlast     (1'b0),
    .tex_in        (528'd0),
    .tex_out       (tex_out),
    .lite_awvalid  (lite_awvalid),
    .lite_awready  (lite_awready),
    .lite_awaddr   (12'h000),
    .lite_wvalid   (lite_wvalid),
    .lite_wready   (lite_wready),
    .lite_wdata    (32'h0000_0001),
    .lite_wstrb    (4'hF),
    .lite_bvalid   (lite_bvalid),
    .lite_bready   (1'b1),
    .lite_bresp    (lite_bresp),
    .lite_arvalid  (lite_arvalid),
    .lite_arready  (lite_arready),
    .lite_araddr   (12'h004),
    .lite_rvalid   (lite_rvalid),
    .lite_rready   (1'b1),
    .lite_rdata    (lite_rdata),
    .lite_rresp    (lite_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (104'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // clk_lite_en is high in the core cycle after each rising edge of the 530 MHz clock.
  always #(CLK_HALF_NS) clk = ~clk;

  always @(posedge clk)
    clk_lite_en <= #0.05 ~clk_lite_en;

  // CONTROL OUTPUTS
  function automatic logic [31:0] control_outputs();
    return {req_ready, rsp_valid, rsp_error, axi_arvalid, axi_rready, axi_arlen[0], axi_arsize[0], axi_arburst[0],
            lite_awready, lite_wready, lite_bvalid, lite_bresp, lite_arready, lite_rvalid, lite_rresp};
  endfunction

  int unknown_cycles = 0;

  // Each AXI4-Lite valid falls after its handshake.
  always @(posedge dut.lite_clk) begin
    if (lite_awvalid && lite_awready)
      lite_awvalid <= 1'b0;
    if (lite_wvalid && lite_wready)
      lite_wvalid <= 1'b0;
    if (lite_arvalid && lite_arready)
      lite_arvalid <= 1'b0;
  end

  initial begin
    req_valid = '0;
    req_node = '0;
    req_tag = '0;
    rsp_ready = '1;

    // RESET
    // Both resets are asserted after time 0 and held for 16 core cycles.
    #1;
    rst_n = 1'b0;
    rst_lite_n = 1'b0;
    repeat (16) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    rst_lite_n = 1'b1;
    repeat (12) @(posedge clk);

    // CHECK
    // Requests and one AXI4-Lite write and read follow, so the outputs are also checked while they move.
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(control_outputs())) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("XCHECK unknown control output at cycle %0d: %b", cycle, control_outputs());
      end
      req_valid <= (cycle >= 40 && cycle < 48) ? 4'hF : 4'h0;
      req_node <= {4{26'(cycle)}};
      req_tag <= {4{8'(cycle)}};
      if (cycle == 20) begin
        lite_awvalid <= 1'b1;
        lite_wvalid <= 1'b1;
      end
      if (cycle == 60)
        lite_arvalid <= 1'b1;
    end

    if (unknown_cycles != 0) begin
      $display("XCHECK FAIL: control outputs unknown in %0d of %0d cycles after reset", unknown_cycles, CHECK_CYCLES);
      $error("unknown control output after reset");
    end else
      $display("XCHECK PASS: no control output unknown in %0d cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
