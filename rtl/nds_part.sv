// Streamer partition with one reader port, its decoded-node cache, pending table and unpacker.
module nds_part (
  input  logic         clk,
  input  logic         rst_n,

  // READER PORT
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [25:0]  rd_req_node,
  input  logic [7:0]   rd_req_tag,
  output logic         rd_rsp_valid,
  input  logic         rd_rsp_ready,
  output logic [767:0] rd_rsp_node,
  output logic [7:0]   rd_rsp_tag,
  output logic         rd_rsp_error,

  // MISS REQUEST
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [25:0]  miss_node,

  // FILL BUS
  input  logic         fill_valid,
  input  logic         fill_beat,
  input  logic [25:0]  fill_node,
  input  logic [255:0] fill_data,
  input  logic         fill_error,

  // CONTROL AND EVENTS
  input  logic         ctl_enable,
  input  logic         ctl_hold,
  output logic         ctl_idle,
  input  logic         ctl_invalidate,
  output logic         evt_read,
  output logic         evt_hit,
  output logic         evt_miss,
  output logic         evt_replay,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // Chains are stitched by the layout flow.
  assign scan_out = 24'd0;

  // CONTROL INPUTS
  logic enable_q;
  logic hold_q;
  logic invalidate_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q     <= 1'b0;
      hold_q       <= 1'b0;
      invalidate_q <= 1'b0;
    end else begin
      enable_q     <= ctl_enable;
      hold_q       <= ctl_hold;
      invalidate_q <= ctl_invalidate;
    end
  end

  // READER PORT
  logic         request_valid;
  logic [25:0]  request_node;
  logic [7:0]   request_tag;
  logic         request_accepted;
  logic         response_credit_ok;
  logic         port_empty;

  // STAGE A
  logic         write_request;
  logic         read_request;
  logic         replay_request;
  logic         grant_write;
  logic         grant_read;
  logic         grant_replay;
  logic         b_write;
  logic         b_read;
  logic         b_replay;
  logic [25:0]  a_node;
  logic [7:0]   a_tag;
  logic         a_error;

  // STAGE C
  logic         c_valid;
  logic         c_read;
  logic         c_replay;
  logic [25:0]  c_node;
  logic [7:0]   c_tag;
  logic [3:0]   c_entry;
  logic         c_respond;
  logic         c_respond_error;
  logic [767:0] c_respond_node;
  logic         c_hit;
  logic         c_park;
  logic         c_park_has_line;
  logic         c_park_way;
  logic         c_allocate;

  // WAKE, PENDING AND MISS
  logic         wake_valid;
  logic [5:0]   wake_set;
  logic         wake_way;
  logic         wake_error;
  logic         offer_valid;
  logic [3:0]   offer_index;
  logic [25:0]  offer_node;
  logic [7:0]   offer_tag;
  logic         offer_error;
  logic [1:0]   held_way;
  logic         pend_reserve_ok;
  logic         pend_empty;
  logic         miss_credit_ok;
  logic         miss_empty;
  logic         cache_empty;

  // FILL AND UNPACKER
  logic         block_valid;
  logic [511:0] block_data;
  logic [25:0]  block_node;
  logic         block_error;
  logic         fill_empty;
  logic         unpack_valid;
  logic [767:0] unpack_data;
  logic [25:0]  unpack_node;
  logic         unpack_error;

  nds_reader_port u_reader_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (rd_req_ready),
    .rd_req_node      (rd_req_node),
    .rd_req_tag       (rd_req_tag),
    .rd_rsp_valid     (rd_rsp_valid),
    .rd_rsp_ready     (rd_rsp_ready),
    .rd_rsp_node      (rd_rsp_node),
    .rd_rsp_tag       (rd_rsp_tag),
    .rd_rsp_error     (rd_rsp_error),
    .accept_enable    (enable_q & !hold_q),
    .request_valid    (request_valid),
    .request_node     (request_node),
    .request_tag      (request_tag),
    .request_pop      (grant_read),
    .request_accepted (request_accepted),
    .credit_ok        (response_credit_ok),
    .credit_take      (grant_read | grant_replay),
    .credit_return    (c_park),
    .push_slot        (c_valid),
    .push             (c_respond),
    .push_node        (c_respond_node),
    .push_tag         (c_tag),
    .push_error       (c_respond_error),
    .empty            (port_empty)
  );

  // ARBITRATION
  // A read or replay is granted only with a response slot and a miss slot reserved for it. A new read also
  // needs a pending entry, while a replay keeps its own.
  assign write_request  = unpack_valid;
  assign read_request   = request_valid & response_credit_ok & miss_credit_ok & pend_reserve_ok;
  assign replay_request = offer_valid & response_credit_ok & miss_credit_ok;

  nds_bank_arb u_bank_arb (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_request  (write_request),
    .read_request   (read_request),
    .replay_request (replay_request),
    .grant_write    (grant_write),
    .grant_read     (grant_read),
    .grant_replay   (grant_replay),
    .b_write        (b_write),
    .b_read         (b_read),
    .b_replay       (b_replay)
  );

  always_comb begin
    if (grant_write)
      a_node = unpack_node;
    else if (grant_read)
      a_node = request_node;
    else
      a_node = offer_node;
  end

  assign a_tag   = grant_read ? request_tag : offer_tag;
  assign a_error = grant_write ? unpack_error : offer_error;

  // CACHE
  nds_node_cache u_node_cache (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .invalidate      (invalidate_q),
    .a_write         (grant_write),
    .a_read          (grant_read),
    .a_replay        (grant_replay),
    .a_node          (a_node),
    .a_tag           (a_tag),
    .a_entry         (offer_index),
    .a_error         (a_error),
    .a_write_data    (unpack_data),
    .fill_node       (unpack_node),
    .b_write         (b_write),
    .b_read          (b_read),
    .b_replay        (b_replay),
    .c_valid         (c_valid),
    .c_read          (c_read),
    .c_replay        (c_replay),
    .c_node          (c_node),
    .c_tag           (c_tag),
    .c_entry         (c_entry),
    .c_respond       (c_respond),
    .c_respond_error (c_respond_error),
    .c_respond_node  (c_respond_node),
    .c_hit           (c_hit),
    .c_park          (c_park),
    .c_park_has_line (c_park_has_line),
    .c_park_way      (c_park_way),
    .c_allocate      (c_allocate),
    .c_held_way      (held_way),
    .wake_valid      (wake_valid),
    .wake_set        (wake_set),
    .wake_way        (wake_way),
    .wake_error      (wake_error),
    .empty           (cache_empty)
  );

  // PENDING TABLE
  nds_pend_table u_pend_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .reserve_ok    (pend_reserve_ok),
    .reserve       (grant_read),
    .unreserve     (c_read & c_respond),
    .offer_valid   (offer_valid),
    .offer_index   (offer_index),
    .offer_node    (offer_node),
    .offer_tag     (offer_tag),
    .offer_error   (offer_error),
    .offer_grant   (grant_replay),
    .park_new      (c_read & c_park),
    .park_replay   (c_replay & c_park),
    .free_replay   (c_replay & c_respond),
    .park_entry    (c_entry),
    .park_node     (c_node),
    .park_tag      (c_tag),
    .park_has_line (c_park_has_line),
    .park_way      (c_park_way),
    .wake_valid    (wake_valid),
    .wake_set      (wake_set),
    .wake_way      (wake_way),
    .wake_error    (wake_error),
    .held_set      (c_node[5:0]),
    .held_way      (held_way),
    .empty         (pend_empty)
  );

  // MISS BUFFER
  nds_miss_tx u_miss_tx (
    .clk           (clk),
    .rst_n         (rst_n),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_node     (miss_node),
    .credit_ok     (miss_credit_ok),
    .credit_take   (grant_read | grant_replay),
    .credit_return (c_valid & !c_allocate),
    .push_slot     (c_valid),
    .push          (c_allocate),
    .push_node     (c_node),
    .empty         (miss_empty)
  );

  // FILL AND UNPACKER
  nds_fill_rx u_fill_rx (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .fill_valid  (fill_valid),
    .fill_beat   (fill_beat),
    .fill_node   (fill_node),
    .fill_data   (fill_data),
    .fill_error  (fill_error),
    .block_valid (block_valid),
    .block_data  (block_data),
    .block_node  (block_node),
    .block_error (block_error),
    .empty       (fill_empty)
  );

  nds_unpack u_unpack (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (block_valid),
    .in_block  (block_data),
    .in_node   (block_node),
    .in_error  (block_error),
    .out_valid (unpack_valid),
    .out_data  (unpack_data),
    .out_node  (unpack_node),
    .out_error (unpack_error)
  );

  // Blocks inside the unpacker, counted for the idle report.
  logic [1:0] unpack_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      unpack_count <= 2'd0;
    else
      unpack_count <= unpack_count + {1'b0, block_valid} - {1'b0, unpack_valid};
  end

  // IDLE AND EVENTS
  logic idle_next;

  // The port's ready flop may still be high in the cycle after the hold arrives, so idle waits for it to fall.
  assign idle_next = hold_q & !rd_req_ready & port_empty & !b_write & !b_read & !b_replay & cache_empty & pend_empty &
                     miss_empty & fill_empty & (unpack_count == 2'd0) & !unpack_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_idle   <= 1'b0;
      evt_read   <= 1'b0;
      evt_hit    <= 1'b0;
      evt_miss   <= 1'b0;
      evt_replay <= 1'b0;
    end else begin
      ctl_idle   <= idle_next;
      evt_read   <= request_accepted;
      evt_hit    <= c_hit;
      evt_miss   <= c_allocate;
      evt_replay <= grant_replay;
    end
  end

  // ASSERTIONS
  a_unpack_count : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !unpack_valid || (unpack_count != 2'd0));
  a_one_outcome  : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !c_valid || (c_respond ^ c_park));
  a_idle_quiet   : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !ctl_idle || !rd_req_ready);

endmodule
