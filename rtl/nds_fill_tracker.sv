// Fill tracker: 16 misses in flight, one per AXI ID, with merge of duplicate misses and beat bookkeeping.
module nds_fill_tracker (
  input  logic         clk,
  input  logic         rst_n,

  // LOOKUP STAGE
  input  logic         grant_found,    // arbiter loads the lookup stage at this edge
  input  logic [25:0]  grant_node,
  input  logic [3:0][25:0] grant_heads,
  input  logic [1:0]   grant_part,
  input  logic         grant_repeat,   // grant_node equals lookup_node
  input  logic         lookup_valid,
  input  logic [25:0]  lookup_node,
  input  logic [1:0]   lookup_part,
  input  logic         line_hit,
  input  logic         line_settling,
  input  logic         hit_room,
  input  logic         hit_set_busy,   // a queued line-cache hit still has to read this set
  output logic         lookup_done,
  output logic         hit_push,
  output logic         line_clear,

  // READ ADDRESS
  output logic         ar_request,
  output logic [3:0]   ar_request_id,
  output logic [25:0]  ar_request_node,
  input  logic         ar_take,
  input  logic         ar_fire,
  input  logic [3:0]   ar_fire_id,

  // BEATS
  input  logic         beat_valid,
  input  logic [3:0]   beat_id,
  input  logic [1:0]   beat_resp,
  output logic         beat_write,
  output logic         beat_index,
  output logic [7:0]   beat_set,
  output logic         tag_write,
  output logic [17:0]  tag_value,

  // FORWARD
  output logic         forward_candidate,   // beat 0 of a live entry in the R input register
  output logic         forward_error,
  output logic [25:0]  forward_node,
  output logic [3:0]   forward_mask,
  input  logic         forwarding,     // beat 1 of a forwarded block goes out at this edge

  // READ-BACK
  output logic         readback_valid,
  output logic         readback_valid_next,
  output logic [25:0]  readback_node,
  output logic [3:0]   readback_mask,
  output logic         readback_error,
  input  logic         readback_take,

  // ERRORS AND EVENTS
  output logic         error_event,
  output logic [1:0]   error_kind,
  output logic [25:0]  error_node,
  output logic [3:0]   error_id,
  output logic         burst_error_event,
  output logic         stray_event,
  output logic         empty
);

  logic [15:0]       entry_valid;
  logic [15:0]       entry_queued;   // address loaded into the AR register
  logic [15:0]       entry_sent;     // AR transfer done, beats may arrive
  logic [15:0]       entry_error;
  logic [15:0][1:0]  entry_beats;
  logic [15:0][25:0] entry_node;
  logic [15:0][3:0]  entry_mask;

  // BEAT BOOKKEEPING
  logic       beat_live;
  logic       beat_stray;
  logic       beat_bad;
  logic       beat_complete;
  logic       burst_bad;

  assign beat_live = beat_valid & entry_valid[beat_id] & entry_sent[beat_id] & (entry_beats[beat_id] != 2'd2);
  assign beat_stray = beat_valid & !beat_live;
  assign beat_bad = beat_resp[1];
  assign beat_index = entry_beats[beat_id][0];
  assign beat_set = entry_node[beat_id][7:0];
  assign beat_write = beat_live;
  assign beat_complete = beat_live & beat_index;
  assign burst_bad = entry_error[beat_id] | beat_bad;
  assign tag_write = beat_complete & !burst_bad;
  assign tag_value = entry_node[beat_id][25:8];

  // An error burst is forwarded like a good one, with the error flag of both beats.
  assign forward_candidate = beat_live & !beat_index;
  assign forward_error = beat_bad;
  assign forward_node = entry_node[beat_id];
  assign forward_mask = entry_mask[beat_id];

  // READ-BACK PICK
  // Entries complete without a forward are queued by ID in the order they completed, so a complete entry
  // waits for at most 15 others. The head is registered so that the line-cache read address starts at a
  // flop. It is withheld for the cycle after a take, in which the sender cannot issue anyway, and an entry
  // queued at this edge is picked one cycle later.
  logic [15:0][3:0] readback_queue;
  logic [3:0]       queue_write;
  logic [3:0]       queue_read;
  logic [4:0]       queue_count;
  logic             queue_push;
  logic [4:0]       queue_left;
  logic [3:0]       readback_id;

  // The completion is registered before it is queued, to keep the beat ID's fan-out off the count.
  logic       complete_q;
  logic [3:0] complete_id;

  always_ff @(posedge clk) begin
    if (!rst_n)
      complete_q <= 1'b0;
    else
      complete_q <= beat_complete & !forwarding;
  end

  always_ff @(posedge clk) begin
    complete_id <= beat_id;
  end

  assign queue_push = complete_q;
  assign queue_left = queue_count - {4'd0, readback_take};

  assign readback_valid_next = (queue_left != 5'd0) & !readback_take;

  always_ff @(posedge clk) begin
    if (queue_push)
      readback_queue[queue_write] <= complete_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write    <= 4'd0;
      queue_read     <= 4'd0;
      queue_count    <= 5'd0;
      readback_valid <= 1'b0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 4'd1;
      if (readback_take)
        queue_read <= queue_read + 4'd1;
      queue_count    <= queue_left + {4'd0, queue_push};
      readback_valid <= readback_valid_next;
    end
  end

  // After a take the pick is withheld for a cycle, so the head can be read before the take moves it.
  always_ff @(posedge clk) begin
    readback_id   <= readback_queue[queue_read];
    readback_node <= entry_node[readback_queue[queue_read]];
  end

  // The mask is read live, because a merge may still add a partition until the block is taken.
  assign readback_mask = entry_mask[readback_id];
  assign readback_error = entry_error[readback_id];

  // ADDRESS PICK
  // Registered like the read-back pick, so the address adder starts at a flop. The AR register stays
  // full for at least the cycle after a take, which covers the pick made before the take.
  logic [15:0] address_pending;
  logic [3:0]  address_next;

  assign address_pending = entry_valid & ~entry_queued;

  always_comb begin
    address_next = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (address_pending[i])
        address_next = 4'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ar_request <= 1'b0;
    else
      ar_request <= (|address_pending) & !ar_take;
  end

  always_ff @(posedge clk) begin
    ar_request_id   <= address_next;
    ar_request_node <= entry_node[address_next];
  end

  // LOOKUP
  // An entry whose block may be committed to the fill bus at this edge, or whose forwarded block is on the
  // bus, takes no merge, and the miss retries. A forwarded block's beat 1 is always in the R input register.
  // The node and set compares are made against the arbiter's grant a cycle early and registered. An entry
  // allocated at the grant edge is compared with the lookup it was allocated for, and the valid flags are
  // applied in the lookup cycle.
  logic [15:0] node_match;
  logic [15:0] set_match;
  logic [15:0] node_match_q;
  logic [15:0] set_match_q;
  logic [15:0] closing;
  logic        any_match;
  logic        match_closing;
  logic        set_busy;
  logic        allocate;
  logic        merge;
  logic [3:0]  free_id;
  logic [3:0]  part_bit;
  logic        tracker_full;

  logic lookup_node_match;
  logic lookup_set_match;
  logic node_load;

  assign lookup_node_match = grant_repeat;
  assign lookup_set_match = lookup_node[7:0] == grant_node[7:0];
  assign node_load = lookup_valid & !tracker_full;

  for (genvar i = 0; i < 16; i++) begin : g_match
    logic       loaded;
    logic [3:0] head_match;
    logic [3:0] head_set_match;

    // Every head is compared, so the grant only selects a result.
    for (genvar p = 0; p < 4; p++) begin : g_head
      assign head_set_match[p] = entry_node[i][7:0] == grant_heads[p][7:0];
      assign head_match[p] = head_set_match[p] & (entry_node[i][25:8] == grant_heads[p][25:8]);
    end

    assign loaded = node_load && (free_id == 4'(i));

    always_ff @(posedge clk) begin
      if (grant_found) begin
        node_match_q[i] <= loaded ? lookup_node_match : head_match[grant_part];
        set_match_q[i]  <= loaded ? lookup_set_match : head_set_match[grant_part];
      end
    end

    assign node_match[i] = entry_valid[i] & node_match_q[i];
    assign set_match[i] = entry_valid[i] & set_match_q[i];
    assign closing[i] = ((forward_candidate | forwarding) & (beat_id == 4'(i))) |
                        (readback_take & (readback_id == 4'(i)));
  end

  assign tracker_full = &entry_valid;
  assign any_match = |node_match;
  assign match_closing = |(node_match & closing);
  assign set_busy = |set_match;

  assign merge = lookup_valid & any_match & !match_closing;
  assign hit_push = lookup_valid & !any_match & line_hit & !set_busy & hit_room;
  assign allocate = lookup_valid & !any_match & !line_hit & !line_settling & !set_busy & !hit_set_busy &
                    !tracker_full;
  assign lookup_done = merge | hit_push | allocate;
  assign line_clear = allocate;

  always_comb begin
    free_id = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (!entry_valid[i])
        free_id = 4'(i);
    end
  end

  assign part_bit = 4'b0001 << lookup_part;

  // ENTRY STATE
  // A free entry keeps its state cleared and takes the node and partition of every lookup,
  // so an allocation only has to set the valid flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid  <= '0;
      entry_queued <= '0;
      entry_sent   <= '0;
      entry_error  <= '0;
      entry_beats  <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (!entry_valid[i]) begin
          entry_queued[i] <= 1'b0;
          entry_sent[i]   <= 1'b0;
          entry_error[i]  <= 1'b0;
          entry_beats[i]  <= 2'd0;
        end
      end

      if (allocate)
        entry_valid[free_id] <= 1'b1;

      if (ar_take)
        entry_queued[ar_request_id] <= 1'b1;

      if (ar_fire)
        entry_sent[ar_fire_id] <= 1'b1;

      if (beat_live) begin
        if (beat_bad)
          entry_error[beat_id] <= 1'b1;
        if (beat_index & forwarding)
          entry_valid[beat_id] <= 1'b0;
        else
          entry_beats[beat_id] <= entry_beats[beat_id] + 2'd1;
      end

      if (readback_take)
        entry_valid[readback_id] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (node_load)
      entry_node[free_id] <= lookup_node;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (lookup_valid && !tracker_full && (free_id == 4'(i)))
        entry_mask[i] <= part_bit;
      else if (merge && node_match[i])
        entry_mask[i] <= entry_mask[i] | part_bit;
    end
  end

  // ERRORS AND EVENTS
  // An error occurs at the first bad beat of a burst. A bad beat 1 after a bad beat 0 is no new error.
  assign error_event = (beat_live & beat_bad & !entry_error[beat_id]) | beat_stray;
  assign error_kind = beat_stray ? 2'd3 : (beat_resp == 2'd2) ? 2'd1 : 2'd2;
  assign error_node = beat_stray ? 26'd0 : entry_node[beat_id];
  assign error_id = beat_id;
  assign burst_error_event = beat_complete & burst_bad;
  assign stray_event = beat_stray;

  assign empty = !(|entry_valid);

  // ASSERTIONS
  a_forwarding    : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !forwarding || beat_complete);
  a_readback_take : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !readback_take || readback_valid);
  a_ar_sent       : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                     !ar_fire || (entry_valid[ar_fire_id] && entry_queued[ar_fire_id]));

endmodule
