module nds_tb_idle_check (
  input logic clk,
  input logic rst_n,
  input logic ctl_hold,
  input logic ctl_idle,
  input logic rd_req_valid,
  input logic rd_req_ready,
  input logic rd_rsp_valid,
  input logic rd_rsp_ready
);

  import nds_tb_pkg::*;

  bit hold_1;
  bit hold_2;
  bit ready_1;
  bit reset_1;
  int in_flight;

  initial begin
    idle_checkers++;
    hold_1 = 0;
    hold_2 = 0;
    ready_1 = 0;
    reset_1 = 1;
    in_flight = 0;
  end

  // Sampled at the rising edge. Idle at edge k needs the hold at edge k-2 and rd_req_ready at 0 at edge k-1, so no
  // request can be accepted once idle is reported, and every accepted request has been answered.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      in_flight = 0;
      reset_1 = 1;
    end else if (!reset_1) begin
      if (rd_req_valid === 1'b1 && rd_req_ready === 1'b1) begin
        in_flight++;
        if (hold_1 && !hold_2)
          hold_slips++;
      end
      if (rd_rsp_valid === 1'b1 && rd_rsp_ready === 1'b1)
        in_flight--;
      if (ctl_hold === 1'b1 && !hold_1 && rd_req_ready === 1'b1)
        hold_with_ready++;
      if (ctl_idle === 1'b1) begin
        idle_reports++;
        if (!hold_2)
          fail($sformatf("%m: ctl_idle 1 without ctl_hold two edges before"));
        if (ready_1)
          fail($sformatf("%m: ctl_idle 1 at the edge after rd_req_ready was sampled 1"));
        if (in_flight != 0)
          fail($sformatf("%m: ctl_idle 1 with %0d accepted requests not answered", in_flight));
      end
    end else
      reset_1 = 0;
    hold_2 = hold_1;
    hold_1 = ctl_hold === 1'b1;
    ready_1 = rd_req_ready === 1'b1;
  end

endmodule

// The top trusts ctl_idle only some cycles after it raises the hold, so an idle reported too early shows at no port
// of the top. Sign-off's bench may not look inside the design, so only make sim binds this check in.
bind nds_part nds_tb_idle_check u_idle_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .ctl_hold     (ctl_hold),
  .ctl_idle     (ctl_idle),
  .rd_req_valid (rd_req_valid),
  .rd_req_ready (rd_req_ready),
  .rd_rsp_valid (rd_rsp_valid),
  .rd_rsp_ready (rd_rsp_ready)
);
