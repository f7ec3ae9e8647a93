// Per-partition miss buffers and the round-robin arbiter that feeds the line-cache lookup.
module nds_miss_arb (
  input  logic             clk,
  input  logic             rst_n,

  // PARTITION MISS REQUESTS
  input  logic [3:0]       miss_valid,
  input  logic [3:0][25:0] miss_node,
  output logic [3:0]       miss_ready,

  // LOOKUP
  input  logic             lookup_block,   // tag macro taken by a line write
  output logic             lookup_start,   // granted, tag read at this edge
  output logic             lookup_any,     // some buffer holds a miss
  output logic             grant,          // lookup stage loaded at this edge
  output logic [25:0]      grant_node,
  output logic [3:0][25:0] grant_heads,    // every partition's head, for compares made before the grant
  output logic [1:0]       grant_part,
  output logic             grant_repeat,   // the granted node equals the node in the lookup stage
  output logic [7:0]       lookup_set,
  output logic             lookup_valid,   // lookup stage
  output logic [25:0]      lookup_node,
  output logic [1:0]       lookup_part,
  input  logic             lookup_done,    // resolved at this edge, otherwise it waits in its buffer

  output logic             empty
);

  logic [3:0][1:0][25:0] slot_node;
  logic [3:0]            write_slot;
  logic [3:0]            read_slot;
  logic [3:0][1:0]       count;
  logic [3:0]            head_valid;
  logic [3:0][25:0]      head_node;
  logic [3:0]            eligible;
  logic [1:0]            last_part;
  logic                  grant_found;

  // MISS BUFFERS
  // miss_ready is a flop, so it is set only where the buffer has room even if a miss is taken at this edge.
  // It leaves out a pop at this edge, which keeps the lookup outcome off its input.
  for (genvar p = 0; p < 4; p++) begin : g_buffer
    logic       push;
    logic       pop;
    logic [2:0] room_check;

    assign push = miss_valid[p] & miss_ready[p];
    assign pop = lookup_done & lookup_valid & (lookup_part == 2'(p));
    assign room_check = {1'b0, count[p]} + {2'b0, miss_ready[p]};

    always_ff @(posedge clk) begin
      if (push)
        slot_node[p][write_slot[p]] <= miss_node[p];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot[p] <= 1'b0;
        read_slot[p]  <= 1'b0;
        count[p]      <= 2'd0;
        miss_ready[p] <= 1'b0;
      end else begin
        if (push)
          write_slot[p] <= !write_slot[p];
        if (pop)
          read_slot[p] <= !read_slot[p];
        count[p]      <= count[p] + {1'b0, push} - {1'b0, pop};
        miss_ready[p] <= (room_check <= 3'd1);
      end
    end

    assign head_valid[p] = count[p] != 2'd0;
    assign head_node[p] = slot_node[p][read_slot[p]];

    // A partition whose head is in the lookup stage waits for its outcome.
    assign eligible[p] = head_valid[p] & !(lookup_valid & (lookup_part == 2'(p)));
  end

  // ROUND ROBIN
  always_comb begin
    grant_part = last_part;
    grant_found = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      if (!grant_found && eligible[2'(last_part + 2'(k))]) begin
        grant_part = 2'(last_part + 2'(k));
        grant_found = 1'b1;
      end
    end
  end

  assign lookup_start = grant_found & !lookup_block;
  assign lookup_any = head_valid != 4'd0;
  // Each head is compared with the lookup stage before the grant picks one.
  logic [3:0] head_repeat;

  for (genvar p = 0; p < 4; p++) begin : g_repeat
    assign head_repeat[p] = head_node[p] == lookup_node;
  end

  assign grant_repeat = head_repeat[grant_part];
  assign grant = grant_found;
  assign grant_heads = head_node;
  assign grant_node = head_node[grant_part];
  assign lookup_set = grant_node[7:0];

  // LOOKUP STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      last_part    <= 2'd3;
    end else begin
      lookup_valid <= lookup_start;
      if (lookup_start)
        last_part <= grant_part;
    end
  end

  // The node is loaded on every grant, so a line write that holds the lookup back reaches only lookup_valid.
  always_ff @(posedge clk) begin
    if (grant_found) begin
      lookup_node <= grant_node;
      lookup_part <= grant_part;
    end
  end

  assign empty = (count == '0) & !lookup_valid;

endmodule
