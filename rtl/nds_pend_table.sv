// Pending table of parked readers with an age matrix and a one-cycle wake match.
module nds_pend_table (
  input  logic        clk,
  input  logic        rst_n,

  // RESERVATION FOR NEW READS
  output logic        reserve_ok,
  input  logic        reserve,          // stage A grants a new read
  input  logic        unreserve,        // the new read in C needed no entry

  // OLDEST READY ENTRY TO STAGE A
  output logic        offer_valid,
  output logic [3:0]  offer_index,
  output logic [25:0] offer_node,
  output logic [7:0]  offer_tag,
  output logic        offer_error,
  input  logic        offer_grant,

  // PARKING FROM STAGE C
  input  logic        park_new,         // a new read parks in a free entry
  input  logic        park_replay,      // a replay parks again in its own entry
  input  logic        free_replay,      // a replay has responded
  input  logic [3:0]  park_entry,
  input  logic [25:0] park_node,
  input  logic [7:0]  park_tag,
  input  logic        park_has_line,
  input  logic        park_way,

  // WAKE FROM STAGE B
  input  logic        wake_valid,
  input  logic [5:0]  wake_set,
  input  logic        wake_way,
  input  logic        wake_error,

  // LINES HELD FOR WOKEN READERS, LOOKED UP FOR THE SET IN STAGE C
  input  logic [5:0]  held_set,
  output logic [1:0]  held_way,

  output logic        empty
);

  logic [15:0] entry_valid;
  logic [15:0] entry_ready;
  logic [15:0] entry_busy;             // replay granted, in stage B or C
  logic [15:0] entry_error;
  logic [15:0] entry_has_line;
  logic [15:0] entry_way;
  logic [25:0] entry_node [16];
  logic [7:0]  entry_tag [16];
  logic [15:0] older [16];             // older[i][j] set when entry i was parked before entry j

  // FREE ENTRY
  logic [15:0] free_select;

  always_comb begin
    free_select = 16'h0000;
    for (int i = 15; i >= 0; i--) begin
      if (!entry_valid[i])
        free_select = 16'h0001 << i;
    end
  end

  // WAKE MATCH
  // An entry parked on the written line, or parked with no line in the written set, becomes ready, and so
  // does an entry parking in stage C in the same cycle. A replay that responds also wakes the entries parked
  // with no line in its set, because it may have released the last hold on a line there.
  logic [15:0] wake_match;
  logic        park_wake;
  logic        park_wake_error;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      wake_match[i] = (wake_valid & entry_valid[i] & !entry_ready[i] & !entry_busy[i] &
                       (entry_node[i][5:0] == wake_set) & (!entry_has_line[i] | (entry_way[i] == wake_way))) |
                      (free_replay & entry_valid[i] & !entry_ready[i] & !entry_busy[i] &
                       (entry_node[i][5:0] == park_node[5:0]) & !entry_has_line[i]);
    end
  end

  // HELD LINES
  // A line is held while readers woken on it have not yet replayed, so no allocation can take it from
  // under them. Without this, replays of other nodes in the same set can evict it again and again.
  always_comb begin
    held_way = 2'b00;
    for (int i = 0; i < 16; i++) begin
      if (entry_valid[i] & entry_has_line[i] & (entry_ready[i] | entry_busy[i]) & (entry_node[i][5:0] == held_set))
        held_way[entry_way[i]] = 1'b1;
    end
  end

  assign park_wake       = wake_valid & (park_node[5:0] == wake_set) & (!park_has_line | (park_way == wake_way));
  assign park_wake_error = park_wake & park_has_line & wake_error;

  // OLDEST READY
  logic [15:0] offer_select;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      offer_select[i] = entry_ready[i];
      for (int j = 0; j < 16; j++) begin
        if (j != i)
          offer_select[i] = offer_select[i] & (!entry_ready[j] | older[i][j]);
      end
    end
  end

  always_comb begin
    offer_index = 4'd0;
    offer_node  = 26'd0;
    offer_tag   = 8'd0;
    offer_error = 1'b0;
    for (int i = 0; i < 16; i++) begin
      offer_index = offer_index | ({4{offer_select[i]}} & 4'(i));
      offer_node  = offer_node | ({26{offer_select[i]}} & entry_node[i]);
      offer_tag   = offer_tag | ({8{offer_select[i]}} & entry_tag[i]);
      offer_error = offer_error | (offer_select[i] & entry_error[i]);
    end
  end

  assign offer_valid = |entry_ready;

  // ENTRY UPDATE
  logic [15:0] allocate;
  logic [15:0] repark;
  logic [15:0] release_entry;
  logic [15:0] grant;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      allocate[i]      = park_new & free_select[i];
      repark[i]        = park_replay & (park_entry == 4'(i));
      release_entry[i] = free_replay & (park_entry == 4'(i));
      grant[i]         = offer_grant & offer_select[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 16'h0000;
      entry_ready <= 16'h0000;
      entry_busy  <= 16'h0000;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (allocate[i]) begin
          entry_valid[i] <= 1'b1;
          entry_ready[i] <= park_wake;
          entry_busy[i]  <= 1'b0;
        end else if (repark[i]) begin
          entry_ready[i] <= park_wake;
          entry_busy[i]  <= 1'b0;
        end else if (release_entry[i]) begin
          entry_valid[i] <= 1'b0;
          entry_busy[i]  <= 1'b0;
        end else if (grant[i]) begin
          entry_ready[i] <= 1'b0;
          entry_busy[i]  <= 1'b1;
        end else if (wake_match[i]) begin
          entry_ready[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (allocate[i] | repark[i]) begin
        entry_error[i]    <= park_wake_error;
        entry_has_line[i] <= park_has_line;
        entry_way[i]      <= park_way;
      end else if (wake_match[i]) begin
        entry_error[i]    <= wake_error & entry_has_line[i];
      end
      if (allocate[i]) begin
        entry_node[i] <= park_node;
        entry_tag[i]  <= park_tag;
      end
    end
  end

  // AGE MATRIX
  // A new entry is younger than every other, so its row is cleared and its column set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 16; j++) begin
          if (i != j)
            older[i][j] <= 1'b0;
        end
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 16; j++) begin
          if (i != j) begin
            if (allocate[i])
              older[i][j] <= 1'b0;
            else if (allocate[j])
              older[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // RESERVATION
  // Counts free entries less those reserved by new reads in stages B and C.
  logic [4:0] reserve_count;
  logic [4:0] reserve_next;

  assign reserve_next = reserve_count - {4'd0, reserve} + {4'd0, unreserve} + {4'd0, free_replay};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_count <= 5'd16;
      reserve_ok    <= 1'b1;
    end else begin
      reserve_count <= reserve_next;
      reserve_ok    <= reserve_next != 5'd0;
    end
  end

  assign empty = !(|entry_valid);

  // ASSERTIONS
  logic [4:0] valid_count;

  always_comb begin
    valid_count = 5'd0;
    for (int i = 0; i < 16; i++)
      valid_count = valid_count + {4'd0, entry_valid[i]};
  end

  a_free_exists   : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !park_new || (free_select != 16'h0000));
  a_offer_onehot  : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !offer_valid || ((offer_select != 16'h0000) && ((offer_select & (offer_select - 16'h0001)) == 16'h0000)));
  a_ready_valid   : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (entry_ready & ~entry_valid) == 16'h0000);
  a_ready_busy    : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (entry_ready & entry_busy) == 16'h0000);
  a_repark_busy   : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(park_replay | free_replay) || entry_busy[park_entry]);
  a_grant_offer   : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !offer_grant || offer_valid);
  a_reserve_ok    : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !reserve || reserve_ok);
  a_reserve_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ({1'b0, reserve_count} + {1'b0, valid_count}) <= 6'd16);

endmodule
