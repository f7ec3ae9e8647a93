// Reader port with its two-entry request buffer and four-entry response queue.
module nds_reader_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PORT
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [25:0]  rd_req_node,
  input  logic [7:0]   rd_req_tag,
  output logic         rd_rsp_valid,
  input  logic         rd_rsp_ready,
  output logic [767:0] rd_rsp_node,
  output logic [7:0]   rd_rsp_tag,
  output logic         rd_rsp_error,

  input  logic         accept_enable,   // registered enable and no hold

  // REQUEST TO STAGE A
  output logic         request_valid,
  output logic [25:0]  request_node,
  output logic [7:0]   request_tag,
  input  logic         request_pop,
  output logic         request_accepted,

  // RESPONSE CREDITS
  output logic         credit_ok,
  input  logic         credit_take,
  input  logic         credit_return,

  // RESPONSE FROM STAGE C
  input  logic         push_slot,       // a response may be written this cycle
  input  logic         push,            // the response is written (late)
  input  logic [767:0] push_node,
  input  logic [7:0]   push_tag,
  input  logic         push_error,

  output logic         empty
);

  // REQUEST BUFFER
  logic [1:0]  request_held;
  logic [25:0] request_node_q [2];
  logic [7:0]  request_tag_q [2];
  logic        request_keep;
  logic        request_shift;
  logic        request_low_next;
  logic        request_high_next;

  assign request_accepted = rd_req_valid & rd_req_ready;
  assign request_keep     = request_held[0] & !request_pop;
  assign request_shift    = request_pop & request_held[1];

  assign request_low_next  = request_keep | request_shift | request_accepted;
  assign request_high_next = (request_keep & request_held[1]) | (request_accepted & (request_keep | request_shift));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_held <= 2'b00;
      rd_req_ready <= 1'b0;
    end else begin
      request_held <= {request_high_next, request_low_next};
      rd_req_ready <= accept_enable & !request_high_next;
    end
  end

  always_ff @(posedge clk) begin
    if (request_shift) begin
      request_node_q[0] <= request_node_q[1];
      request_tag_q[0]  <= request_tag_q[1];
    end else if (request_accepted & !request_keep) begin
      request_node_q[0] <= rd_req_node;
      request_tag_q[0]  <= rd_req_tag;
    end
    if (request_accepted & (request_keep | request_shift)) begin
      request_node_q[1] <= rd_req_node;
      request_tag_q[1]  <= rd_req_tag;
    end
  end

  assign request_valid = request_held[0];
  assign request_node  = request_node_q[0];
  assign request_tag   = request_tag_q[0];

  // RESPONSE QUEUE
  // The head register drives the port and three ring entries queue behind it. rd_rsp_ready reaches only the
  // clock gates and a few control flops, and no wide data mux, because its input budget is short.
  logic         pop;
  logic         head_valid;
  logic         head_free;
  logic         head_from_ring;
  logic         head_from_push;
  logic         head_load;
  logic         head_clock;
  logic [776:0] head_entry;
  logic [776:0] head_next;
  logic [2:0]   ring_valid;
  logic [2:0]   ring_read;                 // one-hot
  logic [2:0]   ring_write;                // one-hot
  logic         ring_empty;
  logic         ring_push;
  logic [2:0]   ring_load;
  logic [776:0] ring_entry [3];
  logic [776:0] ring_head;
  logic [776:0] push_entry;

  assign push_entry = {push_error, push_tag, push_node};

  assign pop            = head_valid & rd_rsp_ready;
  assign head_free      = !head_valid | pop;
  assign ring_empty     = !(|ring_valid);
  assign head_from_ring = head_free & !ring_empty;
  assign head_from_push = head_free & ring_empty;
  assign head_load      = head_from_ring | (head_from_push & push_slot);
  assign ring_push      = push & !head_from_push;
  assign ring_load      = ring_write & {3{push_slot & !head_from_push}};

  always_comb begin
    ring_head = '0;
    for (int i = 0; i < 3; i++)
      ring_head = ring_head | ({777{ring_read[i]}} & ring_entry[i]);
  end

  assign head_next = ring_empty ? push_entry : ring_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      ring_valid <= 3'b000;
      ring_read  <= 3'b001;
      ring_write <= 3'b001;
    end else begin
      head_valid <= head_from_ring | (head_from_push & push) | (head_valid & !pop);
      ring_valid <= (ring_valid & ~(ring_read & {3{head_from_ring}})) | (ring_write & {3{ring_push}});
      if (head_from_ring)
        ring_read <= {ring_read[1:0], ring_read[2]};
      if (ring_push)
        ring_write <= {ring_write[1:0], ring_write[2]};
    end
  end

  // Each entry is 777 bits wide and loaded at most once per response, so it is clock gated.
  nds_icg u_icg_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_entry <= head_next;
  end

  // The error bit is a flop of its own with a reset, so the port's error output is never unknown.
  logic head_error;

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_error <= 1'b0;
    else if (head_load)
      head_error <= head_next[776];
  end

  for (genvar i = 0; i < 3; i++) begin : g_ring
    logic         ring_clock;
    logic [776:0] entry_q;

    nds_icg u_icg (
      .clk         (clk),
      .enable      (ring_load[i]),
      .test_enable (scan_en),
      .gated_clk   (ring_clock)
    );

    always_ff @(posedge ring_clock) begin
      entry_q <= push_entry;
    end

    assign ring_entry[i] = entry_q;
  end

  assign rd_rsp_valid = head_valid;
  assign rd_rsp_node  = head_entry[767:0];
  assign rd_rsp_tag   = head_entry[775:768];
  assign rd_rsp_error = head_error;

  // CREDITS
  // One credit per queue entry, taken at stage A and returned by a pop or by a stage C access that parks.
  logic [2:0] credit_count;
  logic [2:0] credit_next;

  assign credit_next = credit_count - {2'b00, credit_take} + {2'b00, pop} + {2'b00, credit_return};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 3'd4;
      credit_ok    <= 1'b1;
    end else begin
      credit_count <= credit_next;
      credit_ok    <= credit_next != 3'd0;
    end
  end

  assign empty = !request_held[0] & !head_valid & ring_empty;

  // ASSERTIONS
  a_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !ring_push || !(|(ring_write & ring_valid & ~(ring_read & {3{head_from_ring}}))));
  a_push_slot   : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !push || push_slot);
  a_credit_take : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !credit_take || credit_ok);
  a_credit_max  : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_count <= 3'd4);
  a_credit_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                   ({1'b0, credit_count} + {3'b000, head_valid} + {3'b000, ring_valid[0]} + {3'b000, ring_valid[1]} + {3'b000, ring_valid[2]}) <= 4'd4);
  a_pop_valid   : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !request_pop || request_held[0]);
  a_ring_behind : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_valid || ring_empty);

endmodule
