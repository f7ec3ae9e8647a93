// Four-entry miss buffer towards the top, with the slot credits that stage A takes.
module nds_miss_tx (
  input  logic        clk,
  input  logic        rst_n,

  // PORT
  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [25:0] miss_node,

  // CREDITS
  output logic        credit_ok,
  input  logic        credit_take,
  input  logic        credit_return,

  // MISS FROM STAGE C
  input  logic        push_slot,     // a miss may be written this cycle
  input  logic        push,          // the miss is written (late)
  input  logic [25:0] push_node,

  output logic        empty
);

  // BUFFER
  // Entry 0 drives the port. Entries are kept contiguous from 0 and shift down on a pop.
  logic [3:0]  buffer_valid;
  logic [3:0]  buffer_after_pop;
  logic [3:0]  buffer_write;
  logic [25:0] buffer_node [4];
  logic        pop;

  assign pop              = buffer_valid[0] & miss_ready;
  assign buffer_after_pop = pop ? {1'b0, buffer_valid[3:1]} : buffer_valid;
  assign buffer_write     = ~buffer_after_pop & {buffer_after_pop[2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n)
      buffer_valid <= 4'b0000;
    else
      buffer_valid <= buffer_after_pop | (buffer_write & {4{push}});
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (buffer_write[i] & push_slot)
        buffer_node[i] <= push_node;
      else if (pop)
        buffer_node[i] <= buffer_node[i+1];
    end
    if (buffer_write[3] & push_slot)
      buffer_node[3] <= push_node;
  end

  assign miss_valid = buffer_valid[0];
  assign miss_node  = buffer_node[0];

  // CREDITS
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

  assign empty = !buffer_valid[0];

  // ASSERTIONS
  a_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !push || !buffer_after_pop[3]);
  a_push_slot   : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !push || push_slot);
  a_credit_take : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !credit_take || credit_ok);
  a_credit_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                   ({1'b0, credit_count} + {2'b00, buffer_valid[0]} + {2'b00, buffer_valid[1]} + {2'b00, buffer_valid[2]} + {2'b00, buffer_valid[3]}) <= 4'd4);

endmodule
