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
  input  logic         forward_error,
  input  logic [25:0]  forward_node,
  input  logic [3:0]   forward_mask,
  input  logic         next_beat_pair,
  input  logic         next_beat_bad,
  output logic         forwarding,

  // READ-BACK
  input  logic         readback_valid,
  input  logic         readback_valid_next,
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
  input  logic         r_ready,        // RREADY at the next edge
  input  logic         r_ready_last,   // RREADY at the last edge
  input  logic         r_waiting,      // RVALID at the last edge
  output logic         r_open,         // RREADY for the edge after next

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
  logic [1:0]       queue_count_next;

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
      queue_count <= queue_count_next;
    end
  end

  // SCHEDULE
  // Every block, from any source, starts at least BLOCK_SPACING edges after the previous one. RREADY is raised
  // for an edge only if a beat 0 taken there could go straight out at the next edge, so a burst taken back to
  // back is always forwarded. A line-cache read needs RREADY low at its own edge and the one before, which
  // keeps the macros and the bus free of beats. While a read waits RREADY is lowered, and after each read the
  // R channel, if a beat was waiting, gets one window for a burst before the next read.
  logic        read_pending;      // macros read at the last edge, beat 0 goes out at this one
  logic [25:0] pending_node;
  logic [3:0]  pending_mask;
  logic        pending_error;
  logic        beat1_pending;     // beat 0 went out at the last edge
  logic        beat1_from_hold;
  logic [1:0]  age_count;
  logic [1:0]  start_age;         // edges since the last beat 0 went out, saturating
  logic [1:0]  r_grace;
  logic        readback_turn;
  logic        choose_readback;
  logic        read_want;
  logic [3:0]  request_mask;
  logic [25:0] request_node;
  logic        request_error;
  logic        read_issue;
  logic        start_next;        // a beat 0 may go out at the next edge
  logic        r_hold;

  assign read_want = hit_want | readback_valid;
  // The choice is registered, because it selects the line-cache read address.
  logic       readback_turn_next;

  assign queue_count_next = queue_count + {1'b0, hit_push} - {1'b0, hit_pop};
  assign readback_turn_next = (read_issue & hit_want & readback_valid) ? !choose_readback : readback_turn;

  // A second copy drives the read address alone, away from the 31 loads of the pending registers.
  logic address_from_readback;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choose_readback       <= 1'b0;
      address_from_readback <= 1'b0;
    end else begin
      choose_readback       <= readback_valid_next & ((queue_count_next == 2'd0) | readback_turn_next);
      address_from_readback <= readback_valid_next & ((queue_count_next == 2'd0) | readback_turn_next);
    end
  end
  assign request_mask = choose_readback ? readback_mask : (4'b0001 << queue_part[queue_read]);
  assign request_node = choose_readback ? readback_node : queue_node[queue_read];
  assign request_error = choose_readback & readback_error;

  assign read_issue = read_want & !r_ready_last & !r_ready & !read_pending & (start_age >= 2'(BLOCK_SPACING - 2));
  assign readback_take = read_issue & choose_readback;
  assign hit_pop = read_issue & !choose_readback;
  assign block_read = read_issue & !request_error;
  assign block_set = address_from_readback ? readback_node[7:0] : queue_node[queue_read][7:0];

  // With a spacing of three, a beat 0 that may go out at the next edge rules out a forward at the edge after.
  assign start_next = read_pending | (forward_candidate & r_ready);
  assign r_hold = read_want & (r_grace == 2'd0);
  assign r_open = !r_hold & !read_issue & !((BLOCK_SPACING > 2) & start_next);

  // FORWARD
  // Only the last gate of the forward decision waits for the R channel pins (next_beat_pair).
  logic       forward_ready;
  logic       forward_take;
  logic [3:0] fill_valid_hold;
  logic [3:0] fill_valid_next;

  assign forward_ready = forward_candidate & !beat1_pending & !read_pending;
  assign forward_take = forward_ready & next_beat_pair;

  assign fill_valid_hold = beat1_pending ? fill_valid : (read_pending ? pending_mask : 4'd0);
  // The pin term enters at the last gate of each bit.
  logic [3:0] forward_bits;

  assign forward_bits = forward_ready ? forward_mask : 4'd0;

  for (genvar p = 0; p < 4; p++) begin : g_valid
    assign fill_valid_next[p] = fill_valid_hold[p] | (forward_bits[p] & next_beat_pair);
  end

  // SENDER STATE
  // The R channel pins reach fill_valid alone, and the rest of the sender state follows from the bus a
  // cycle later. A block's mask is never empty, so fill_valid with fill_beat low marks its beat 0.
  assign beat1_pending = (fill_valid != 4'd0) & !fill_beat;
  assign start_age = beat1_pending ? 2'd0 : age_count;
  assign block_event = beat1_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      beat1_from_hold <= 1'b0;
      fill_valid      <= 4'd0;
      fill_beat       <= 1'b0;
      age_count       <= 2'd3;
      r_grace         <= 2'd0;
      readback_turn   <= 1'b0;
    end else begin
      read_pending    <= read_issue;
      beat1_from_hold <= read_pending;
      fill_valid      <= fill_valid_next;
      fill_beat       <= beat1_pending;

      if (start_age != 2'd3)
        age_count <= start_age + 2'd1;
      else
        age_count <= 2'd3;

      if (read_issue & r_waiting)
        r_grace <= 2'd3;
      else if (r_grace != 2'd0)
        r_grace <= r_grace - 2'd1;

      readback_turn   <= readback_turn_next;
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
    end else begin
      fill_data  <= beat_data;
      fill_node  <= forward_node;
      fill_error <= forward_error | next_beat_bad;
    end
  end

  assign forwarding = beat1_pending & !beat1_from_hold;

  assign idle = !hit_want & !read_pending & !beat1_pending & (fill_valid == 4'd0);

  // ASSERTIONS
  a_forward_beat1 : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                     !(beat1_pending && !beat1_from_hold) || beat_valid);
  a_bus_free      : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                     !(read_pending && (beat1_pending || forward_take)));
  a_spacing       : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                     !(read_pending || forward_take) || (start_age >= 2'(BLOCK_SPACING - 1)));
  a_mask          : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                     !(read_pending || forward_take) || (fill_valid_next != 4'd0));
  a_read_quiet    : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !read_issue || !beat_valid);

endmodule
