// Control and status registers: AXI4-Lite slave on lite_clk, with status, error capture and counters on clk.
module nds_csr (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         lite_clk,
  input  logic         lite_rst_n,

  // AXI4-LITE
  input  logic         lite_awvalid,
  output logic         lite_awready,
  input  logic [11:0]  lite_awaddr,
  input  logic         lite_wvalid,
  output logic         lite_wready,
  input  logic [31:0]  lite_wdata,
  input  logic [3:0]   lite_wstrb,
  output logic         lite_bvalid,
  input  logic         lite_bready,
  output logic [1:0]   lite_bresp,
  input  logic         lite_arvalid,
  output logic         lite_arready,
  input  logic [11:0]  lite_araddr,
  output logic         lite_rvalid,
  input  logic         lite_rready,
  output logic [31:0]  lite_rdata,
  output logic [1:0]   lite_rresp,

  // PARTITION CONTROL
  output logic         ctl_enable,
  output logic         ctl_hold,
  output logic         ctl_invalidate,
  input  logic [3:0]   part_idle,
  input  logic [3:0]   port_accept,     // request handshakes at the reader ports
  input  logic [3:0]   port_respond,    // response handshakes at the reader ports
  input  logic         top_empty,
  output logic         flush,           // valid flags cleared at this edge
  output logic [47:6]  base_active,
  output logic [47:32] base_high_next,  // base_active[47:32] + 1

  // EVENTS
  input  logic [3:0]   evt_read,
  input  logic [3:0]   evt_hit,
  input  logic [3:0]   evt_miss,
  input  logic [3:0]   evt_replay,
  input  logic         line_hit_event,
  input  logic         axi_read_event,
  input  logic         fill_event,
  input  logic         burst_error_event,
  input  logic         stray_event,

  // ERROR CAPTURE
  input  logic         error_event,
  input  logic [1:0]   error_kind,
  input  logic [25:0]  error_node,
  input  logic [3:0]   error_id
);

  localparam logic [9:0] ADDR_CTRL       = 10'h000;
  localparam logic [9:0] ADDR_STATUS     = 10'h001;
  localparam logic [9:0] ADDR_BASE_LO    = 10'h002;
  localparam logic [9:0] ADDR_BASE_HI    = 10'h003;
  localparam logic [9:0] ADDR_ERR_NODE   = 10'h004;
  localparam logic [9:0] ADDR_ERR_ID     = 10'h005;
  localparam logic [9:0] ADDR_READS      = 10'h008;
  localparam logic [9:0] ADDR_HITS       = 10'h009;
  localparam logic [9:0] ADDR_MISSES     = 10'h00A;
  localparam logic [9:0] ADDR_LINE_HITS  = 10'h00B;
  localparam logic [9:0] ADDR_AXI_READS  = 10'h00C;
  localparam logic [9:0] ADDR_FILLS      = 10'h00D;
  localparam logic [9:0] ADDR_AXI_ERRORS = 10'h00E;
  localparam logic [9:0] ADDR_STRAY      = 10'h00F;
  localparam logic [9:0] ADDR_REPLAYS    = 10'h010;

  // LITE REGISTERS
  logic        enable;
  logic [31:6] base_lo;
  logic [15:0] base_hi;
  logic        invalidate_write;   // one lite cycle
  logic        error_clear_write;  // one lite cycle

  // CORE STATE
  logic        inv_pending;
  logic [2:0]  inv_settle;
  logic        error_flag;
  logic [1:0]  error_kind_q;
  logic [25:0] error_node_q;
  logic [3:0]  error_id_q;
  logic        status_idle;

  // WRITE CHANNEL
  // AW and W are registered at the edge whatever the ready, and the handshake is seen a cycle later. Each
  // ready is therefore raised for one edge at a time and dropped at the next, which leaves the cycle to see
  // whether it was taken. BREADY reaches lite_bvalid through one gate, because BVALID must fall at the edge
  // right after its handshake.
  logic        awvalid_q;
  logic        wvalid_q;
  logic        awready_q;
  logic        wready_q;
  logic [11:2] awaddr_in;
  logic [31:0] wdata_in;
  logic [3:0]  wstrb_in;
  logic        aw_accept;
  logic        w_accept;
  logic        aw_held;
  logic        w_held;
  logic [11:2] aw_addr_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        write_now;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_mapped;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q  <= 1'b0;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
    end else begin
      awvalid_q <= lite_awvalid;
      wvalid_q  <= lite_wvalid;
      awready_q <= lite_awready;
      wready_q  <= lite_wready;
    end
  end

  always_ff @(posedge lite_clk) begin
    awaddr_in <= lite_awaddr[11:2];
    wdata_in  <= lite_wdata;
    wstrb_in  <= lite_wstrb;
  end

  assign aw_accept = awvalid_q & awready_q;
  assign w_accept = wvalid_q & wready_q;
  assign write_now = (aw_held | aw_accept) & (w_held | w_accept);
  assign aw_held_next = (aw_held | aw_accept) & !write_now;
  assign w_held_next = (w_held | w_accept) & !write_now;
  assign bvalid_next = (lite_bvalid & !lite_bready) | write_now;

  assign write_addr = aw_held ? aw_addr_q : awaddr_in;
  assign write_data = w_held ? w_data_q : wdata_in;
  assign write_strb = w_held ? w_strb_q : wstrb_in;

  always_comb begin
    case (write_addr)
      ADDR_CTRL, ADDR_STATUS, ADDR_BASE_LO, ADDR_BASE_HI, ADDR_ERR_NODE, ADDR_ERR_ID,
      ADDR_READS, ADDR_HITS, ADDR_MISSES, ADDR_LINE_HITS,
      ADDR_AXI_READS, ADDR_FILLS, ADDR_AXI_ERRORS, ADDR_STRAY, ADDR_REPLAYS:
        write_mapped = 1'b1;
      default:
        write_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      aw_held      <= 1'b0;
      w_held       <= 1'b0;
      lite_awready <= 1'b0;
      lite_wready  <= 1'b0;
      lite_bvalid  <= 1'b0;
      lite_bresp   <= 2'd0;
    end else begin
      aw_held      <= aw_held_next;
      w_held       <= w_held_next;
      lite_bvalid  <= bvalid_next;
      lite_awready <= !aw_held_next & !bvalid_next & !aw_accept & !lite_awready;
      lite_wready  <= !w_held_next & !bvalid_next & !w_accept & !lite_wready;
      if (write_now)
        lite_bresp <= write_mapped ? 2'd0 : 2'd2;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (aw_accept)
      aw_addr_q <= awaddr_in;
    if (w_accept) begin
      w_data_q <= wdata_in;
      w_strb_q <= wstrb_in;
    end
  end

  // LITE REGISTER WRITES
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      enable            <= 1'b0;
      base_lo           <= '0;
      base_hi           <= '0;
      invalidate_write  <= 1'b0;
      error_clear_write <= 1'b0;
    end else begin
      invalidate_write  <= write_now & (write_addr == ADDR_CTRL) & write_strb[0] & write_data[1];
      error_clear_write <= write_now & (write_addr == ADDR_STATUS) & write_strb[0] & write_data[2];
      if (write_now & (write_addr == ADDR_CTRL) & write_strb[0])
        enable <= write_data[0];
      if (write_now & (write_addr == ADDR_BASE_LO)) begin
        if (write_strb[0])
          base_lo[7:6] <= write_data[7:6];
        if (write_strb[1])
          base_lo[15:8] <= write_data[15:8];
        if (write_strb[2])
          base_lo[23:16] <= write_data[23:16];
        if (write_strb[3])
          base_lo[31:24] <= write_data[31:24];
      end
      if (write_now & (write_addr == ADDR_BASE_HI)) begin
        if (write_strb[0])
          base_hi[7:0] <= write_data[7:0];
        if (write_strb[1])
          base_hi[15:8] <= write_data[15:8];
      end
    end
  end

  // READ CHANNEL
  // AR is registered at the edge like AW, with the same one-edge ready. The read value is taken into a clk
  // register in the clk cycle right after the accepting edge, so a counter reads as that edge left it, and
  // goes out at the next lite edge (straight from the mux if lite_clk runs at the clk rate). RREADY reaches
  // lite_rvalid through one gate, as BREADY does.
  logic        arvalid_q;
  logic        arready_q;
  logic [11:2] araddr_in;
  logic        ar_accept;
  logic        ar_accept_seen;
  logic        rvalid_next;
  logic [31:0] read_value;
  logic        read_mapped;
  logic [31:0] read_capture;
  logic        read_capture_mapped;
  logic        read_carry;          // the counter's pending carry, added on the way out
  logic        capture_carry;
  logic [31:0] read_result;
  logic [31:0] capture_result;
  logic [3:0]  count_index;
  logic        count_word;

  // Event counters, read here and counted below.
  logic [8:0][15:0] count_low;
  logic [8:0][15:0] count_high;
  logic [8:0]       count_carry;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      arvalid_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      arvalid_q <= lite_arvalid;
      arready_q <= lite_arready;
    end
  end

  always_ff @(posedge lite_clk) begin
    araddr_in <= lite_araddr[11:2];
  end

  assign ar_accept = arvalid_q & arready_q;
  assign rvalid_next = (lite_rvalid & !lite_rready) | ar_accept;
  assign count_word = (araddr_in >= ADDR_READS) & (araddr_in <= ADDR_REPLAYS);
  assign count_index = 4'(araddr_in[6:2] - 5'd8);
  assign read_carry = count_word & count_carry[count_index];
  assign read_result = {read_value[31:16] + {15'd0, read_carry}, read_value[15:0]};
  assign capture_result = {read_capture[31:16] + {15'd0, capture_carry}, read_capture[15:0]};

  always_comb begin
    read_mapped = 1'b1;
    case (araddr_in)
      ADDR_CTRL:       read_value = {31'd0, enable};
      ADDR_STATUS:     read_value = {29'd0, error_flag, inv_pending, status_idle};
      ADDR_BASE_LO:    read_value = {base_lo, 6'd0};
      ADDR_BASE_HI:    read_value = {16'd0, base_hi};
      ADDR_ERR_NODE:   read_value = {error_flag, 1'b0, error_kind_q, 2'd0, error_node_q};
      ADDR_ERR_ID:     read_value = {28'd0, error_id_q};
      ADDR_READS, ADDR_HITS, ADDR_MISSES, ADDR_LINE_HITS,
      ADDR_AXI_READS, ADDR_FILLS, ADDR_AXI_ERRORS, ADDR_STRAY, ADDR_REPLAYS:
        read_value = {count_high[count_index], count_low[count_index]};
      default: begin
        read_value  = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  // The accept flag lasts a whole lite cycle, and only its first clk cycle loads the capture.
  always_ff @(posedge clk) begin
    ar_accept_seen <= ar_accept;
  end

  always_ff @(posedge clk) begin
    if (ar_accept & !ar_accept_seen) begin
      read_capture        <= read_value;
      read_capture_mapped <= read_mapped;
      capture_carry       <= read_carry;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      lite_rvalid  <= 1'b0;
      lite_arready <= 1'b0;
      lite_rdata   <= 32'd0;
      lite_rresp   <= 2'd0;
    end else begin
      lite_rvalid  <= rvalid_next;
      lite_arready <= !rvalid_next & !lite_arready;
      if (ar_accept & ar_accept_seen) begin
        lite_rdata <= capture_result;
        lite_rresp <= read_capture_mapped ? 2'd0 : 2'd2;
      end else if (ar_accept) begin
        lite_rdata <= read_result;
        lite_rresp <= read_mapped ? 2'd0 : 2'd2;
      end
    end
  end

  // LITE TO CORE PULSES
  // The lite pulses last a whole lite cycle, and the first clk cycle of each makes the core pulse.
  // The edge flops reset to 1, so a write that lands during a core reset has no effect afterwards.
  logic invalidate_seen;
  logic error_clear_seen;
  logic invalidate_start;
  logic error_clear;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      invalidate_seen  <= 1'b1;
      error_clear_seen <= 1'b1;
    end else begin
      invalidate_seen  <= invalidate_write;
      error_clear_seen <= error_clear_write;
    end
  end

  assign invalidate_start = invalidate_write & !invalidate_seen;
  assign error_clear = error_clear_write & !error_clear_seen;

  // PARTITION STATUS
  logic [3:0]      idle_q;
  logic [3:0]      accept_q;
  logic [3:0]      respond_q;
  logic [3:0][5:0] outstanding;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      idle_q      <= 4'd0;
      accept_q    <= 4'd0;
      respond_q   <= 4'd0;
      outstanding <= '0;
    end else begin
      idle_q    <= part_idle;
      accept_q  <= port_accept;
      respond_q <= port_respond;
      for (int p = 0; p < 4; p++)
        outstanding[p] <= outstanding[p] + {5'd0, accept_q[p]} - {5'd0, respond_q[p]};
    end
  end

  assign status_idle = (outstanding == '0) & (accept_q == 4'd0) & top_empty;

  // INVALIDATE
  // Partition idle reports are trusted only once the hold has been out for four cycles,
  // so a report left over from the previous invalidate cannot complete this one.
  logic inv_fire;

  assign inv_fire = inv_pending & !ctl_invalidate & (inv_settle == 3'd4) & (&idle_q) & top_empty;
  assign flush = inv_fire;
  assign ctl_hold = inv_pending;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      inv_pending    <= 1'b0;
      inv_settle     <= 3'd0;
      ctl_invalidate <= 1'b0;
      ctl_enable     <= 1'b0;
    end else begin
      ctl_invalidate <= inv_fire;
      ctl_enable     <= enable;
      if (ctl_invalidate)
        inv_pending <= 1'b0;
      else if (invalidate_start)
        inv_pending <= 1'b1;
      if (!inv_pending | ctl_invalidate)
        inv_settle <= 3'd0;
      else if (inv_settle != 3'd4)
        inv_settle <= inv_settle + 3'd1;
    end
  end

  // The active base follows BASE in every cycle of a core reset and when an invalidate completes.
  always_ff @(posedge clk) begin
    if (!core_rst_n || inv_fire) begin
      base_active    <= {base_hi, base_lo};
      base_high_next <= base_hi + 16'd1;
    end
  end

  // ERROR CAPTURE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      error_flag   <= 1'b0;
      error_kind_q <= 2'd0;
      error_node_q <= 26'd0;
      error_id_q   <= 4'd0;
    end else if (error_event & (!error_flag | error_clear)) begin
      error_flag   <= 1'b1;
      error_kind_q <= error_kind;
      error_node_q <= error_node;
      error_id_q   <= error_id;
    end else if (error_clear) begin
      error_flag <= 1'b0;
    end
  end

  // EVENT COUNTERS
  // Events are registered, the partition pulses summed into a register, then added. Each counter is two
  // 16-bit halves with the carry between them registered, so the upper half lags by a cycle and a read adds
  // the carry back. The lower half wraps at most once in 16,000 cycles, so the carry never waits two cycles.
  logic [3:0]       read_q;
  logic [3:0]       hit_q;
  logic [3:0]       miss_q;
  logic [3:0]       replay_q;
  logic [8:0][2:0]  count_amount;
  logic             line_hit_q;
  logic             axi_read_q;
  logic             fill_q;
  logic             burst_error_q;
  logic             stray_q;

  function automatic logic [2:0] count_of(input logic [3:0] pulses);
    count_of = {2'd0, pulses[0]} + {2'd0, pulses[1]} + {2'd0, pulses[2]} + {2'd0, pulses[3]};
  endfunction

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_q        <= 4'd0;
      hit_q         <= 4'd0;
      miss_q        <= 4'd0;
      replay_q      <= 4'd0;
      line_hit_q    <= 1'b0;
      axi_read_q    <= 1'b0;
      fill_q        <= 1'b0;
      burst_error_q <= 1'b0;
      stray_q       <= 1'b0;
      count_amount  <= '0;
    end else begin
      read_q          <= evt_read;
      hit_q           <= evt_hit;
      miss_q          <= evt_miss;
      replay_q        <= evt_replay;
      line_hit_q      <= line_hit_event;
      axi_read_q      <= axi_read_event;
      fill_q          <= fill_event;
      burst_error_q   <= burst_error_event;
      stray_q         <= stray_event;
      count_amount[0] <= count_of(read_q);
      count_amount[1] <= count_of(hit_q);
      count_amount[2] <= count_of(miss_q);
      count_amount[3] <= {2'd0, line_hit_q};
      count_amount[4] <= {2'd0, axi_read_q};
      count_amount[5] <= {2'd0, fill_q};
      count_amount[6] <= {2'd0, burst_error_q};
      count_amount[7] <= {2'd0, stray_q};
      count_amount[8] <= count_of(replay_q);
    end
  end

  for (genvar c = 0; c < 9; c++) begin : g_count
    logic [16:0] low_sum;

    assign low_sum = {1'b0, count_low[c]} + {14'd0, count_amount[c]};

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        count_low[c]   <= 16'd0;
        count_high[c]  <= 16'd0;
        count_carry[c] <= 1'b0;
      end else begin
        count_low[c]   <= low_sum[15:0];
        count_carry[c] <= low_sum[16];
        count_high[c]  <= count_high[c] + {15'd0, count_carry[c]};
      end
    end
  end

endmodule
