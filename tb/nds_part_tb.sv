module nds_part_tb;

  import nds_tb_pkg::*;

  // CLOCK AND RESET
  logic        clk;
  logic        rst_n;
  real         period_ns;
  int          period_ps;
  logic [31:0] seed;
  string       test_name;
  longint      max_edges;

  // PORTS
  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [25:0]  rd_req_node;
  logic [7:0]   rd_req_tag;
  logic         rd_rsp_valid;
  logic         rd_rsp_ready;
  logic [767:0] rd_rsp_node;
  logic [7:0]   rd_rsp_tag;
  logic         rd_rsp_error;
  logic         miss_valid;
  logic         miss_ready;
  logic [25:0]  miss_node;
  logic         fill_valid;
  logic         fill_beat;
  logic [25:0]  fill_node;
  logic [255:0] fill_data;
  logic         fill_error;
  logic         ctl_enable;
  logic         ctl_hold;
  logic         ctl_idle;
  logic         ctl_invalidate;
  logic         evt_read;
  logic         evt_hit;
  logic         evt_miss;
  logic         evt_replay;
  logic [23:0]  scan_out;

  nds_part dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rd_req_valid   (rd_req_valid),
    .rd_req_ready   (rd_req_ready),
    .rd_req_node    (rd_req_node),
    .rd_req_tag     (rd_req_tag),
    .rd_rsp_valid   (rd_rsp_valid),
    .rd_rsp_ready   (rd_rsp_ready),
    .rd_rsp_node    (rd_rsp_node),
    .rd_rsp_tag     (rd_rsp_tag),
    .rd_rsp_error   (rd_rsp_error),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_node      (miss_node),
    .fill_valid     (fill_valid),
    .fill_beat      (fill_beat),
    .fill_node      (fill_node),
    .fill_data      (fill_data),
    .fill_error     (fill_error),
    .ctl_enable     (ctl_enable),
    .ctl_hold       (ctl_hold),
    .ctl_idle       (ctl_idle),
    .ctl_invalidate (ctl_invalidate),
    .evt_read       (evt_read),
    .evt_hit        (evt_hit),
    .evt_miss       (evt_miss),
    .evt_replay     (evt_replay),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (24'd0),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  typedef struct {
    logic [25:0] node;
    bit          error;
    bit          matched;            // sent for a miss of the partition
    longint      due;
  } block_t;

  logic [63:0] drive_rng;

  // reads
  logic [25:0] read_queue [$];
  int          read_gap_max;
  int          gap_left;
  bit          tag_busy [256];
  logic [25:0] tag_node [256];
  logic [7:0]  next_tag;
  int          outstanding;
  int          rsp_ready_percent;

  // misses and blocks
  int          miss_ready_percent;
  int          fill_delay_max;
  bit          error_node [int];     // node -> its blocks come back with fill_error
  bit          miss_out [int];       // node -> miss accepted, block not sent yet
  bit          node_filled [int];    // node -> block sent for its miss since the last invalidate or reset
  block_t      block_queue [$];
  bit          beat1_next;
  block_t      block_now;
  longint      last_beat0_edge;
  logic [15:0] beat_history;         // bit j: a beat was sampled j + 1 edges before the current edge
  int          dropped_fills;

  // control
  bit          closed;               // ctl_enable 0 or ctl_hold 1 as sampled
  longint      closed_edge;          // first edge of the current closed stretch
  bit          hold_prev;
  bit          hold_prev2;
  bit          ready_prev;
  bit          accepted_prev;
  bit          reset_seen;
  bit          reset_prev;           // rst_n sampled 0 at the edge before
  longint      reset_low_edge;       // last edge at which rst_n was sampled 0
  int          idle_reports;

  // response and miss stability
  bit          rsp_stalled;
  logic [767:0] rsp_stall_node;
  logic [7:0]  rsp_stall_tag;
  logic        rsp_stall_error;
  bit          miss_stalled;
  logic [25:0] miss_stall_node;

  // counts since the last reset, and over the run
  longint      total_reads;
  longint      total_data;
  longint      total_errors;
  longint      total_misses;
  longint      accepted_count;
  longint      data_count;
  longint      error_count;
  longint      miss_count;
  longint      evt_read_count;
  longint      evt_hit_count;
  longint      evt_miss_count;
  longint      evt_replay_count;

  // RUN END
  task automatic finish_run();
    $display("SUMMARY test %s seed %0d edges %0d reads %0d data %0d errors %0d misses %0d dropped fills %0d idle reports %0d",
             test_name, seed, cycle, total_reads + accepted_count, total_data + data_count, total_errors + error_count,
             total_misses + miss_count, dropped_fills, idle_reports);
    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // CLOCK
  initial begin
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    clk = 0;
    #(low_ps * 1ps);
    forever begin
      cycle++;
      clk = 1;
      #(high_ps * 1ps);
      clk = 0;
      #(low_ps * 1ps);
      if (cycle >= max_edges) begin
        fail($sformatf("watchdog: test still running after %0d edges", max_edges));
        finish_run();
      end
    end
  end

  function automatic void clear_counts();
    total_reads += accepted_count;
    total_data += data_count;
    total_errors += error_count;
    total_misses += miss_count;
    accepted_count = 0;
    data_count = 0;
    error_count = 0;
    miss_count = 0;
    evt_read_count = 0;
    evt_hit_count = 0;
    evt_miss_count = 0;
    evt_replay_count = 0;
  endfunction

  // MONITOR
  // Everything is sampled at the rising edge, before the edge's own updates.
  always @(posedge clk) begin
    bit accepted_now;
    accepted_now = 0;
    if (rst_n !== 1'b1) begin
      if (reset_prev && (rd_req_ready !== 1'b0 || rd_rsp_valid !== 1'b0 || miss_valid !== 1'b0))
        fail($sformatf("in reset: rd_req_ready %b rd_rsp_valid %b miss_valid %b", rd_req_ready, rd_rsp_valid, miss_valid));
      reset_seen = 1;
      reset_low_edge = cycle;
    end
    if (reset_seen && rst_n === 1'b1 && cycle > reset_low_edge + 1) begin

      // Reader port
      if (rd_req_valid && rd_req_ready) begin
        accepted_now = 1;
        if (closed && cycle >= closed_edge + 2)
          fail($sformatf("request accepted %0d edges after ctl_enable fell or ctl_hold rose", cycle - closed_edge));
        if (tag_busy[rd_req_tag])
          fail($sformatf("tag %0d accepted while in flight", rd_req_tag));
        tag_busy[rd_req_tag] = 1;
        tag_node[rd_req_tag] = rd_req_node;
        outstanding++;
        accepted_count++;
      end
      if (rd_rsp_valid === 1'b1)
        check_response();
      else if (rsp_stalled)
        fail("rd_rsp_valid withdrawn before rd_rsp_ready");
      rsp_stalled = rd_rsp_valid === 1'b1 && !rd_rsp_ready;
      rsp_stall_node = rd_rsp_node;
      rsp_stall_tag = rd_rsp_tag;
      rsp_stall_error = rd_rsp_error;

      // Miss request
      if (miss_stalled && (miss_valid !== 1'b1 || miss_node !== miss_stall_node))
        fail("miss request changed before miss_ready");
      if (miss_valid === 1'b1 && miss_ready)
        take_miss(miss_node);
      miss_stalled = miss_valid === 1'b1 && !miss_ready;
      miss_stall_node = miss_node;

      // Events
      evt_read_count += longint'(evt_read === 1'b1);
      evt_hit_count += longint'(evt_hit === 1'b1);
      evt_miss_count += longint'(evt_miss === 1'b1);
      evt_replay_count += longint'(evt_replay === 1'b1);

      // Idle
      if (ctl_idle === 1'b1)
        check_idle();
      beat_history = {beat_history[14:0], fill_valid};
    end else begin
      rsp_stalled = 0;
      miss_stalled = 0;
    end

    if (!closed && (!ctl_enable || ctl_hold)) begin
      closed = 1;
      closed_edge = cycle;
    end else if (closed && ctl_enable && !ctl_hold)
      closed = 0;
    reset_prev = rst_n !== 1'b1;
    hold_prev2 = hold_prev;
    hold_prev = ctl_hold;
    ready_prev = rd_req_ready === 1'b1;
    accepted_prev = accepted_now;
  end

  function automatic void check_response();
    logic [25:0] node;
    if (rsp_stalled && (rd_rsp_node !== rsp_stall_node || rd_rsp_tag !== rsp_stall_tag || rd_rsp_error !== rsp_stall_error))
      fail("response changed before rd_rsp_ready");
    if (!rd_rsp_ready)
      return;
    if (!tag_busy[rd_rsp_tag]) begin
      fail($sformatf("response with tag %0d, which no request in flight carries", rd_rsp_tag));
      return;
    end
    node = tag_node[rd_rsp_tag];
    tag_busy[rd_rsp_tag] = 0;
    outstanding--;
    if (error_node.exists(int'(node))) begin
      if (rd_rsp_error !== 1'b1 || rd_rsp_node !== '0)
        fail($sformatf("node %h: error %b with data %h, expected an error response of zeros", node, rd_rsp_error, rd_rsp_node));
      error_count++;
      return;
    end
    if (rd_rsp_error !== 1'b0)
      fail($sformatf("node %h: error response, expected data", node));
    else if (rd_rsp_node !== node_decoded(node))
      fail($sformatf("node %h: wrong node data\n  got      %h\n  expected %h", node, rd_rsp_node, node_decoded(node)));
    // Data comes only from a block sent for the node's own miss since the last invalidate or reset.
    if (!node_filled.exists(int'(node)))
      fail($sformatf("node %h answered with data, but no block was sent for a miss of it since the last invalidate or reset", node));
    data_count++;
  endfunction

  function automatic void take_miss(logic [25:0] node);
    block_t block;
    if (miss_out.exists(int'(node)))
      fail($sformatf("second miss for node %h before its block was sent", node));
    miss_out[int'(node)] = 1;
    miss_count++;
    block.node = node;
    block.error = error_node.exists(int'(node));
    block.matched = 1;
    block.due = cycle + 1 + longint'(rand_below(drive_rng, fill_delay_max));
    block_queue.push_back(block);
  endfunction

  // Idle reported at this edge: the hold was seen two edges before at the latest, the ready was already 0 at the
  // edge before, and nothing is in flight. A beat taken at edge b keeps idle at 0 from edge b + 2 until its block has
  // been written (beat 1 at f1, write in B at f8), so no beat may lie 2 to 8 edges back.
  function automatic void check_idle();
    idle_reports++;
    if (!hold_prev2)
      fail("ctl_idle 1 without ctl_hold two edges before");
    if (ready_prev)
      fail("ctl_idle 1 at the edge after rd_req_ready was sampled 1");
    if (accepted_prev || outstanding != 0)
      fail($sformatf("ctl_idle 1 with %0d requests without a response", outstanding));
    if (rd_rsp_valid !== 1'b0 || miss_valid !== 1'b0)
      fail($sformatf("ctl_idle 1 with rd_rsp_valid %b miss_valid %b", rd_rsp_valid, miss_valid));
    if (miss_out.size() != 0 || (block_queue.size() != 0 && block_queue[0].matched))
      fail("ctl_idle 1 with a miss whose block has not been sent");
    if (beat_history[7:1] != '0)
      fail($sformatf("ctl_idle 1 with fill beats 2 to 8 edges before (%b)", beat_history[7:1]));
  endfunction

  // DRIVERS
  // Inputs change after the falling edge.
  function automatic bit free_tag(output logic [7:0] tag);
    for (int step = 0; step < 256; step++) begin
      tag = next_tag + 8'(step);
      if (!tag_busy[tag])
        return 1;
    end
    return 0;
  endfunction

  always @(negedge clk) begin
    logic [7:0] tag;
    // An offered request stays offered until it is taken.
    if (!(rst_n === 1'b1 && rd_req_valid && !accepted_prev)) begin
      rd_req_valid = 0;
      if (gap_left > 0)
        gap_left--;
      else if (rst_n === 1'b1 && read_queue.size() > 0 && free_tag(tag)) begin
        rd_req_valid = 1;
        rd_req_node = read_queue.pop_front();
        rd_req_tag = tag;
        next_tag = tag + 8'd1;
        gap_left = read_gap_max == 0 ? 0 : int'(rand_below(drive_rng, read_gap_max + 1));
      end
    end
    rd_rsp_ready = rand_below(drive_rng, 100) < rsp_ready_percent;
    miss_ready = rand_below(drive_rng, 100) < miss_ready_percent;
    drive_fill();
  end

  // At most one block every three edges, two beats on consecutive edges. Between blocks the shared wires carry
  // noise, which the partition must ignore.
  function automatic void drive_fill();
    logic [511:0] block;
    int           pick;
    fill_valid = 0;
    fill_beat = 1'(rand_below(drive_rng, 2));
    fill_node = 26'(rng_step(drive_rng));
    fill_error = 1'(rand_below(drive_rng, 2));
    for (int word = 0; word < 8; word++)
      fill_data[32 * word +: 32] = 32'(rng_step(drive_rng));
    if (rst_n !== 1'b1)
      return;
    if (beat1_next) begin
      block = node_block(block_now.node);
      fill_valid = 1;
      fill_beat = 1;
      fill_node = block_now.node;
      fill_error = block_now.error;
      if (!block_now.error)
        fill_data = block[511:256];
      beat1_next = 0;
      return;
    end
    if (cycle + 1 - last_beat0_edge < 3)
      return;
    pick = -1;
    foreach (block_queue[index])
      if (block_queue[index].due <= cycle + 1 && (block_queue[index].matched || !ctl_hold)) begin
        pick = index;
        break;
      end
    if (pick < 0)
      return;
    block_now = block_queue[pick];
    block_queue.delete(pick);
    block = node_block(block_now.node);
    fill_valid = 1;
    fill_beat = 0;
    fill_node = block_now.node;
    fill_error = block_now.error;
    if (!block_now.error)
      fill_data = block[255:0];
    beat1_next = 1;
    last_beat0_edge = cycle + 1;
    if (block_now.matched) begin
      miss_out.delete(int'(block_now.node));
      if (!block_now.error)
        node_filled[int'(block_now.node)] = 1;
    end else
      dropped_fills++;
  endfunction

  // SEQUENCER TASKS

  task automatic edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(input string where, input int limit = 20000);
    int waited;
    waited = 0;
    while (read_queue.size() != 0 || outstanding != 0 || rd_req_valid || miss_out.size() != 0 || block_queue.size() != 0
           || beat1_next) begin
      edges(1);
      if (++waited > limit) begin
        fail($sformatf("%s: no progress, %0d queued, %0d without a response, %0d misses without a block", where,
                       read_queue.size(), outstanding, miss_out.size()));
        finish_run();
      end
    end
    edges(16);
  endtask

  // Event counts against the bench's own, with the partition empty.
  task automatic check_events(input string where);
    if (evt_read_count != accepted_count)
      fail($sformatf("%s: %0d evt_read pulses for %0d accepted requests", where, evt_read_count, accepted_count));
    if (evt_hit_count != data_count)
      fail($sformatf("%s: %0d evt_hit pulses for %0d data responses", where, evt_hit_count, data_count));
    if (evt_miss_count != miss_count)
      fail($sformatf("%s: %0d evt_miss pulses for %0d misses sent", where, evt_miss_count, miss_count));
    if (evt_replay_count < miss_count || evt_replay_count < error_count)
      fail($sformatf("%s: %0d evt_replay pulses for %0d misses and %0d error responses", where, evt_replay_count, miss_count,
                     error_count));
    $display("EVENTS %s edge %0d: reads %0d hits %0d misses %0d replays %0d, responses %0d data and %0d errors", where, cycle,
             evt_read_count, evt_hit_count, evt_miss_count, evt_replay_count, data_count, error_count);
  endtask

  task automatic core_reset(input int length);
    rst_n = 0;
    edges(length);
    for (int tag = 0; tag < 256; tag++)
      tag_busy[tag] = 0;
    outstanding = 0;
    miss_out.delete();
    node_filled.delete();
    block_queue.delete();
    beat1_next = 0;
    rd_req_valid = 0;
    rst_n = 1;
    edges(2);
    clear_counts();
  endtask

  // Hold, wait for idle, invalidate, release.
  task automatic invalidate(input string where);
    int waited;
    ctl_hold = 1;
    waited = 0;
    while (ctl_idle !== 1'b1) begin
      edges(1);
      if (++waited > 20000) begin
        fail($sformatf("%s: ctl_idle never rose under the hold", where));
        finish_run();
      end
    end
    ctl_invalidate = 1;
    edges(1);
    ctl_invalidate = 0;
    node_filled.delete();
    edges(1);
    ctl_hold = 0;
  endtask

  function automatic void queue_reads(logic [25:0] nodes [$], int count);
    for (int index = 0; index < count; index++)
      read_queue.push_back(nodes[rand_below(sequence_rng, nodes.size())]);
  endfunction

  // TEST: TRAFFIC
  // Reads over a pool of a few partition sets with misses, error blocks, dropped fills, stalls and ENABLE
  // toggles, then invalidates raised at random points of the traffic.
  task automatic test_traffic();
    logic [25:0] pool [$];
    logic [25:0] node;
    for (int index = 0; index < 48; index++) begin
      node = fresh_node(26'h38, 26'h08);
      pool.push_back(node);
      if (rand_below(sequence_rng, 8) == 0)
        error_node[int'(node)] = 1;
    end

    // warm, with three nodes of a set in flight together
    read_gap_max = 0;
    foreach (pool[index])
      read_queue.push_back(pool[index]);
    drain("warm");
    check_events("warm");

    // random traffic
    for (int round = 0; round < 6; round++) begin
      rsp_ready_percent = 40 + 10 * round;
      miss_ready_percent = 30 + 12 * round;
      fill_delay_max = 4 + 8 * round;
      read_gap_max = round % 3;
      queue_reads(pool, 150);
      for (int step = 0; step < 8; step++) begin
        edges(10 + int'(rand_below(sequence_rng, 40)));
        drop_fill(fresh_node(26'h38, 26'h08), rand_below(sequence_rng, 4) == 0);
        if (step % 4 == 3) begin
          ctl_enable = 0;
          edges(int'(rand_below(sequence_rng, 20)));
          ctl_enable = 1;
        end
      end
      drain($sformatf("traffic round %0d", round));
      check_events($sformatf("traffic round %0d", round));
    end

    // invalidates under traffic
    rsp_ready_percent = 80;
    miss_ready_percent = 70;
    fill_delay_max = 20;
    for (int round = 0; round < 12; round++) begin
      read_gap_max = round % 2;
      queue_reads(pool, 40);
      edges(int'(rand_below(sequence_rng, 60)));
      invalidate($sformatf("invalidate round %0d", round));
      drain($sformatf("invalidate round %0d", round));
      check_events($sformatf("invalidate round %0d", round));
    end

    // a reset in mid-traffic drops every request in flight
    queue_reads(pool, 80);
    edges(60);
    core_reset(10);
    read_queue.delete();
    queue_reads(pool, 60);
    drain("after reset");
    check_events("after reset");
  endtask

  task automatic drop_fill(input logic [25:0] node, input bit error);
    block_t block;
    block.node = node;
    block.error = error;
    block.matched = 0;
    block.due = cycle;
    block_queue.push_back(block);
  endtask

  // TEST: DROPPED FILLS
  // A fill whose node matches no decoding entry is dropped: it writes no line and marks none valid. Each set first
  // gets a node in its way 0, the cache is invalidated, and a fill of an unread node of the set comes in. Both the
  // cached node and the unread one must then miss.
  task automatic test_dropped_fill();
    logic [25:0] cached [16];
    logic [25:0] stray [16];
    longint      misses_before;
    rsp_ready_percent = 100;
    miss_ready_percent = 100;
    fill_delay_max = 6;
    read_gap_max = 0;
    for (int index = 0; index < 16; index++) begin
      cached[index] = fresh_node(26'h3F, 26'(4 * index + 1));
      stray[index] = fresh_node(26'h3F, 26'(4 * index + 1));
      if (index % 4 == 3)
        error_node[int'(stray[index])] = 1;
    end
    for (int index = 0; index < 16; index++)
      read_queue.push_back(cached[index]);
    drain("cached nodes");
    for (int index = 0; index < 16; index++)
      read_queue.push_back(cached[index]);
    drain("cached nodes hit");
    if (miss_count != 16)
      fail($sformatf("%0d misses for 16 nodes read twice", miss_count));

    // dropped fills with nothing decoding
    invalidate("dropped fills");
    for (int index = 0; index < 16; index++)
      drop_fill(stray[index], index % 8 == 7);
    drain("dropped fills");
    misses_before = miss_count;
    for (int index = 0; index < 16; index++) begin
      read_queue.push_back(cached[index]);
      read_queue.push_back(stray[index]);
    end
    drain("reads after dropped fills");
    if (miss_count - misses_before != 32)
      fail($sformatf("%0d misses for 32 nodes after an invalidate and dropped fills, expected 32", miss_count - misses_before));
    check_events("dropped fills");

    // dropped fills while the set's lines are decoding
    invalidate("dropped fills while decoding");
    fill_delay_max = 40;
    for (int index = 0; index < 16; index++)
      read_queue.push_back(cached[index]);
    edges(24);
    for (int index = 0; index < 16; index++)
      drop_fill(fresh_node(26'h3F, 26'(4 * index + 1)), index % 5 == 4);
    drain("dropped fills while decoding");
    misses_before = miss_count;
    for (int index = 0; index < 16; index++)
      read_queue.push_back(stray[index]);
    drain("reads after dropped fills while decoding");
    if (miss_count - misses_before != 16)
      fail($sformatf("%0d misses for 16 unread nodes after dropped fills, expected 16", miss_count - misses_before));
    check_events("dropped fills while decoding");
  endtask

  // MAIN
  initial begin
    init_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_edges=%d", max_edges))
      max_edges = 60000;
    sequence_rng = {32'h9A27_0000, seed} | 64'd1;
    drive_rng = {32'h0D21_0000, seed} | 64'd1;
    load_vectors();
    if (errors != 0)
      finish_run();
    read_gap_max = 0;
    gap_left = 0;
    next_tag = 0;
    outstanding = 0;
    for (int tag = 0; tag < 256; tag++)
      tag_busy[tag] = 0;
    rsp_ready_percent = 100;
    miss_ready_percent = 100;
    fill_delay_max = 8;
    beat1_next = 0;
    last_beat0_edge = -10;
    beat_history = '0;
    dropped_fills = 0;
    closed = 1;
    closed_edge = 0;
    hold_prev = 0;
    hold_prev2 = 0;
    reset_prev = 0;
    ready_prev = 0;
    accepted_prev = 0;
    reset_seen = 0;
    reset_low_edge = 0;
    idle_reports = 0;
    total_reads = 0;
    total_data = 0;
    total_errors = 0;
    total_misses = 0;
    accepted_count = 0;
    data_count = 0;
    error_count = 0;
    miss_count = 0;
    rsp_stalled = 0;
    miss_stalled = 0;
    clear_counts();
    rd_req_valid = 0;
    rd_req_node = '0;
    rd_req_tag = '0;
    rd_rsp_ready = 0;
    miss_ready = 0;
    fill_valid = 0;
    fill_beat = 0;
    fill_node = '0;
    fill_data = '0;
    fill_error = 0;
    ctl_enable = 0;
    ctl_hold = 0;
    ctl_invalidate = 0;
    rst_n = 1;
    #(1ps);
    rst_n = 0;
    edges(12);
    rst_n = 1;
    edges(2);
    clear_counts();
    ctl_enable = 1;
    if (test_name == "traffic")
      test_traffic();
    else if (test_name == "dropped_fill")
      test_dropped_fill();
    else
      fail({"unknown test ", test_name});
    drain("end");
    check_events("end");
    // An empty partition under the hold reports idle.
    invalidate("end");
    edges(4);
    finish_run();
  end

endmodule
