// Bank arbiter granting one access per cycle, unpacker write first, then new read, then replay.
module nds_bank_arb (
  input  logic clk,
  input  logic rst_n,

  // REQUESTS AT STAGE A
  input  logic write_request,
  input  logic read_request,
  input  logic replay_request,

  // GRANTS AT STAGE A
  output logic grant_write,
  output logic grant_read,
  output logic grant_replay,

  // GRANTS HELD FOR STAGE B
  output logic b_write,
  output logic b_read,
  output logic b_replay
);

  logic write_granted_q;
  logic read_granted_q;
  logic replay_granted_q;

  assign grant_write  = write_request;
  assign grant_read   = read_request & !write_request;
  assign grant_replay = replay_request & !write_request & !read_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_granted_q  <= 1'b0;
      read_granted_q   <= 1'b0;
      replay_granted_q <= 1'b0;
    end else begin
      write_granted_q  <= grant_write;
      read_granted_q   <= grant_read;
      replay_granted_q <= grant_replay;
    end
  end

  assign b_write  = write_granted_q;
  assign b_read   = read_granted_q;
  assign b_replay = replay_granted_q;

endmodule
