module nds_tb_mem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  seed,
  input  logic         arvalid,
  output logic         arready,
  input  logic [47:0]  araddr,
  input  logic [3:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [3:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import nds_tb_pkg::*;

  // BURSTS IN FLIGHT, BY ID
  bit          busy [16];
  logic [25:0] burst_node [16];
  int          burst_beats [16];
  longint      burst_ar_edge [16];
  longint      burst_order [16];
  int          burst_code [16][2];
  longint      burst_beat0_edge [16];
  int          burst_record [16];
  longint      order_count;

  // OFFERED BEAT
  bit          offer_stray;
  int          offer_beat;
  int          third_id;
  bit          third_pending;

  // AR CHANNEL HISTORY
  bit          ar_waiting;
  logic [47:0] ar_addr_prev;
  logic [3:0]  ar_id_prev;

  bit          reset_prev;
  int          reset_edges;
  logic [63:0] rng;

  initial begin
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 0;
    reset_prev = 1;
    reset_edges = 0;
    ar_waiting = 0;
    third_pending = 0;
    order_count = 0;
    offer_stray = 0;
    offer_beat = 0;
    third_id = 0;
    ar_addr_prev = '0;
    ar_id_prev = '0;
    for (int id = 0; id < 16; id++) begin
      busy[id] = 0;
      burst_beats[id] = 0;
      burst_record[id] = 0;
    end
    #(1ps);
    rng = {32'hA71_0000, seed} | 64'd1;
  end

  function automatic void drop_all();
    for (int id = 0; id < 16; id++)
      busy[id] = 0;
    inflight = 0;
    bursts_half = 0;
    third_pending = 0;
  endfunction

  function automatic void capture_beat(logic [25:0] node, int kind, int id);
    status_error = 1;
    if (!beat_capture_valid) begin
      beat_capture_valid = 1;
      beat_capture_node = node;
      beat_capture_kind = kind;
      beat_capture_id = id;
    end
  endfunction

  function automatic void take_ar();
    logic [47:0] offset;
    logic [47:0] offset_next;
    logic [25:0] node;
    logic [7:0]  set;
    bit          at_next;
    if (arlen != 8'd1 || arsize != 3'd5 || arburst != 2'd1)
      fail($sformatf("AR with ARLEN %0d ARSIZE %0d ARBURST %0d", arlen, arsize, arburst));
    if (busy[arid])
      fail($sformatf("AR with ARID %0d, which is still in flight", arid));
    // While an invalidate is pending either base may be in use, so the one giving a node that a reader waits for is taken.
    offset = araddr - base_active;
    offset_next = araddr - base_next;
    at_next = 0;
    if (inv_pending && base_next != base_active && offset_next[5:0] == 0 && offset_next[47:32] == 0
        && node_waiting.exists(int'(offset_next[31:6])) && node_waiting[int'(offset_next[31:6])] > 0
        && !(offset[5:0] == 0 && offset[47:32] == 0 && node_waiting.exists(int'(offset[31:6]))
             && node_waiting[int'(offset[31:6])] > 0)) begin
      offset = offset_next;
      at_next = 1;
    end
    if (offset[5:0] != 0 || offset[47:32] != 0) begin
      fail($sformatf("ARADDR %h is not base %h plus 64 times a node", araddr, base_active));
      return;
    end
    node = offset[31:6];
    set = node[7:0];
    if (at_next) begin
      base_next_used = 1;
      if (!last_accept_of_node.exists(int'(node)) || last_accept_of_node[int'(node)] < inv_write_edge)
        fail($sformatf("AR for node %0h at the new base, for a request accepted before the invalidate", node));
    end else if (inv_pending && base_next_used)
      fail($sformatf("AR for node %0h at the old base after one at the new base", node));
    if (!node_waiting.exists(int'(node)) || node_waiting[int'(node)] <= 0)
      fail($sformatf("AR for node %0h, which no accepted request waits for", node));
    if (line_valid[set] && line_node[set] == node)
      fail($sformatf("AR for node %0h, whose block is valid in the line cache", node));
    for (int id = 0; id < 16; id++) begin
      if (busy[id] && burst_node[id][7:0] == set) begin
        if (burst_node[id] == node)
          fail($sformatf("second burst for node %0h while ID %0d reads it", node, id));
        else
          fail($sformatf("burst for node %0h while node %0h of the same line-cache set is in flight", node, burst_node[id]));
      end
    end
    line_valid[set] = 0;
    busy[arid] = 1;
    burst_node[arid] = node;
    burst_beats[arid] = 0;
    burst_ar_edge[arid] = cycle;
    burst_order[arid] = order_count;
    order_count++;
    burst_code[arid][0] = 0;
    burst_code[arid][1] = 0;
    if (error_plan_code.exists(int'(node))) begin
      if (error_plan_beat[int'(node)] != 1)
        burst_code[arid][0] = error_plan_code[int'(node)];
      if (error_plan_beat[int'(node)] != 0)
        burst_code[arid][1] = error_plan_code[int'(node)];
      if (error_plan_beat[int'(node)] == 2 && error_plan_code_beat1.exists(int'(node)))
        burst_code[arid][1] = error_plan_code_beat1[int'(node)];
      error_plan_code.delete(int'(node));
      error_plan_beat.delete(int'(node));
      error_plan_code_beat1.delete(int'(node));
    end
    ar_address[int'(node)] = araddr;
    ar_id[int'(node)] = arid;
    burst_record[arid] = burst_history.size();
    burst_history.push_back('{node: node, ar_edge: cycle, done_edge: -1, error: 0, back_to_back: 0});
    count_ar++;
    if (ar_of_node.exists(int'(node)))
      ar_of_node[int'(node)]++;
    else
      ar_of_node[int'(node)] = 1;
    inflight++;
    if (inflight > inflight_max)
      inflight_max = inflight;
  endfunction

  function automatic void take_beat();
    int          id;
    logic [25:0] node;
    bit          bad;
    id = int'(rid);
    if (r_accepted == 0)
      r_accept_first = cycle;
    r_accept_last = cycle;
    r_accepted++;
    if (offer_stray) begin
      count_stray++;
      capture_beat('0, 3, id);
      return;
    end
    node = burst_node[id];
    if (offer_beat == 0) begin
      burst_beat0_edge[id] = cycle;
      beat0_edge[int'(node)] = cycle;
      beat0_back_to_back[int'(node)] = 0;
    end else if (burst_beat0_edge[id] == cycle - 1) begin
      beat0_back_to_back[int'(node)] = 1;
      burst_history[burst_record[id]].back_to_back = 1;
    end
    if (burst_code[id][offer_beat] >= 2 && (offer_beat == 0 || burst_code[id][0] < 2)) begin
      bad_beat_edge[int'(node)] = cycle;
      capture_beat(node, burst_code[id][offer_beat] - 1, id);
    end
    burst_beats[id]++;
    if (burst_beats[id] < 2) begin
      bursts_half++;
      return;
    end
    bursts_half--;
    bad = burst_code[id][0] >= 2 || burst_code[id][1] >= 2;
    burst_history[burst_record[id]].done_edge = cycle;
    burst_history[burst_record[id]].error = bad;
    if (bad)
      count_axi_error++;
    else if (!inv_pending) begin
      line_valid[node[7:0]] = 1;
      line_node[node[7:0]] = node;
    end
    busy[id] = 0;
    inflight--;
    if (third_beat_request) begin
      third_beat_request = 0;
      third_pending = 1;
      third_id = id;
    end
  endfunction

  function automatic bit eligible(int id);
    if (!busy[id] || burst_beats[id] >= 2)
      return 0;
    if (cycle < burst_ar_edge[id] + longint'(r_latency))
      return 0;
    if (hold_node_until.exists(int'(burst_node[id])) && cycle < hold_node_until[int'(burst_node[id])])
      return 0;
    if (burst_beats[id] == 1 && hold_beat1_until.exists(int'(burst_node[id])) && cycle < hold_beat1_until[int'(burst_node[id])])
      return 0;
    return 1;
  endfunction

  function automatic int pick_burst();
    int     chosen;
    int     count;
    longint oldest;
    chosen = -1;
    if (r_order == R_IN_ORDER) begin
      oldest = -1;
      for (int id = 0; id < 16; id++) begin
        if (busy[id] && burst_beats[id] < 2 && (oldest < 0 || burst_order[id] < oldest)) begin
          oldest = burst_order[id];
          chosen = id;
        end
      end
      if (chosen >= 0 && !eligible(chosen))
        chosen = -1;
      return chosen;
    end
    if (r_order == R_ANY_ORDER) begin
      for (int id = 0; id < 16; id++) begin
        if (busy[id] && burst_beats[id] == 1)
          return eligible(id) ? id : -1;
      end
    end
    count = 0;
    for (int id = 0; id < 16; id++) begin
      if (eligible(id)) begin
        count++;
        if (rand_below(rng, count) == 0)
          chosen = id;
      end
    end
    return chosen;
  endfunction

  function automatic void offer_next();
    int          id;
    logic [511:0] block;
    int          code;
    rvalid <= 0;
    rdata <= {8{32'(rng_step(rng))}};
    rid <= 4'(rng_step(rng));
    rresp <= 2'(rng_step(rng));
    rlast <= 1'(rng_step(rng));
    offer_stray = 0;
    if (third_pending) begin
      third_pending = 0;
      offer_stray = 1;
      rvalid <= 1;
      rid <= 4'(third_id);
      rresp <= 2'd0;
      rlast <= 1;
      return;
    end
    if (stray_requests > 0 && inflight == 0 && !arvalid) begin
      stray_requests--;
      offer_stray = 1;
      rvalid <= 1;
      rresp <= 2'd0;
      return;
    end
    if (r_hold_all || cycle < r_hold_until_edge)
      return;
    if (rand_below(rng, 100) < r_gap_percent)
      return;
    id = pick_burst();
    if (id < 0)
      return;
    offer_beat = burst_beats[id];
    block = node_block(burst_node[id]);
    code = burst_code[id][offer_beat];
    rvalid <= 1;
    rid <= 4'(id);
    rlast <= offer_beat == 1;
    if (code >= 2)
      rresp <= 2'(code);
    else begin
      rdata <= block[256 * offer_beat +: 256];
      rresp <= rand_below(rng, 100) < exokay_percent ? 2'd1 : 2'd0;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!reset_prev)
        drop_all();
      else if (reset_edges >= 1) begin
        if (arvalid !== 1'b0)
          fail("axi_arvalid not 0 during core reset");
        if (rready !== 1'b0)
          fail("axi_rready not 0 during core reset");
      end
      reset_prev = 1;
      reset_edges++;
      ar_waiting = 0;
      arready <= 0;
      rvalid <= 0;
    end else begin
      reset_prev = 0;
      reset_edges = 0;
      if ($isunknown(arvalid) || $isunknown(rready))
        fail("unknown axi_arvalid or axi_rready");

      // AR CHANNEL
      if (ar_waiting && (arvalid !== 1'b1 || araddr !== ar_addr_prev || arid !== ar_id_prev))
        fail("AR withdrawn or changed before axi_arready");
      if (arvalid && arready)
        take_ar();
      ar_waiting = arvalid && !arready;
      ar_addr_prev = araddr;
      ar_id_prev = arid;

      // R CHANNEL
      if (rvalid && rready)
        take_beat();
      else if (rvalid && r_accepted > 0)
        r_stalled++;
      if (!rvalid || rready)
        offer_next();

      if (ar_hold)
        arready <= 0;
      else
        arready <= rand_below(rng, 100) < ar_percent;
    end
  end

endmodule
