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
  input  logic [47:32] base_high_next,   // base_active[47:32] + 1
  input  logic         ar_request,
  input  logic [3:0]   ar_request_id,
  input  logic [25:0]  ar_request_node,
  output logic         ar_take,          // request loaded at this edge
  output logic         ar_fire,          // AR transfer at the last edge

  // BEATS
  input  logic         r_open,           // RREADY for the edge after next
  output logic         r_ready,          // RREADY at the next edge
  output logic         r_ready_last,     // RREADY at the last edge
  output logic         r_waiting,        // RVALID at the last edge
  output logic         beat_valid,       // beat taken at the last edge
  output logic [3:0]   beat_id,
  output logic [255:0] beat_data,
  output logic [1:0]   beat_resp,
  output logic         next_beat_pair,   // the next beat is taken at the next edge with the same ID
  output logic         next_beat_bad,    // and carries an error response
  output logic         idle
);

  // READ ADDRESS
  // A new address is loaded only into an empty register, which still allows one burst every two cycles.
  logic        arready_q;
  logic        arvalid_q;
  logic [26:0] address_low;

  assign ar_take = ar_request & !axi_arvalid;

  // ARVALID must fall at the edge right after its handshake, so ARREADY reaches this flop through one gate.
  always_ff @(posedge clk) begin
    if (!rst_n)
      axi_arvalid <= 1'b0;
    else
      axi_arvalid <= ar_take | (axi_arvalid & !axi_arready);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      arready_q <= axi_arready;
      arvalid_q <= axi_arvalid;
    end
  end

  // ARID holds through the cycle after the handshake, because a new address loads only into an empty register.
  assign ar_fire = arvalid_q & arready_q;

  // The base is constant while entries are in flight, so its upper half plus one is kept ready and the adder
  // stops at bit 31.
  assign address_low = {1'b0, base_active[31:6]} + {1'b0, ar_request_node};

  always_ff @(posedge clk) begin
    if (ar_take) begin
      axi_araddr <= {address_low[26] ? base_high_next : base_active[47:32], address_low[25:0], 6'd0};
      axi_arid   <= ar_request_id;
    end
  end

  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;

  // READ DATA
  // The R channel is registered at the edge whatever RREADY, and RREADY comes from the fill bus sender.
  logic       rready_copy;   // drives the internal loads, so the port flop drives the port alone
  logic       rvalid_q;
  logic       rready_q;
  logic [3:0] pair_id;       // copy of beat_id for the pin compare alone, away from the tracker's fan-out

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready  <= 1'b0;
      rready_copy <= 1'b0;
      rvalid_q    <= 1'b0;
      rready_q    <= 1'b0;
    end else begin
      axi_rready  <= r_open;
      rready_copy <= r_open;
      rvalid_q    <= axi_rvalid;
      rready_q    <= rready_copy;
    end
  end

  always_ff @(posedge clk) begin
    beat_id   <= axi_rid;
    pair_id   <= axi_rid;
    beat_data <= axi_rdata;
    beat_resp <= axi_rresp;
  end

  assign beat_valid = rvalid_q & rready_q;
  assign r_ready = rready_copy;
  assign r_ready_last = rready_q;
  assign r_waiting = rvalid_q;

  // Timing exception to registered inputs: beat 0 must be on the fill bus at the edge that takes beat 1, with
  // the error flag of both beats, so RVALID, RID and RRESP reach the fill bus register through this cone.
  assign next_beat_pair = axi_rvalid & rready_copy & (axi_rid == pair_id);
  assign next_beat_bad = axi_rresp[1];

  assign idle = !axi_arvalid & !arvalid_q & !beat_valid;

endmodule
