package nds_tb_pkg;

  localparam int PORTS = 4;
  localparam int VECTORS = 2048;
  localparam int TRACKER_ENTRIES = 16;

  // CSR OFFSETS
  localparam logic [11:0] CTRL           = 12'h000;
  localparam logic [11:0] STATUS         = 12'h004;
  localparam logic [11:0] BASE_LO        = 12'h008;
  localparam logic [11:0] BASE_HI        = 12'h00C;
  localparam logic [11:0] ERR_NODE       = 12'h010;
  localparam logic [11:0] ERR_ID         = 12'h014;
  localparam logic [11:0] CNT_READS      = 12'h020;
  localparam logic [11:0] CNT_HITS       = 12'h024;
  localparam logic [11:0] CNT_MISSES     = 12'h028;
  localparam logic [11:0] CNT_LINE_HITS  = 12'h02C;
  localparam logic [11:0] CNT_AXI_READS  = 12'h030;
  localparam logic [11:0] CNT_FILLS      = 12'h034;
  localparam logic [11:0] CNT_AXI_ERRORS = 12'h038;
  localparam logic [11:0] CNT_STRAY      = 12'h03C;
  localparam logic [11:0] CNT_REPLAYS    = 12'h040;
  localparam int          COUNTERS       = 9;   // CNT_READS to CNT_REPLAYS

  // EXPECTED RESPONSE KINDS
  localparam int EXPECT_ANY   = 0;   // data, or an error if an error burst of the node justifies it
  localparam int EXPECT_DATA  = 1;
  localparam int EXPECT_ERROR = 2;

  // R CHANNEL ORDERS
  localparam int R_IN_ORDER   = 0;   // bursts in AR order, beats back to back
  localparam int R_ANY_ORDER  = 1;   // whole bursts in random order
  localparam int R_INTERLEAVE = 2;   // every beat from a random burst

  typedef struct {
    logic [25:0] node;
    longint      ar_edge;
    longint      done_edge;          // -1 until both beats arrived
    bit          error;
    bit          back_to_back;       // beat 1 taken at the edge after beat 0
  } burst_record_t;

  typedef struct {
    logic [25:0] node;
    longint      at;                 // earliest edge at which the request is offered
    int          gap;                // idle edges after the previous acceptance
    int          expect_kind;
  } read_cmd_t;

  // VECTORS
  logic [511:0] block_rom [VECTORS];
  logic [767:0] node_rom [VECTORS];

  // RUN STATE
  longint cycle;                     // index of the current rising edge of clk
  int     errors;
  longint core_reset_release;        // first edge after rst_n rose
  logic [63:0] sequence_rng;
  bit     node_used [int];           // nodes already given out in this run
  int     block_owner [int];         // vector line -> node mapped onto it

  // READER CONTROL
  read_cmd_t read_queue [PORTS][$];
  int     ready_percent [PORTS];
  bit     window_open;
  bit     forbid_accept;
  longint forbid_from;

  // READER RESULTS
  int     outstanding [PORTS];
  longint accepted [PORTS];
  longint responded [PORTS];
  int     node_waiting [int];        // node -> accepted requests without a response
  longint count_reads;               // since the last core reset
  longint count_rsp_data;
  longint count_rsp_error;
  longint window_responses;
  int     window_latency_max;
  longint window_first_edge;
  // A read parks on a decoding line or with no line only while another read of its partition set is in flight on its
  // port. Without such a read since the last idle snapshot, CNT_REPLAYS grows exactly as CNT_MISSES does.
  int     set_waiting [PORTS][64];   // port, node[5:0] -> accepted requests without a response
  longint shared_set_accepts;        // since the last snapshot
  bit     replay_snapshot_valid;
  logic [31:0] snapshot_misses;
  logic [31:0] snapshot_replays;
  // Fill-to-wake limit and the fill bus's block spacing, both set by the unpacker's children per cycle.
  localparam int WAKE_LIMIT = (nds_pkg::CHILDREN_PER_CYCLE == 2) ? 12 : 11;
  localparam int BLOCK_SPACING = (nds_pkg::CHILDREN_PER_CYCLE == 2) ? 3 : 2;
  // Edges after its last beat within which the block of a split burst, an error block included, starts on the fill bus.
  localparam int SPLIT_BLOCK_WAIT = 196;

  bit     wake_measure;
  int     wake_max;
  int     wake_samples;
  int     wake_over_limit;
  longint last_accept_edge [PORTS];
  longint last_accept_of_node [int];   // node -> last acceptance edge on any port
  bit     closed_manual;             // acceptances at or after closed_from fail while set
  longint closed_from;
  longint accept_history [$];        // edges of recent acceptances on any port
  longint inv_close_edge;            // first edge at which the ports are closed for the pending invalidate
  longint last_rsp_edge [PORTS][int];   // node -> edge of its last response on the port
  longint first_rsp_edge [PORTS][int];
  int     hit_latency_limit_check;   // 1: every response must come within 5 edges

  // RESPONSE LOG, IN THE ORDER OF EACH PORT
  typedef struct {
    longint      taken;             // edge of the handshake
    logic [25:0] node;
    longint      accepted;
    bit          error;
  } response_record_t;

  bit               response_log_on;
  response_record_t response_log [PORTS][$];

  // PARTITION IDLE CHECKS
  int     idle_checkers = 0;         // partitions watched by nds_tb_idle_check
  longint idle_reports;              // edges at which a partition's ctl_idle was sampled 1
  longint hold_with_ready;           // holds that reached a partition with its rd_req_ready at 1
  longint hold_slips;                // requests accepted at the last edge at which the hold allows it

  // MEMORY CONTROL
  int     ar_percent;
  bit     ar_hold;
  int     r_order;
  int     r_gap_percent;
  int     r_latency;
  bit     r_hold_all;                // no beat at all while set
  longint r_hold_until_edge;         // no beat before this edge
  int     exokay_percent;            // good beats sent with RRESP EXOKAY
  longint hold_node_until [int];     // node -> no beat of its burst before this edge
  int     error_plan_code [int];     // node -> RRESP of the next burst's bad beat
  int     error_plan_beat [int];     // node -> beat that carries it (0, 1, or 2 for both)
  int     error_plan_code_beat1 [int];   // node -> RRESP of beat 1 when both beats are bad and the codes differ
  longint hold_beat1_until [int];    // node -> beat 1 of its burst not before this edge
  int     stray_requests;            // beats to send with an ID that has no burst in flight
  bit     third_beat_request;        // send a third beat right after the next burst ends

  // MEMORY RESULTS
  longint count_ar;                  // since the last core reset
  longint count_axi_error;
  longint count_stray;
  int     inflight;
  int     inflight_max;
  int     bursts_half;               // bursts with beat 0 taken and beat 1 not
  int     ar_of_node [int];          // node -> AR transfers in this run
  longint beat0_edge [int];          // node -> edge that accepted beat 0 of its last burst
  longint bad_beat_edge [int];       // node -> edge that accepted the first bad beat of its last error burst
  logic [47:0] ar_address [int];     // node -> ARADDR of its last burst
  logic [3:0]  ar_id [int];          // node -> ARID of its last burst
  bit     beat0_back_to_back [int];
  burst_record_t burst_history [$];
  longint r_accept_first;
  longint r_accept_last;
  longint r_accepted;
  longint r_stalled;                 // edges with a beat offered and RREADY low

  // EXPECTED ERROR CAPTURE, TAKEN AT THE FIRST BAD BEAT
  bit          status_error;
  bit          beat_capture_valid;
  logic [25:0] beat_capture_node;
  int          beat_capture_kind;
  int          beat_capture_id;
  longint      capture_first_read;   // fewest edges between a bad beat and an ERR_NODE read that saw it

  // LINE CACHE, BASE AND CSR MODEL
  bit          line_valid [256];
  logic [25:0] line_node [256];
  bit          inv_pending;
  longint      inv_write_edge;
  logic [47:0] base_active;
  logic [47:0] base_next;
  bit          base_next_used;
  logic [31:0] reg_ctrl;
  logic [31:0] reg_base_lo;
  logic [31:0] reg_base_hi;

  // COMMON FUNCTIONS

  function automatic void fail(string text);
    errors++;
    $display("ERROR edge %0d: %s", cycle, text);
    if (errors >= 60) begin
      $display("BENCH FAIL (stopped after %0d errors)", errors);
      $fatal(1, "stopped after %0d errors", errors);
    end
  endfunction

  function automatic logic [63:0] rng_step(inout logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int unsigned rand_below(inout logic [63:0] state, input int unsigned limit);
    logic [63:0] value;
    value = rng_step(state);
    return int'(value[47:16] % limit);
  endfunction

  function automatic int node_line(logic [25:0] node);
    logic [31:0] mixed;
    mixed = {6'd0, node} ^ ({6'd0, node} >> 13);
    mixed = mixed * 32'h9E37_79B1;
    return int'(mixed[31:21]);
  endfunction

  function automatic logic [511:0] node_block(logic [25:0] node);
    return block_rom[node_line(node)];
  endfunction

  function automatic logic [767:0] node_decoded(logic [25:0] node);
    return node_rom[node_line(node)];
  endfunction

  // A node is usable when no other node of this run maps onto its vector line, so a wrong node is seen as wrong data.
  function automatic bit node_free(logic [25:0] node);
    int line;
    line = node_line(node);
    if (node_used.exists(int'(node)))
      return 0;
    if (block_owner.exists(line))
      return 0;
    return 1;
  endfunction

  function automatic void node_take(logic [25:0] node);
    node_used[int'(node)] = 1;
    block_owner[node_line(node)] = int'(node);
  endfunction

  // Fresh node whose bits under mask equal value.
  function automatic logic [25:0] fresh_node(logic [25:0] mask, logic [25:0] value);
    logic [25:0] node;
    for (int attempt = 0; attempt < 100000; attempt++) begin
      node = 26'(rng_step(sequence_rng));
      node = (node & ~mask) | (value & mask);
      if (node_free(node)) begin
        node_take(node);
        return node;
      end
    end
    fail("no fresh node left for the mask");
    return '0;
  endfunction

  // An error response is explained by an error burst of the node whose block could still reach the reader. A miss merges
  // into the burst's entry only until its block starts on the fill bus: at once for a burst taken back to back, within
  // SPLIT_BLOCK_WAIT edges of the last beat for a split one, and in any case before the node's next burst starts. A read
  // accepted up to the fill-to-wake limit after that start can still park on its partition's decoding line and be woken
  // with the error.
  function automatic bit error_explained(logic [25:0] node, longint accepted_at, longint responded_at);
    longint block_start;
    longint window_end;
    foreach (burst_history[index]) begin
      if (burst_history[index].node != node || !burst_history[index].error || burst_history[index].done_edge < 0)
        continue;
      if (burst_history[index].done_edge > responded_at)
        continue;
      block_start = burst_history[index].done_edge;
      if (!burst_history[index].back_to_back)
        block_start += SPLIT_BLOCK_WAIT;
      for (int later = index + 1; later < burst_history.size(); later++) begin
        if (burst_history[later].node == node) begin
          if (burst_history[later].ar_edge < block_start)
            block_start = burst_history[later].ar_edge;
          break;
        end
      end
      window_end = block_start + 1 + WAKE_LIMIT;
      if (accepted_at < window_end)
        return 1;
    end
    return 0;
  endfunction

  function automatic void push_read(int port, logic [25:0] node, longint at, int gap, int expect_kind);
    read_cmd_t command;
    command.node = node;
    command.at = at;
    command.gap = gap;
    command.expect_kind = expect_kind;
    read_queue[port].push_back(command);
  endfunction

  function automatic int queued_reads();
    int total;
    total = 0;
    for (int port = 0; port < PORTS; port++)
      total += read_queue[port].size() + outstanding[port];
    return total;
  endfunction

  function automatic void clear_line_model();
    for (int set = 0; set < 256; set++)
      line_valid[set] = 0;
  endfunction

  function automatic logic [47:0] base_register();
    return {reg_base_hi[15:0], reg_base_lo[31:6], 6'd0};
  endfunction

  // Every variable gets its start value here, so a simulator that fills the bench with random values changes nothing.
  function automatic void init_state();
    cycle = -1;
    errors = 0;
    core_reset_release = 64'd1 << 40;
    for (int port = 0; port < PORTS; port++) begin
      ready_percent[port] = 100;
      outstanding[port] = 0;
      accepted[port] = 0;
      responded[port] = 0;
      last_accept_edge[port] = 0;
      for (int set = 0; set < 64; set++)
        set_waiting[port][set] = 0;
    end
    shared_set_accepts = 0;
    replay_snapshot_valid = 1;
    snapshot_misses = '0;
    snapshot_replays = '0;
    window_open = 0;
    forbid_accept = 1;
    forbid_from = 0;
    closed_manual = 0;
    closed_from = 0;
    accept_history.delete();
    inv_close_edge = 0;
    count_reads = 0;
    count_rsp_data = 0;
    count_rsp_error = 0;
    window_responses = 0;
    window_latency_max = 0;
    window_first_edge = 0;
    wake_measure = 0;
    wake_max = 0;
    wake_samples = 0;
    wake_over_limit = 0;
    hit_latency_limit_check = 0;
    response_log_on = 0;
    idle_reports = 0;
    hold_with_ready = 0;
    hold_slips = 0;
    ar_percent = 100;
    ar_hold = 0;
    r_order = R_IN_ORDER;
    r_gap_percent = 0;
    r_latency = 4;
    r_hold_all = 0;
    r_hold_until_edge = 0;
    exokay_percent = 0;
    stray_requests = 0;
    third_beat_request = 0;
    count_ar = 0;
    count_axi_error = 0;
    count_stray = 0;
    inflight = 0;
    inflight_max = 0;
    bursts_half = 0;
    r_accept_first = 0;
    r_accept_last = 0;
    r_accepted = 0;
    r_stalled = 0;
    status_error = 0;
    capture_first_read = 1000;
    beat_capture_valid = 0;
    beat_capture_node = '0;
    beat_capture_kind = 0;
    beat_capture_id = 0;
    for (int set = 0; set < 256; set++) begin
      line_valid[set] = 0;
      line_node[set] = '0;
    end
    inv_pending = 0;
    inv_write_edge = 0;
    base_active = '0;
    base_next = '0;
    base_next_used = 0;
    reg_ctrl = '0;
    reg_base_lo = '0;
    reg_base_hi = '0;
  endfunction

  function automatic void load_vectors();
    string directory;
    int    handle;
    if (!$value$plusargs("vectors=%s", directory))
      directory = "tests/cases";
    handle = $fopen({directory, "/decode_blocks.hex"}, "r");
    if (handle == 0) begin
      fail({"missing ", directory, "/decode_blocks.hex"});
      return;
    end
    $fclose(handle);
    handle = $fopen({directory, "/decode_nodes.hex"}, "r");
    if (handle == 0) begin
      fail({"missing ", directory, "/decode_nodes.hex"});
      return;
    end
    $fclose(handle);
    for (int line = 0; line < VECTORS; line++) begin
      block_rom[line] = {16{32'hDEAD_BEEF}};
      node_rom[line] = {768{1'b1}};
    end
    $readmemh({directory, "/decode_blocks.hex"}, block_rom);
    $readmemh({directory, "/decode_nodes.hex"}, node_rom);
    // Every decoded node has bits 767:752 zero, so a line left at the fill pattern was not loaded.
    for (int line = 0; line < VECTORS; line++) begin
      if ($isunknown(node_rom[line]) || node_rom[line][767:752] != 16'd0 || $isunknown(block_rom[line])) begin
        fail($sformatf("vector line %0d not loaded or malformed", line));
        return;
      end
    end
  endfunction

endpackage
