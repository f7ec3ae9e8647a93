// AXI4 read master: address register, R input register and RREADY.
module nds_axi_rd (
  input  logic         clk,
  input  logic         rst_n,

  // AXI4 READ ADDRESS
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [47:0]  axi_araddr,
  output logic [3:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,

  // AXI4 READ DATA
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [3:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // ADDRESS REQUESTS
  input  logic [47:6]  base_active,
  input  logic         ar_request,
  input  logic [3:0]   ar_request_id,
  input  logic [25:0]  ar_request_node,
  output logic         ar_take,        // request loaded at this edge
  output logic         ar_fire,        // AR transfer at this edge

  // BEATS
  input  logic         r_stop,
  input  logic [15:0]  first_beat_open, // ID whose beat 0 is still to come
  output logic         r_ready,        // copy of axi_rready
  output logic         beat_valid,
  output logic [3:0]   beat_id,
  output logic [255:0] beat_data,
  output logic [1:0]   beat_resp,
  output logic         next_beat_pair, // the next beat is taken at this edge, same ID, good response
  output logic         idle
);

  logic r_accept;

  // READ ADDRESS
  // A new address is loaded only into an empty register, which still allows one burst every two cycles.
  assign ar_take = ar_request & !axi_arvalid;
  assign ar_fire = axi_arvalid & axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      axi_arvalid <= 1'b0;
    else if (ar_take)
      axi_arvalid <= 1'b1;
    else if (axi_arready)
      axi_arvalid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (ar_take) begin
      axi_araddr <= {base_active + 42'(ar_request_node), 6'd0};
      axi_arid   <= ar_request_id;
    end
  end

  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;

  // READ DATA
  // RREADY follows RVALID a cycle later, so it never rises without a beat waiting and can be held off by r_stop.
  // A beat 0 taken at this edge keeps RREADY up for one more cycle, so that a stop lands between bursts and
  // a burst in order still goes straight to the fill bus. The extra cycle is not given twice in a row.
  logic first_beat_taken;
  logic keep_open;
  logic rready_next;
  logic rready_copy;   // drives the internal loads, so the port flop drives the port alone

  assign r_accept = axi_rvalid & rready_copy;
  assign first_beat_taken = r_accept & first_beat_open[axi_rid] & !(beat_valid & (beat_id == axi_rid));
  assign rready_next = axi_rvalid & (!r_stop | (first_beat_taken & !keep_open));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready  <= 1'b0;
      rready_copy <= 1'b0;
      beat_valid  <= 1'b0;
      keep_open   <= 1'b0;
    end else begin
      axi_rready  <= rready_next;
      rready_copy <= rready_next;
      beat_valid  <= axi_rvalid & rready_copy;
      keep_open   <= first_beat_taken & !keep_open & r_stop;
    end
  end

  // The beat register loads whenever RREADY is high, so the RVALID pin only reaches beat_valid.
  always_ff @(posedge clk) begin
    if (rready_copy) begin
      beat_id   <= axi_rid;
      beat_data <= axi_rdata;
      beat_resp <= axi_rresp;
    end
  end

  // The forward decision needs to know in this cycle whether beat 1 follows beat 0 at the next edge,
  // so the R channel's valid, ID and response reach the fill bus register through this small cone.
  assign next_beat_pair = r_accept & (axi_rid == beat_id) & !axi_rresp[1];

  assign r_ready = rready_copy;

  assign idle = !axi_arvalid & !beat_valid;

endmodule
