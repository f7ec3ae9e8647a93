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

  // EVENTS
  input  logic [3:0]   evt_read,
  input  logic [3:0]   evt_hit,
  input  logic [3:0]   evt_miss,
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
  logic [31:0] count_reads;
  logic [31:0] count_hits;
  logic [31:0] count_misses;
  logic [31:0] count_line_hits;
  logic [31:0] count_axi_reads;
  logic [31:0] count_fills;
  logic [31:0] count_axi_errors;
  logic [31:0] count_stray;

  // WRITE CHANNEL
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

  assign aw_accept = lite_awvalid & lite_awready;
  assign w_accept = lite_wvalid & lite_wready;
  assign write_now = (aw_held | aw_accept) & (w_held | w_accept);
  assign aw_held_next = (aw_held | aw_accept) & !write_now;
  assign w_held_next = (w_held | w_accept) & !write_now;
  assign bvalid_next = (lite_bvalid & !lite_bready) | write_now;

  assign write_addr = aw_held ? aw_addr_q : lite_awaddr[11:2];
  assign write_data = w_held ? w_data_q : lite_wdata;
  assign write_strb = w_held ? w_strb_q : lite_wstrb;

  always_comb begin
    case (write_addr)
      ADDR_CTRL, ADDR_STATUS, ADDR_BASE_LO, ADDR_BASE_HI, ADDR_ERR_NODE, ADDR_ERR_ID,
      ADDR_READS, ADDR_HITS, ADDR_MISSES, ADDR_LINE_HITS,
      ADDR_AXI_READS, ADDR_FILLS, ADDR_AXI_ERRORS, ADDR_STRAY:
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
      lite_awready <= !aw_held_next & !bvalid_next;
      lite_wready  <= !w_held_next & !bvalid_next;
      if (write_now)
        lite_bresp <= write_mapped ? 2'd0 : 2'd2;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (aw_accept)
      aw_addr_q <= lite_awaddr[11:2];
    if (w_accept) begin
      w_data_q <= lite_wdata;
      w_strb_q <= lite_wstrb;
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
  // Read data is taken at the edge that accepts the address, so a counter reads as it stands at that edge.
  logic        ar_accept;
  logic        rvalid_next;
  logic [31:0] read_value;
  logic        read_mapped;

  assign ar_accept = lite_arvalid & lite_arready;
  assign rvalid_next = (lite_rvalid & !lite_rready) | ar_accept;

  always_comb begin
    read_mapped = 1'b1;
    case (lite_araddr[11:2])
      ADDR_CTRL:       read_value = {31'd0, enable};
      ADDR_STATUS:     read_value = {29'd0, error_flag, inv_pending, status_idle};
      ADDR_BASE_LO:    read_value = {base_lo, 6'd0};
      ADDR_BASE_HI:    read_value = {16'd0, base_hi};
      ADDR_ERR_NODE:   read_value = {error_flag, 1'b0, error_kind_q, 2'd0, error_node_q};
      ADDR_ERR_ID:     read_value = {28'd0, error_id_q};
      ADDR_READS:      read_value = count_reads;
      ADDR_HITS:       read_value = count_hits;
      ADDR_MISSES:     read_value = count_misses;
      ADDR_LINE_HITS:  read_value = count_line_hits;
      ADDR_AXI_READS:  read_value = count_axi_reads;
      ADDR_FILLS:      read_value = count_fills;
      ADDR_AXI_ERRORS: read_value = count_axi_errors;
      ADDR_STRAY:      read_value = count_stray;
      default: begin
        read_value  = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      lite_rvalid  <= 1'b0;
      lite_arready <= 1'b0;
      lite_rdata   <= 32'd0;
      lite_rresp   <= 2'd0;
    end else begin
      lite_rvalid  <= rvalid_next;
      lite_arready <= !rvalid_next;
      if (ar_accept) begin
        lite_rdata <= read_value;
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
    if (!core_rst_n || inv_fire)
      base_active <= {base_hi, base_lo};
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
  // Events are registered, the partition pulses summed into a register, then added.
  logic [3:0] read_q;
  logic [3:0] hit_q;
  logic [3:0] miss_q;
  logic [2:0] read_sum;
  logic [2:0] hit_sum;
  logic [2:0] miss_sum;
  logic       line_hit_q;
  logic       axi_read_q;
  logic       fill_q;
  logic       burst_error_q;
  logic       stray_q;

  function automatic logic [2:0] count_of(input logic [3:0] pulses);
    count_of = {2'd0, pulses[0]} + {2'd0, pulses[1]} + {2'd0, pulses[2]} + {2'd0, pulses[3]};
  endfunction

  // The upper half is incremented beside the lower half and picked by its carry, to halve the carry chain.
  function automatic logic [31:0] count_step(input logic [31:0] value, input logic [2:0] amount);
    logic [16:0] low_sum;
    logic [15:0] high_next;
    low_sum = {1'b0, value[15:0]} + {14'd0, amount};
    high_next = value[31:16] + 16'd1;
    count_step = {low_sum[16] ? high_next : value[31:16], low_sum[15:0]};
  endfunction

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_q           <= 4'd0;
      hit_q            <= 4'd0;
      miss_q           <= 4'd0;
      read_sum         <= 3'd0;
      hit_sum          <= 3'd0;
      miss_sum         <= 3'd0;
      line_hit_q       <= 1'b0;
      axi_read_q       <= 1'b0;
      fill_q           <= 1'b0;
      burst_error_q    <= 1'b0;
      stray_q          <= 1'b0;
      count_reads      <= 32'd0;
      count_hits       <= 32'd0;
      count_misses     <= 32'd0;
      count_line_hits  <= 32'd0;
      count_axi_reads  <= 32'd0;
      count_fills      <= 32'd0;
      count_axi_errors <= 32'd0;
      count_stray      <= 32'd0;
    end else begin
      read_q           <= evt_read;
      hit_q            <= evt_hit;
      miss_q           <= evt_miss;
      read_sum         <= count_of(read_q);
      hit_sum          <= count_of(hit_q);
      miss_sum         <= count_of(miss_q);
      line_hit_q       <= line_hit_event;
      axi_read_q       <= axi_read_event;
      fill_q           <= fill_event;
      burst_error_q    <= burst_error_event;
      stray_q          <= stray_event;
      count_reads      <= count_step(count_reads, read_sum);
      count_hits       <= count_step(count_hits, hit_sum);
      count_misses     <= count_step(count_misses, miss_sum);
      count_line_hits  <= count_step(count_line_hits, {2'd0, line_hit_q});
      count_axi_reads  <= count_step(count_axi_reads, {2'd0, axi_read_q});
      count_fills      <= count_step(count_fills, {2'd0, fill_q});
      count_axi_errors <= count_step(count_axi_errors, {2'd0, burst_error_q});
      count_stray      <= count_step(count_stray, {2'd0, stray_q});
    end
  end

endmodule
