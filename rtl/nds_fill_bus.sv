// Fill bus sender: forwarded bursts, line-cache hits and read-backs, two beats a block on one shared register.
module nds_fill_bus #(
  parameter int CHILDREN_PER_CYCLE = nds_pkg::CHILDREN_PER_CYCLE
) (
  input  logic         clk,
  input  logic         rst_n,

  // HIT QUEUE
  input  logic         hit_stage,      // lookup stage holds a miss
  input  logic         hit_push,
  input  logic [25:0]  hit_node,
  input  logic [1:0]   hit_part,
  input  logic [7:0]   lookup_set,
  output logic         hit_room,
  output logic         hit_set_busy,

  // FORWARD
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         forward_candidate,
  input  logic [25:0]  forward_node,
  input  logic [3:0]   forward_mask,
  input  logic         next_beat_pair,
  output logic         forwarding,

  // READ-BACK
  input  logic         readback_valid,
  input  logic [25:0]  readback_node,
  input  logic [3:0]   readback_mask,
  input  logic         readback_error,
  output logic         readback_take,

  // LINE CACHE
  output logic         block_read,
  output logic [7:0]   block_set,
  input  logic [255:0] read_beat0,
  input  logic [255:0] read_beat1,

  // R CHANNEL
  input  logic         r_ready,
  input  logic         r_waiting,
  output logic         r_stop,

  // FILL BUS
  output logic [3:0]   fill_valid,
  output logic         fill_beat,
  output logic [25:0]  fill_node,
  output logic [255:0] fill_data,
  output logic         fill_error,

  output logic         block_event,
  output logic         idle
);

  // Beat 0 edges to one partition are at least this far apart, so its unpacker keeps pace.
  localparam int BLOCK_SPACING = (CHILDREN_PER_CYCLE == 2) ? 3 : 2;

  // HIT QUEUE
  logic [1:0][25:0] queue_node;
  logic [1:0][1:0]  queue_part;
  logic             queue_write;
  logic             queue_read;
  logic [1:0]       queue_count;
  logic [1:0]       queue_live;
  logic             hit_pop;
  logic             hit_want;

  assign hit_want = queue_count != 2'd0;
  assign hit_room = queue_count != 2'd2;
  assign queue_live[0] = (queue_count == 2'd2) | ((queue_count == 2'd1) & !queue_read);
  assign queue_live[1] = (queue_count == 2'd2) | ((queue_count == 2'd1) & queue_read);
  assign hit_set_busy = (queue_live[0] & (queue_node[0][7:0] == lookup_set)) |
                        (queue_live[1] & (queue_node[1][7:0] == lookup_set));

  // The free slot is loaded on every lookup, so only the count waits for the hit decision.
  always_ff @(posedge clk) begin
    if (hit_stage & hit_room) begin
      queue_node[queue_write] <= hit_node;
      queue_part[queue_write] <= hit_part;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (hit_push)
        queue_write <= !queue_write;
      if (hit_pop)
        queue_read <= !queue_read;
      queue_count <= queue_count + {1'b0, hit_push} - {1'b0, hit_pop};
    end
  end

  // READ ISSUE
  // A read is issued only with the R input register empty and RREADY low, so no beat write and no forward
  // start can meet it. The macros are free at this edge and the bus is free for the two edges after.
  logic        read_pending;      // macros read at the last edge, beat 0 goes out at this one
  logic [3:0]  pending_mask;
  logic [25:0] pending_node;
  logic        pending_error;
  logic        beat1_pending;
  logic        beat1_from_hold;
  logic [3:0]  start_mask;        // partitions given beat 0 at the last edge
  logic [3:0]  start_mask_late;   // and at the edge before
  logic        readback_turn;
  logic [1:0]  r_turn_count;
  logic        choose_readback;
  logic        read_want;
  logic [3:0]  request_mask;
  logic [25:0] request_node;
  logic        request_error;
  logic        read_spacing_ok;
  logic        forward_spacing_ok;
  logic        read_issue;

  assign read_want = hit_want | readback_valid;
  assign choose_readback = readback_valid & (!hit_want | readback_turn);
  assign request_mask = choose_readback ? readback_mask : (4'b0001 << queue_part[queue_read]);
  assign request_node = choose_readback ? readback_node : queue_node[queue_read];
  assign request_error = choose_readback & readback_error;

  if (BLOCK_SPACING > 2) begin : g_spacing
    assign read_spacing_ok = (request_mask & start_mask) == 4'd0;
    assign forward_spacing_ok = (forward_mask & start_mask_late) == 4'd0;
  end else begin : g_no_spacing
    assign read_spacing_ok = 1'b1;
    assign forward_spacing_ok = 1'b1;
  end

  assign read_issue = read_want & !beat_valid & !r_ready & !read_pending & read_spacing_ok;
  assign readback_take = read_issue & choose_readback;
  assign hit_pop = read_issue & !choose_readback;
  assign block_read = read_issue & !request_error;
  assign block_set = request_node[7:0];

  // RREADY is held low while a read waits, except for two beats after each read if a beat was waiting then.
  assign r_stop = read_want & (r_turn_count == 2'd0);

  // FORWARD
  // Only the last gate of the forward decision waits for the R channel pins (next_beat_pair).
  logic       forward_ready;
  logic       forward_take;
  logic [3:0] fill_valid_hold;
  logic [3:0] forward_valid;
  logic [3:0] fill_valid_next;

  assign forward_ready = forward_candidate & !beat1_pending & !read_pending & forward_spacing_ok;
  assign forward_take = forward_ready & next_beat_pair;

  assign fill_valid_hold = beat1_pending ? fill_valid : (read_pending ? pending_mask : 4'd0);
  assign forward_valid = forward_ready ? forward_mask : 4'd0;
  assign fill_valid_next = fill_valid_hold | (forward_valid & {4{next_beat_pair}});

  // SENDER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      beat1_pending   <= 1'b0;
      beat1_from_hold <= 1'b0;
      fill_valid      <= 4'd0;
      fill_beat       <= 1'b0;
      start_mask      <= 4'd0;
      start_mask_late <= 4'd0;
      readback_turn   <= 1'b0;
      r_turn_count    <= 2'd0;
      block_event     <= 1'b0;
    end else begin
      read_pending    <= read_issue;
      beat1_pending   <= !beat1_pending & (read_pending | forward_take);
      beat1_from_hold <= read_pending;
      fill_valid      <= fill_valid_next;
      fill_beat       <= beat1_pending;
      start_mask      <= beat1_pending ? 4'd0 : fill_valid_next;
      start_mask_late <= start_mask;
      block_event     <= !beat1_pending & (read_pending | forward_take);

      if (read_issue & hit_want & readback_valid)
        readback_turn <= !choose_readback;

      if (read_issue & r_waiting)
        r_turn_count <= 2'd2;
      else if (r_ready & (r_turn_count != 2'd0))
        r_turn_count <= r_turn_count - 2'd1;
    end
  end

  // BUS DATA
  // Any beat in the R input register is loaded while the bus is free, forwarded or not. fill_valid says which.
  logic [255:0] hold_data;

  always_ff @(posedge clk) begin
    if (read_issue) begin
      pending_mask  <= request_mask;
      pending_node  <= request_node;
      pending_error <= request_error;
    end
  end

  always_ff @(posedge clk) begin
    if (beat1_pending) begin
      fill_data <= beat1_from_hold ? hold_data : beat_data;
    end else if (read_pending) begin
      fill_data  <= read_beat0;
      fill_node  <= pending_node;
      fill_error <= pending_error;
      hold_data  <= read_beat1;
    end else if (beat_valid) begin
      fill_data  <= beat_data;
      fill_node  <= forward_node;
      fill_error <= 1'b0;
    end
  end

  assign forwarding = beat1_pending & !beat1_from_hold;

  assign idle = !hit_want & !read_pending & !beat1_pending & (fill_valid == 4'd0);

  // ASSERTIONS
  a_forward_beat1 : assert property (@(posedge clk) disable iff (!rst_n)
                                     !(beat1_pending && !beat1_from_hold) || beat_valid);
  a_bus_free      : assert property (@(posedge clk) disable iff (!rst_n)
                                     !(read_pending && (beat1_pending || forward_take)));

endmodule
