// Two-way decoded-node cache with stages B and C, line flags, decoding table and the eight macros.
module nds_node_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         invalidate,

  // STAGE A
  input  logic         a_write,
  input  logic         a_read,
  input  logic         a_replay,
  input  logic [25:0]  a_node,
  input  logic [7:0]   a_tag,
  input  logic [3:0]   a_entry,
  input  logic         a_error,
  input  logic [767:0] a_write_data,
  input  logic [25:0]  fill_node,         // unpacker node, looked up in the decoding table at A

  // STAGE B KIND
  input  logic         b_write,
  input  logic         b_read,
  input  logic         b_replay,

  // STAGE C
  output logic         c_valid,
  output logic         c_read,
  output logic         c_replay,
  output logic [25:0]  c_node,
  output logic [7:0]   c_tag,
  output logic [3:0]   c_entry,
  output logic         c_respond,
  output logic         c_respond_error,
  output logic [767:0] c_respond_node,
  output logic         c_hit,
  output logic         c_park,
  output logic         c_park_has_line,
  output logic         c_park_way,
  output logic         c_allocate,

  input  logic [1:0]   c_held_way,        // lines of this set held for woken readers

  // WAKE
  output logic         wake_valid,
  output logic [5:0]   wake_set,
  output logic         wake_way,
  output logic         wake_error,

  output logic         empty
);

  // LINE FLAGS AND DECODING TABLE
  logic [1:0][63:0] line_valid;
  logic [1:0][63:0] line_decoding;
  logic [63:0] line_lru;                  // way to replace next
  logic [15:0] table_valid;
  logic [25:0] table_node [16];
  logic [15:0] table_way;

  // FILL LOOKUP AT A
  logic [15:0] fill_match;
  logic        fill_found;
  logic        fill_way;

  always_comb begin
    for (int i = 0; i < 16; i++)
      fill_match[i] = table_valid[i] & (table_node[i] == fill_node);
  end

  assign fill_found = |fill_match;
  assign fill_way   = |(fill_match & table_way);

  // STAGE B
  logic         a_lookup;
  logic         a_fill;
  logic [25:0]  b_node;
  logic [7:0]   b_tag;
  logic [3:0]   b_entry;
  logic         b_error;
  logic         b_fill_found;
  logic         b_way;
  logic [15:0]  b_table_select;
  logic [1:0]   b_enable;
  logic         b_write_enable;
  logic [767:0] b_write_data;
  logic         b_write_clock;
  logic         b_write_ok;

  assign a_lookup = a_read | (a_replay & !a_error);
  assign a_fill   = a_write & fill_found & !a_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_enable       <= 2'b00;
      b_write_enable <= 1'b0;
      b_fill_found   <= 1'b0;
    end else begin
      b_enable[0]    <= a_lookup | (a_fill & !fill_way);
      b_enable[1]    <= a_lookup | (a_fill & fill_way);
      b_write_enable <= a_fill;
      b_fill_found   <= a_write & fill_found;
    end
  end

  always_ff @(posedge clk) begin
    b_node         <= a_node;
    b_tag          <= a_tag;
    b_entry        <= a_entry;
    b_error        <= a_error;
    b_way          <= fill_way;
    b_table_select <= fill_match;
  end

  // The write data is loaded only for a fill, so it is clock gated.
  nds_icg u_icg_write_data (
    .clk         (clk),
    .enable      (a_write),
    .test_enable (scan_en),
    .gated_clk   (b_write_clock)
  );

  always_ff @(posedge b_write_clock) begin
    b_write_data <= a_write_data;
  end

  assign b_write_ok = b_write & b_fill_found;

  assign wake_valid = b_write_ok;
  assign wake_set   = b_node[5:0];
  assign wake_way   = b_way;
  assign wake_error = b_error;

  // MACROS
  // Way 0 is in data macros 0 to 2 and way 1 in 3 to 5, each macro holding one 256-bit third of a way.
  logic [20:0]  tag_read [2];
  logic [767:0] data_read [2];

  for (genvar w = 0; w < 2; w++) begin : g_way
    nds_sram_64x21 u_tag (
      .clk   (clk),
      .ce    (b_enable[w]),
      .we    (b_write_enable),
      .addr  (b_node[5:0]),
      .wdata ({1'b0, b_node[25:6]}),
      .rdata (tag_read[w])
    );

    for (genvar k = 0; k < 3; k++) begin : g_third
      nds_sram_64x256 u_data (
        .clk   (clk),
        .ce    (b_enable[w]),
        .we    (b_write_enable),
        .addr  (b_node[5:0]),
        .wdata (b_write_data[256*k +: 256]),
        .rdata (data_read[w][256*k +: 256])
      );
    end
  end

  // DECODING TABLE LOOKUP AT B
  // The read in B is matched against the table here and the result registered for C. The table can change
  // at the end of this cycle only by the allocation in C, which is bypassed. No fill is in B with a read.
  logic [15:0] b_table_match;
  logic        b_same_node;

  always_comb begin
    for (int i = 0; i < 16; i++)
      b_table_match[i] = table_valid[i] & (table_node[i] == b_node);
  end

  assign b_same_node = b_node == c_node;

  // STAGE C REGISTERS
  logic c_error;
  logic c_table_hit;
  logic c_table_way;
  logic allocate_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid  <= 1'b0;
      c_read   <= 1'b0;
      c_replay <= 1'b0;
    end else begin
      c_valid  <= b_read | b_replay;
      c_read   <= b_read;
      c_replay <= b_replay;
    end
  end

  always_ff @(posedge clk) begin
    c_node      <= b_node;
    c_tag       <= b_tag;
    c_entry     <= b_entry;
    c_error     <= b_error;
    c_table_hit <= (|b_table_match) | (c_allocate & b_same_node);
    c_table_way <= (|(b_table_match & table_way)) | (c_allocate & b_same_node & allocate_way);
  end

  // STAGE C RESOLVE
  // Flags are read as they stand in this cycle. A fill in stage B now still shows its line decoding,
  // and the pending table wakes a reader that parks on it.
  logic [5:0]  c_set;
  logic        c_lookup;
  logic [1:0]  set_valid;
  logic [1:0]  set_decoding;
  logic        set_lru;
  logic [1:0]  tag_equal;
  logic [1:0]  way_hit;
  logic [1:0]  way_usable;
  logic        respond_lookup;

  assign c_set    = c_node[5:0];
  assign c_lookup = c_valid & !(c_replay & c_error);

  assign set_valid[0]    = line_valid[0][c_set];
  assign set_valid[1]    = line_valid[1][c_set];
  assign set_decoding[0] = line_decoding[0][c_set];
  assign set_decoding[1] = line_decoding[1][c_set];
  assign set_lru         = line_lru[c_set];

  // The critical path runs from the macro read through the tag compare to the way select of 768 bits.
  assign tag_equal[0] = tag_read[0][19:0] == c_node[25:6];
  assign tag_equal[1] = tag_read[1][19:0] == c_node[25:6];
  assign way_hit[0]   = c_lookup & set_valid[0] & !set_decoding[0] & tag_equal[0];
  assign way_hit[1]   = c_lookup & set_valid[1] & !set_decoding[1] & tag_equal[1];

  assign c_respond_node = ({768{way_hit[0]}} & data_read[0]) | ({768{way_hit[1]}} & data_read[1]);

  assign way_usable   = ~set_decoding & ~c_held_way;
  assign allocate_way = way_usable[set_lru] ? set_lru : !set_lru;

  assign respond_lookup  = (way_hit[0] | way_hit[1]) & !c_table_hit;
  assign c_hit           = respond_lookup;
  assign c_respond       = respond_lookup | (c_valid & c_replay & c_error);
  assign c_respond_error = c_replay & c_error;
  assign c_park          = c_lookup & !respond_lookup;
  assign c_allocate      = c_park & !c_table_hit & (|way_usable);
  assign c_park_has_line = c_table_hit | (|way_usable);
  assign c_park_way      = c_table_hit ? c_table_way : allocate_way;

  // FLAG UPDATE
  // A fill in B and an allocation in C never touch the same line, because the fill's line is decoding.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid    <= '0;
      line_decoding <= '0;
      line_lru      <= '0;
    end else begin
      if (invalidate)
        line_valid <= '0;
      if (b_write_ok) begin
        line_valid[b_way][b_node[5:0]]    <= !b_error;
        line_decoding[b_way][b_node[5:0]] <= 1'b0;
      end
      if (c_allocate) begin
        line_valid[allocate_way][c_set]    <= 1'b0;
        line_decoding[allocate_way][c_set] <= 1'b1;
        line_lru[c_set]                    <= !allocate_way;
      end
      if (respond_lookup)
        line_lru[c_set] <= way_hit[0];
    end
  end

  // DECODING TABLE UPDATE
  logic [15:0] table_free;

  always_comb begin
    table_free = 16'h0000;
    for (int i = 15; i >= 0; i--) begin
      if (!table_valid[i])
        table_free = 16'h0001 << i;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 16'h0000;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (c_allocate & table_free[i])
          table_valid[i] <= 1'b1;
        else if (b_write_ok & b_table_select[i])
          table_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (c_allocate & table_free[i]) begin
        table_node[i] <= c_node;
        table_way[i]  <= allocate_way;
      end
    end
  end

  assign empty = !c_valid & !(|table_valid);

  // ASSERTIONS
  logic table_duplicate;
  logic table_unflagged;
  logic table_direct_hit;
  logic table_direct_way;

  always_comb begin
    table_duplicate  = 1'b0;
    table_unflagged  = 1'b0;
    table_direct_hit = 1'b0;
    table_direct_way = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if (table_valid[i] & (table_node[i] == c_node)) begin
        table_direct_hit = 1'b1;
        table_direct_way = table_way[i];
      end
      if (table_valid[i] & !line_decoding[table_way[i]][table_node[i][5:0]])
        table_unflagged = 1'b1;
      for (int j = i + 1; j < 16; j++) begin
        if (table_valid[i] & table_valid[j] & (table_node[i] == table_node[j]))
          table_duplicate = 1'b1;
      end
    end
  end

  a_table_unique   : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !table_duplicate);
  a_table_flagged  : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !table_unflagged);
  a_table_lookup   : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                      !c_valid || ((c_table_hit == table_direct_hit) && (!c_table_hit || (c_table_way == table_direct_way))));
  a_table_room     : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !c_allocate || (table_free != 16'h0000));
  a_one_way_hit    : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(way_hit[0] & way_hit[1]));
  a_fill_decoding  : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !b_write_ok || line_decoding[b_way][b_node[5:0]]);
  a_line_disjoint  : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                      !(b_write_ok & c_allocate) || ((b_node[5:0] != c_set) || (b_way != allocate_way)));
  a_one_access     : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(b_write & b_read) && !(b_write & b_replay) && !(b_read & b_replay));
  a_invalidate_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !invalidate || (table_valid == 16'h0000));

endmodule
