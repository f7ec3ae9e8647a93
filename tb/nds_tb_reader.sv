module nds_tb_reader #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  seed,
  input  logic         direct_reset,         // test_mode: the reset is not synchronized
  output logic         req_valid,
  input  logic         req_ready,
  output logic [25:0]  req_node,
  output logic [7:0]   req_tag,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [767:0] rsp_node,
  input  logic [7:0]   rsp_tag,
  input  logic         rsp_error
);

  import nds_tb_pkg::*;

  // TAGS IN FLIGHT
  bit          tag_busy [256];
  logic [25:0] tag_node [256];
  longint      tag_edge [256];
  int          tag_expect [256];
  bit          tag_window [256];
  bit          tag_limit [256];
  logic [7:0]  next_tag;

  // OFFERED REQUEST
  bit          offer_valid;
  read_cmd_t   offer;

  // RESPONSE HELD BY A STALL
  bit          held;
  logic [767:0] held_node;
  logic [7:0]  held_tag;
  logic        held_error;

  // RESET TRACKING
  bit          reset_prev;
  bit          ready_after_release;
  int          reset_edges;
  logic [63:0] rng;

  initial begin
    req_valid = 0;
    req_node = '0;
    req_tag = '0;
    rsp_ready = 0;
    next_tag = '0;
    offer_valid = 0;
    held = 0;
    reset_prev = 1;
    ready_after_release = 0;
    reset_edges = 0;
    held_node = '0;
    held_tag = '0;
    held_error = 0;
    for (int tag = 0; tag < 256; tag++) begin
      tag_busy[tag] = 0;
      tag_window[tag] = 0;
      tag_limit[tag] = 0;
    end
    #(1ps);
    rng = {seed, 32'h5EED_0000 + 32'(PORT)} | 64'd1;
  end

  function automatic void drop_all();
    for (int tag = 0; tag < 256; tag++) begin
      if (tag_busy[tag]) begin
        tag_busy[tag] = 0;
        node_waiting[int'(tag_node[tag])]--;
      end
    end
    for (int set = 0; set < 64; set++)
      set_waiting[PORT][set] = 0;
    outstanding[PORT] = 0;
    held = 0;
  endfunction

  function automatic bit tag_available(output logic [7:0] tag);
    for (int step = 0; step < 256; step++) begin
      tag = next_tag + 8'(step);
      if (!tag_busy[tag])
        return 1;
    end
    return 0;
  endfunction

  function automatic void check_response(logic [7:0] tag);
    logic [25:0]  node;
    logic [767:0] expected;
    node = tag_node[tag];
    expected = node_decoded(node);
    if (rsp_error) begin
      if (rsp_node != '0)
        fail($sformatf("port %0d tag %0d node %0h: error response with nonzero node data", PORT, tag, node));
      if (tag_expect[tag] == EXPECT_DATA)
        fail($sformatf("port %0d tag %0d node %0h: error response, expected data", PORT, tag, node));
      else if (tag_expect[tag] == EXPECT_ANY) begin
        if (!error_explained(node, tag_edge[tag], cycle)) begin
          fail($sformatf("port %0d tag %0d node %0h: error response for a request accepted at edge %0d, which no AXI error of the node explains",
                         PORT, tag, node, tag_edge[tag]));
          foreach (burst_history[index])
            if (burst_history[index].node == node)
              $display("  burst of node %0h: AR at edge %0d, ended at edge %0d, error %0d", node, burst_history[index].ar_edge,
                       burst_history[index].done_edge, burst_history[index].error);
        end
      end
      count_rsp_error++;
    end else begin
      if (tag_expect[tag] == EXPECT_ERROR)
        fail($sformatf("port %0d tag %0d node %0h: data response, expected an error", PORT, tag, node));
      if (rsp_node !== expected)
        fail($sformatf("port %0d tag %0d node %0h: wrong node data\n  got      %h\n  expected %h", PORT, tag, node,
                       rsp_node, expected));
      count_rsp_data++;
    end
  endfunction

  always @(posedge clk) begin
    logic [7:0] tag;
    int         latency;
    int         wake;

    // RESET
    if (!rst_n) begin
      if (!reset_prev)
        drop_all();
      else if (reset_edges >= 1) begin
        if (req_ready !== 1'b0)
          fail($sformatf("port %0d: req_ready not 0 during core reset", PORT));
        if (rsp_valid !== 1'b0)
          fail($sformatf("port %0d: rsp_valid not 0 during core reset", PORT));
      end
      reset_prev = 1;
      reset_edges++;
      ready_after_release = 0;
    end else begin
      reset_edges = 0;
      reset_prev = 0;

      // READY AFTER RELEASE
      if (cycle - core_reset_release < 2 && !direct_reset && req_ready !== 1'b0)
        fail($sformatf("port %0d: req_ready sampled 1 at edge %0d after core reset release", PORT, cycle - core_reset_release));
      if (req_ready === 1'b1)
        ready_after_release = 1;
      if (cycle - core_reset_release == 8 && !ready_after_release && reg_ctrl[0] && !inv_pending)
        fail($sformatf("port %0d: req_ready still 0 eight edges after core reset release", PORT));
      if ($isunknown(req_ready) || $isunknown(rsp_valid))
        fail($sformatf("port %0d: unknown req_ready or rsp_valid", PORT));

      // CLOSED PORT
      if (forbid_accept && cycle >= forbid_from && req_ready === 1'b1)
        fail($sformatf("port %0d: req_ready 1 with CTRL.ENABLE 0", PORT));
      if (closed_manual && cycle >= closed_from && req_ready === 1'b1)
        fail($sformatf("port %0d: req_ready 1 while an invalidate is pending", PORT));

      // REQUEST ACCEPTED
      if (req_valid && req_ready) begin
        if (forbid_accept && cycle >= forbid_from)
          fail($sformatf("port %0d: request accepted with CTRL.ENABLE 0", PORT));
        if (closed_manual && cycle >= closed_from)
          fail($sformatf("port %0d: request accepted while an invalidate is pending", PORT));
        last_accept_of_node[int'(req_node)] = cycle;
        accept_history.push_back(cycle);
        if (accept_history.size() > 512)
          void'(accept_history.pop_front());
        tag_busy[req_tag] = 1;
        tag_node[req_tag] = req_node;
        tag_edge[req_tag] = cycle;
        tag_expect[req_tag] = offer.expect_kind;
        tag_window[req_tag] = window_open;
        tag_limit[req_tag] = hit_latency_limit_check != 0;
        if (node_waiting.exists(int'(req_node)))
          node_waiting[int'(req_node)]++;
        else
          node_waiting[int'(req_node)] = 1;
        if (set_waiting[PORT][req_node[5:0]] > 0)
          shared_set_accepts++;
        set_waiting[PORT][req_node[5:0]]++;
        outstanding[PORT]++;
        accepted[PORT]++;
        count_reads++;
        last_accept_edge[PORT] = cycle;
        offer_valid = 0;
      end

      // RESPONSE
      if (rsp_valid) begin
        if (held && (rsp_node !== held_node || rsp_tag !== held_tag || rsp_error !== held_error))
          fail($sformatf("port %0d: response changed while rsp_ready was low", PORT));
        if (!held) begin
          if (!tag_busy[rsp_tag])
            fail($sformatf("port %0d: response with tag %0d, which no request in flight carries", PORT, rsp_tag));
          else begin
            latency = int'(cycle - tag_edge[rsp_tag]);
            if (tag_window[rsp_tag] && latency > window_latency_max)
              window_latency_max = latency;
            if (tag_limit[rsp_tag] && latency > 5)
              fail($sformatf("port %0d tag %0d node %0h: hit latency %0d, limit 5", PORT, rsp_tag, tag_node[rsp_tag], latency));
            if (wake_measure && beat0_edge.exists(int'(tag_node[rsp_tag])) && beat0_back_to_back[int'(tag_node[rsp_tag])]
                && tag_edge[rsp_tag] < beat0_edge[int'(tag_node[rsp_tag])]) begin
              wake = int'(cycle - beat0_edge[int'(tag_node[rsp_tag])] - 2);
              wake_samples++;
              if (wake > wake_max)
                wake_max = wake;
              if (wake > WAKE_LIMIT)
                wake_over_limit++;
            end
            if (!first_rsp_edge[PORT].exists(int'(tag_node[rsp_tag])))
              first_rsp_edge[PORT][int'(tag_node[rsp_tag])] = cycle;
            last_rsp_edge[PORT][int'(tag_node[rsp_tag])] = cycle;
          end
        end
        if (rsp_ready) begin
          if (tag_busy[rsp_tag]) begin
            check_response(rsp_tag);
            if (response_log_on)
              response_log[PORT].push_back('{taken: cycle, node: tag_node[rsp_tag], accepted: tag_edge[rsp_tag],
                                             error: rsp_error});
            tag_busy[rsp_tag] = 0;
            node_waiting[int'(tag_node[rsp_tag])]--;
            set_waiting[PORT][tag_node[rsp_tag][5:0]]--;
            outstanding[PORT]--;
            responded[PORT]++;
            if (window_open)
              window_responses++;
          end
          held = 0;
        end else begin
          held = 1;
          held_node = rsp_node;
          held_tag = rsp_tag;
          held_error = rsp_error;
        end
      end else begin
        if (held)
          fail($sformatf("port %0d: rsp_valid fell before rsp_ready", PORT));
        held = 0;
      end
    end

    // NEXT REQUEST
    if (!offer_valid && read_queue[PORT].size() > 0) begin
      if (read_queue[PORT][0].at <= cycle && cycle >= last_accept_edge[PORT] + longint'(read_queue[PORT][0].gap)
          && tag_available(tag)) begin
        offer = read_queue[PORT].pop_front();
        offer_valid = 1;
        req_tag <= tag;
        req_node <= offer.node;
        next_tag = tag + 8'd1;
      end
    end
    if (offer_valid)
      req_valid <= 1;
    else begin
      req_valid <= 0;
      req_node <= 26'(rng_step(rng));
      req_tag <= 8'(rng_step(rng));
    end

    // RESPONSE READY
    rsp_ready <= rand_below(rng, 100) < ready_percent[PORT];
  end

endmodule
