module nds_tb;

  import nds_tb_pkg::*;

  // CLOCKS AND RESETS
  logic        clk;
  logic        lite_clock;           // the integrator's 530 MHz clock
  logic        clk_lite_en;
  logic        rst_n;
  logic        rst_lite_n;
  string       core_reset_place;     // where rst_n was last asserted
  string       lite_reset_place;
  int          core_reset_falls;
  int          lite_reset_falls;
  int          core_first_edges;     // first edges checked
  int          lite_first_edges;
  real         period_ns;
  int          period_ps;
  logic [31:0] seed;
  string       test_name;
  longint      max_edges;

  // READER PORTS
  logic         req_valid [PORTS];
  logic         req_ready [PORTS];
  logic [25:0]  req_node [PORTS];
  logic [7:0]   req_tag [PORTS];
  logic         rsp_valid [PORTS];
  logic         rsp_ready [PORTS];
  logic [767:0] rsp_node [PORTS];
  logic [7:0]   rsp_tag [PORTS];
  logic         rsp_error [PORTS];

  // AXI4 READ
  logic         axi_arvalid;
  logic         axi_arready;
  logic [47:0]  axi_araddr;
  logic [3:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [3:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // AXI4-LITE
  logic         lite_awvalid;
  logic         lite_awready;
  logic [11:0]  lite_awaddr;
  logic         lite_wvalid;
  logic         lite_wready;
  logic [31:0]  lite_wdata;
  logic [3:0]   lite_wstrb;
  logic         lite_bvalid;
  logic         lite_bready;
  logic [1:0]   lite_bresp;
  logic         lite_arvalid;
  logic         lite_arready;
  logic [11:0]  lite_araddr;
  logic         lite_rvalid;
  logic         lite_rready;
  logic [31:0]  lite_rdata;
  logic [1:0]   lite_rresp;

  // TEXTURE AND SCAN
  logic         test_mode;
  logic [527:0] tex_in;
  logic [527:0] tex_out;
  logic [103:0] scan_out;

  // DESIGN
  nds_top dut (
    .clk            (clk),
    .clk_lite_en    (clk_lite_en),
    .rst_n          (rst_n),
    .rst_lite_n     (rst_lite_n),
    .rd0_req_valid  (req_valid[0]),
    .rd0_req_ready  (req_ready[0]),
    .rd0_req_node   (req_node[0]),
    .rd0_req_tag    (req_tag[0]),
    .rd0_rsp_valid  (rsp_valid[0]),
    .rd0_rsp_ready  (rsp_ready[0]),
    .rd0_rsp_node   (rsp_node[0]),
    .rd0_rsp_tag    (rsp_tag[0]),
    .rd0_rsp_error  (rsp_error[0]),
    .rd1_req_valid  (req_valid[1]),
    .rd1_req_ready  (req_ready[1]),
    .rd1_req_node   (req_node[1]),
    .rd1_req_tag    (req_tag[1]),
    .rd1_rsp_valid  (rsp_valid[1]),
    .rd1_rsp_ready  (rsp_ready[1]),
    .rd1_rsp_node   (rsp_node[1]),
    .rd1_rsp_tag    (rsp_tag[1]),
    .rd1_rsp_error  (rsp_error[1]),
    .rd2_req_valid  (req_valid[2]),
    .rd2_req_ready  (req_ready[2]),
    .rd2_req_node   (req_node[2]),
    .rd2_req_tag    (req_tag[2]),
    .rd2_rsp_valid  (rsp_valid[2]),
    .rd2_rsp_ready  (rsp_ready[2]),
    .rd2_rsp_node   (rsp_node[2]),
    .rd2_rsp_tag    (rsp_tag[2]),
    .rd2_rsp_error  (rsp_error[2]),
    .rd3_req_valid  (req_valid[3]),
    .rd3_req_ready  (req_ready[3]),
    .rd3_req_node   (req_node[3]),
    .rd3_req_tag    (req_tag[3]),
    .rd3_rsp_valid  (rsp_valid[3]),
    .rd3_rsp_ready  (rsp_ready[3]),
    .rd3_rsp_node   (rsp_node[3]),
    .rd3_rsp_tag    (rsp_tag[3]),
    .rd3_rsp_error  (rsp_error[3]),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rid        (axi_rid),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .tex_in         (tex_in),
    .tex_out        (tex_out),
    .lite_awvalid   (lite_awvalid),
    .lite_awready   (lite_awready),
    .lite_awaddr    (lite_awaddr),
    .lite_wvalid    (lite_wvalid),
    .lite_wready    (lite_wready),
    .lite_wdata     (lite_wdata),
    .lite_wstrb     (lite_wstrb),
    .lite_bvalid    (lite_bvalid),
    .lite_bready    (lite_bready),
    .lite_bresp     (lite_bresp),
    .lite_arvalid   (lite_arvalid),
    .lite_arready   (lite_arready),
    .lite_araddr    (lite_araddr),
    .lite_rvalid    (lite_rvalid),
    .lite_rready    (lite_rready),
    .lite_rdata     (lite_rdata),
    .lite_rresp     (lite_rresp),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (104'd0),
    .scan_out       (scan_out)
  );

  // READERS AND MEMORY
  for (genvar port = 0; port < PORTS; port++) begin : g_reader
    nds_tb_reader #(.PORT(port)) u_reader (
      .clk       (clk),
      .rst_n     (rst_n),
      .seed      (seed),
      .direct_reset (test_mode),
      .req_valid (req_valid[port]),
      .req_ready (req_ready[port]),
      .req_node  (req_node[port]),
      .req_tag   (req_tag[port]),
      .rsp_valid (rsp_valid[port]),
      .rsp_ready (rsp_ready[port]),
      .rsp_node  (rsp_node[port]),
      .rsp_tag   (rsp_tag[port]),
      .rsp_error (rsp_error[port])
    );
  end

  nds_tb_mem u_mem (
    .clk     (clk),
    .rst_n   (rst_n),
    .seed    (seed),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arid    (axi_arid),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rid     (axi_rid),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  // RUN END

  task automatic finish_run();
    $display("SUMMARY test %s seed %0d edges %0d reads %0d responses %0d errors %0d AR %0d", test_name, seed, cycle,
             accepted[0] + accepted[1] + accepted[2] + accepted[3], responded[0] + responded[1] + responded[2] + responded[3],
             count_rsp_error, count_ar);
    $display("RESETS first edge checked after %0d of %0d assertions of rst_n and %0d of %0d of rst_lite_n",
             core_first_edges, core_reset_falls, lite_first_edges, lite_reset_falls);
    if (core_first_edges != core_reset_falls || lite_first_edges != lite_reset_falls || core_reset_falls == 0
        || lite_reset_falls == 0)
      fail("the first edge of a reset was not checked");
    if (idle_checkers != 0)
      $display("IDLE %0d partitions: %0d idle edges checked, %0d holds met a ready port, %0d requests accepted at the last edge the hold allows",
               idle_checkers, idle_reports, hold_with_ready, hold_slips);
    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // CLOCK GENERATION
  // Both clocks come from one process, so the 530 MHz clock rises together with clk on the even edges.
  initial begin
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    clk = 0;
    lite_clock = 0;
    #(low_ps * 1ps);
    forever begin
      cycle++;
      clk = 1;
      lite_clock = cycle % 2 == 0;
      #(high_ps * 1ps);
      clk = 0;
      #(low_ps * 1ps);
      if (cycle >= max_edges) begin
        fail($sformatf("watchdog: test still running after %0d edges", max_edges));
        finish_run();
      end
    end
  end

  // clk_lite_en is the 530 MHz clock sampled as data on clk.
  always @(posedge clk)
    clk_lite_en <= cycle % 2 == 0;

  // TEXTURE BUS
  logic [527:0] tex_seen_1;
  logic [527:0] tex_seen_2;
  logic [63:0]  tex_rng;
  longint       tex_checks;
  int           tex_failures;

  initial begin
    tex_rng = 64'h7E57_0000_0000_0001;
    for (int word = 0; word < 17; word++)
      tex_in[32 * word +: 32] = 32'(rng_step(tex_rng));
  end

  always @(posedge clk) begin
    if (cycle >= 2) begin
      tex_checks++;
      if (tex_out !== tex_seen_2) begin
        tex_failures++;
        if (tex_failures <= 5)
          fail("tex_out differs from tex_in two edges earlier");
      end
    end
    tex_seen_2 = tex_seen_1;
    tex_seen_1 = tex_in;
    for (int word = 0; word < 17; word++)
      tex_in[32 * word +: 32] <= 32'(rng_step(tex_rng));
  end

  // AXI4-LITE RESET MONITOR
  int lite_reset_edges;
  int lite_release_edges;

  always @(posedge lite_clock) begin
    if (!rst_lite_n) begin
      if (lite_reset_edges >= 1) begin
        if (lite_awready !== 1'b0 || lite_wready !== 1'b0 || lite_arready !== 1'b0 || lite_bvalid !== 1'b0
            || lite_rvalid !== 1'b0)
          fail($sformatf("AXI4-Lite outputs during lite reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                         lite_awready, lite_wready, lite_arready, lite_bvalid, lite_rvalid));
      end
      lite_reset_edges++;
      lite_release_edges = 0;
    end else begin
      if (lite_release_edges < 2 && !test_mode && (lite_awready !== 1'b0 || lite_wready !== 1'b0 || lite_arready !== 1'b0))
        fail($sformatf("AXI4-Lite ready sampled 1 at lite edge %0d after lite reset release", lite_release_edges));
      lite_release_edges++;
      lite_reset_edges = 0;
    end
  end

  // AXI4-LITE MASTER
  longint lite_response_edge;        // edge at which the last write response was taken
  longint lite_accept_edge;          // edge at which the last write was accepted
  longint lite_read_accept_edge;     // edge at which the last read was accepted

  initial begin
    lite_awvalid = 0;
    lite_awaddr = '0;
    lite_wvalid = 0;
    lite_wdata = '0;
    lite_wstrb = '0;
    lite_bready = 0;
    lite_arvalid = 0;
    lite_araddr = '0;
    lite_rready = 0;
  end

  function automatic bit csr_mapped(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word <= 12'h014 || (word >= CNT_READS && word <= CNT_REPLAYS);
  endfunction

  // The master samples at the rising edge of the 530 MHz clock and drives at the next falling edge of clk.
  task automatic lite_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int order,
                                output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    bit aw_taken;
    bit w_taken;
    int waited;
    resp = 2'bxx;
    @(posedge lite_clock);
    @(negedge clk);
    aw_done = 0;
    w_done = 0;
    if (order != 2) begin
      lite_awvalid = 1;
      lite_awaddr = address;
    end
    if (order != 1) begin
      lite_wvalid = 1;
      lite_wdata = data;
      lite_wstrb = strobe;
    end
    waited = 0;
    while (!(aw_done && w_done)) begin
      @(posedge lite_clock);
      aw_taken = lite_awvalid && lite_awready === 1'b1;
      w_taken = lite_wvalid && lite_wready === 1'b1;
      if (aw_taken || w_taken)
        lite_accept_edge = cycle;
      @(negedge clk);
      waited++;
      // Once a channel is taken its payload turns to the complement, so a slave that loads it after the handshake
      // writes the wrong register or value.
      if (aw_taken) begin
        aw_done = 1;
        lite_awvalid = 0;
        lite_awaddr = ~address;
      end
      if (w_taken) begin
        w_done = 1;
        lite_wvalid = 0;
        lite_wdata = ~data;
        lite_wstrb = ~strobe;
      end
      if (waited == 2 && order == 1) begin
        lite_wvalid = 1;
        lite_wdata = data;
        lite_wstrb = strobe;
      end
      if (waited == 2 && order == 2) begin
        lite_awvalid = 1;
        lite_awaddr = address;
      end
      if (waited > 200) begin
        fail($sformatf("AXI4-Lite write to %h not accepted", address));
        lite_awvalid = 0;
        lite_wvalid = 0;
        return;
      end
    end
    lite_bready = 1;
    waited = 0;
    forever begin
      @(posedge lite_clock);
      if (lite_bvalid === 1'b1 && lite_bready)
        break;
      if (++waited > 200) begin
        fail($sformatf("AXI4-Lite write to %h got no response", address));
        @(negedge clk);
        lite_bready = 0;
        return;
      end
    end
    resp = lite_bresp;
    lite_response_edge = cycle;
    @(negedge clk);
    lite_bready = 0;
  endtask

  task automatic lite_read_raw(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    data = 'x;
    resp = 2'bxx;
    @(posedge lite_clock);
    @(negedge clk);
    lite_arvalid = 1;
    lite_araddr = address;
    waited = 0;
    forever begin
      @(posedge lite_clock);
      if (lite_arvalid && lite_arready === 1'b1) begin
        lite_read_accept_edge = cycle;
        break;
      end
      if (++waited > 200) begin
        fail($sformatf("AXI4-Lite read of %h not accepted", address));
        @(negedge clk);
        lite_arvalid = 0;
        return;
      end
    end
    @(negedge clk);
    lite_arvalid = 0;
    lite_rready = 1;
    waited = 0;
    forever begin
      @(posedge lite_clock);
      if (lite_rvalid === 1'b1 && lite_rready)
        break;
      if (++waited > 200) begin
        fail($sformatf("AXI4-Lite read of %h got no response", address));
        @(negedge clk);
        lite_rready = 0;
        return;
      end
    end
    data = lite_rdata;
    resp = lite_rresp;
    @(negedge clk);
    lite_rready = 0;
  endtask

  // AXI4-LITE SERVERS
  // One process runs every write and one every read, so a write and a read can be in flight together and each access
  // is written out once in the simulation model.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          order;
  } lite_access_t;

  lite_access_t lite_write_queue [$];
  lite_access_t lite_read_queue [$];
  int           lite_write_tickets;
  int           lite_read_tickets;
  int           lite_write_done;
  int           lite_read_done;
  logic [1:0]   lite_write_resp;
  logic [31:0]  lite_read_data;
  logic [1:0]   lite_read_resp;

  initial begin
    lite_access_t access;
    lite_write_done = 0;
    forever begin
      @(negedge clk);
      if (lite_write_queue.size() > 0) begin
        access = lite_write_queue.pop_front();
        lite_write_raw(access.address, access.data, access.strobe, access.order, lite_write_resp);
        lite_write_done++;
      end
    end
  end

  initial begin
    lite_access_t access;
    lite_read_done = 0;
    forever begin
      @(negedge clk);
      if (lite_read_queue.size() > 0) begin
        access = lite_read_queue.pop_front();
        lite_read_raw(access.address, lite_read_data, lite_read_resp);
        lite_read_done++;
      end
    end
  end

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int order,
                            output logic [1:0] resp);
    int ticket;
    ticket = ++lite_write_tickets;
    lite_write_queue.push_back('{address: address, data: data, strobe: strobe, order: order});
    while (lite_write_done < ticket)
      @(negedge clk);
    resp = lite_write_resp;
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    int ticket;
    ticket = ++lite_read_tickets;
    lite_read_queue.push_back('{address: address, data: 32'd0, strobe: 4'd0, order: 0});
    while (lite_read_done < ticket)
      @(negedge clk);
    data = lite_read_data;
    resp = lite_read_resp;
  endtask

  // Register model of a write the slave answered.
  function automatic void model_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask;
    for (int lane = 0; lane < 4; lane++)
      mask[8 * lane +: 8] = {8{strobe[lane]}};
    case ({address[11:2], 2'b00})
      CTRL: begin
        if (strobe[0]) begin
          reg_ctrl[0] = data[0];
          if (data[1] && rst_n && !inv_pending) begin
            inv_pending = 1;
            inv_write_edge = lite_accept_edge;
            inv_close_edge = lite_response_edge + 2;
            base_next_used = 0;
            clear_line_model();
          end
        end
      end
      STATUS: begin
        if (strobe[0] && data[2] && rst_n) begin
          status_error = 0;
          beat_capture_valid = 0;
        end
      end
      BASE_LO:
        reg_base_lo = ((reg_base_lo & ~mask) | (data & mask)) & 32'hFFFF_FFC0;
      BASE_HI:
        reg_base_hi = ((reg_base_hi & ~mask) | (data & mask)) & 32'h0000_FFFF;
      default: ;
    endcase
    if (inv_pending)
      base_next = base_register();
  endfunction

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int order = 0);
    logic [1:0] resp;
    bit         opening;
    bit         closing;
    opening = {address[11:2], 2'b00} == CTRL && strobe[0] && data[0];
    closing = {address[11:2], 2'b00} == CTRL && strobe[0] && !data[0];
    if (opening)
      forbid_accept = 0;
    lite_write(address, data, strobe, order, resp);
    if (resp !== (csr_mapped(address) ? 2'd0 : 2'd2))
      fail($sformatf("write of %h to %h answered BRESP %0d", data, address, resp));
    if (resp === 2'd0)
      model_write(address, data, strobe);
    // The ports are closed from the second edge after the one at which the write response was taken.
    if (closing && !forbid_accept) begin
      forbid_accept = 1;
      forbid_from = lite_response_edge + 2;
    end
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    lite_read(address, data, resp);
    if (resp !== (csr_mapped(address) ? 2'd0 : 2'd2))
      fail($sformatf("read of %h answered RRESP %0d", address, resp));
  endtask

  task automatic csr_expect(input logic [11:0] address, input logic [31:0] expected, input string what = "");
    logic [31:0] data;
    csr_read(address, data);
    if (data !== expected)
      fail($sformatf("read of %h %s gave %h, expected %h", address, what, data, expected));
  endtask

  // A write and a read in flight together, each on its own server. The write must not close the ports. A fork would
  // do the same, but the simulator's coverage build splits the test's routine between a fork and its join.
  task automatic csr_write_beside_read(input logic [11:0] address, input logic [31:0] data, input logic [11:0] read_address,
                                       input logic [31:0] expected, input string what);
    int ticket;
    if ({address[11:2], 2'b00} == CTRL && data[0])
      forbid_accept = 0;
    ticket = ++lite_write_tickets;
    lite_write_queue.push_back('{address: address, data: data, strobe: 4'hF, order: 0});
    csr_expect(read_address, expected, what);
    while (lite_write_done < ticket)
      @(negedge clk);
    if (lite_write_resp !== 2'd0)
      fail($sformatf("write of %h to %h answered BRESP %0d", data, address, lite_write_resp));
    else
      model_write(address, data, 4'hF);
  endtask

  // SEQUENCER TASKS

  task automatic settle();
    @(negedge clk);
  endtask

  task automatic edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic report_hang(input string where);
    fail($sformatf("%s: no progress; outstanding %0d %0d %0d %0d, queued %0d %0d %0d %0d, bursts in flight %0d", where,
                   outstanding[0], outstanding[1], outstanding[2], outstanding[3], read_queue[0].size(),
                   read_queue[1].size(), read_queue[2].size(), read_queue[3].size(), inflight));
    for (int port = 0; port < PORTS; port++)
      for (int tag = 0; tag < 256; tag++)
        if (g_reader_tag_busy(port, tag))
          $display("  port %0d tag %0d node %0h accepted at edge %0d", port, tag, g_reader_tag_node(port, tag),
                   g_reader_tag_edge(port, tag));
    finish_run();
  endtask

  function automatic bit g_reader_tag_busy(int port, int tag);
    case (port)
      0: return g_reader[0].u_reader.tag_busy[tag];
      1: return g_reader[1].u_reader.tag_busy[tag];
      2: return g_reader[2].u_reader.tag_busy[tag];
      default: return g_reader[3].u_reader.tag_busy[tag];
    endcase
  endfunction

  function automatic logic [25:0] g_reader_tag_node(int port, int tag);
    case (port)
      0: return g_reader[0].u_reader.tag_node[tag];
      1: return g_reader[1].u_reader.tag_node[tag];
      2: return g_reader[2].u_reader.tag_node[tag];
      default: return g_reader[3].u_reader.tag_node[tag];
    endcase
  endfunction

  function automatic longint g_reader_tag_edge(int port, int tag);
    case (port)
      0: return g_reader[0].u_reader.tag_edge[tag];
      1: return g_reader[1].u_reader.tag_edge[tag];
      2: return g_reader[2].u_reader.tag_edge[tag];
      default: return g_reader[3].u_reader.tag_edge[tag];
    endcase
  endfunction

  // A request taken from the queue and offered, but not yet accepted, is neither queued nor outstanding.
  function automatic bit g_reader_offering();
    return g_reader[0].u_reader.offer_valid || g_reader[1].u_reader.offer_valid || g_reader[2].u_reader.offer_valid
           || g_reader[3].u_reader.offer_valid;
  endfunction

  task automatic drain(input int limit = 20000, input string where = "drain");
    int waited;
    settle();
    waited = 0;
    while (queued_reads() != 0 || inflight != 0) begin
      @(negedge clk);
      if (++waited > limit)
        report_hang(where);
    end
    edges(24);
  endtask

  // Drain for sequences whose next step needs every response of this one. A port that is open takes an offered
  // request within a few edges, and drain alone can return while a request is offered but not yet accepted.
  task automatic drain_offered(input string where);
    int waited;
    settle();
    waited = 0;
    while (g_reader_offering()) begin
      @(negedge clk);
      if (++waited > 2000)
        report_hang(where);
    end
    drain(20000, where);
  endtask

  // While STATUS reads INV_BUSY 1 the ports are closed, so no request may be accepted from the closing edge up to the
  // edge that accepted the last such read.
  task automatic wait_invalidate();
    logic [31:0] status;
    longint      busy_until;
    busy_until = inv_close_edge - 1;
    for (int poll = 0; poll < 400; poll++) begin
      csr_read(STATUS, status);
      if (status[1])
        busy_until = lite_read_accept_edge;
      else begin
        settle();
        foreach (accept_history[index])
          if (accept_history[index] >= inv_close_edge && accept_history[index] <= busy_until)
            fail($sformatf("request accepted at edge %0d while an invalidate was pending (ports closed from edge %0d)",
                           accept_history[index], inv_close_edge));
        inv_pending = 0;
        base_active = base_next;
        return;
      end
    end
    report_hang("invalidate never completed");
  endtask

  task automatic invalidate();
    csr_write(CTRL, {30'd0, 1'b1, reg_ctrl[0]});
    wait_invalidate();
  endtask

  task automatic set_base(input logic [47:0] base);
    csr_write(BASE_LO, base[31:0]);
    csr_write(BASE_HI, {16'd0, base[47:32]});
  endtask

  function automatic logic [47:0] random_base();
    logic [47:0] base;
    base = 48'(rng_step(sequence_rng));
    base[5:0] = 0;
    // Some bases sit near the top of the address space, so ARADDR wraps modulo 2^48.
    if (rand_below(sequence_rng, 4) == 0)
      base[47:32] = 16'hFFFF;
    return base;
  endfunction

  task automatic check_capture(input string where);
    logic [31:0] status;
    logic [31:0] node_word;
    logic [31:0] id_word;
    csr_read(STATUS, status);
    csr_read(ERR_NODE, node_word);
    csr_read(ERR_ID, id_word);
    if (status[2] !== status_error)
      fail($sformatf("%s: STATUS.ERROR %0d, expected %0d", where, status[2], status_error));
    if (node_word[31] !== beat_capture_valid)
      fail($sformatf("%s: ERR_NODE.VALID %0d, expected %0d", where, node_word[31], beat_capture_valid));
    // The capture is made at the first bad beat, with the kind of that beat.
    if (node_word[29:28] !== 2'(beat_capture_kind) || node_word[25:0] !== beat_capture_node
        || id_word[3:0] !== 4'(beat_capture_id))
      fail($sformatf("%s: ERR_NODE %h ERR_ID %h, expected node %h kind %0d id %0d", where, node_word, id_word,
                     beat_capture_node, beat_capture_kind, beat_capture_id));
    if (node_word[30] !== 1'b0 || node_word[27:26] !== 2'b0 || id_word[31:4] !== '0)
      fail($sformatf("%s: unlisted bits of ERR_NODE %h or ERR_ID %h not 0", where, node_word, id_word));
  endtask

  // Counters against the bench's own counts, with the block idle. Every parked reader is granted once, so CNT_REPLAYS
  // grows at least as CNT_MISSES does between two idle points, and exactly as much when no read met another of its
  // partition set on its port.
  task automatic check_counters(input string where, input longint misses = -1, input longint line_hits = -1,
                                input longint replays = -1);
    logic [31:0] status;
    logic [31:0] value [COUNTERS];
    logic [31:0] replays_added;
    logic [31:0] misses_added;
    bit          idle;
    bit          exact;
    string       replay_check;
    idle = 0;
    for (int poll = 0; poll < 20 && !idle; poll++) begin
      csr_read(STATUS, status);
      idle = status[0];
    end
    if (!idle)
      fail($sformatf("%s: STATUS.IDLE not 1 with no request in flight", where));
    for (int index = 0; index < COUNTERS; index++)
      csr_read(CNT_READS + 12'(4 * index), value[index]);
    if (value[0] !== 32'(count_reads))
      fail($sformatf("%s: CNT_READS %0d, bench accepted %0d", where, value[0], count_reads));
    if (value[1] !== 32'(count_rsp_data))
      fail($sformatf("%s: CNT_HITS %0d, bench saw %0d data responses", where, value[1], count_rsp_data));
    if (misses >= 0 && value[2] !== 32'(misses))
      fail($sformatf("%s: CNT_MISSES %0d, expected %0d", where, value[2], misses));
    if (line_hits >= 0 && value[3] !== 32'(line_hits))
      fail($sformatf("%s: CNT_LINE_HITS %0d, expected %0d", where, value[3], line_hits));
    if (value[4] !== 32'(count_ar))
      fail($sformatf("%s: CNT_AXI_READS %0d, bench saw %0d AR transfers", where, value[4], count_ar));
    if (value[5] !== value[3] + value[4])
      fail($sformatf("%s: CNT_FILLS %0d is not CNT_LINE_HITS %0d plus CNT_AXI_READS %0d", where, value[5], value[3],
                     value[4]));
    if (value[2] < value[5])
      fail($sformatf("%s: CNT_MISSES %0d below CNT_FILLS %0d", where, value[2], value[5]));
    if (value[6] !== 32'(count_axi_error))
      fail($sformatf("%s: CNT_AXI_ERRORS %0d, bench sent %0d error bursts", where, value[6], count_axi_error));
    if (value[7] !== 32'(count_stray))
      fail($sformatf("%s: CNT_STRAY %0d, bench sent %0d stray beats", where, value[7], count_stray));

    // Replays
    if ($isunknown(value[8]) || value[8] < value[2])
      fail($sformatf("%s: CNT_REPLAYS %0d below CNT_MISSES %0d", where, value[8], value[2]));
    if (value[2] != 0 && value[8] == 0)
      fail($sformatf("%s: CNT_REPLAYS 0 with CNT_MISSES %0d", where, value[2]));
    if (replays >= 0 && value[8] !== 32'(replays))
      fail($sformatf("%s: CNT_REPLAYS %0d, expected %0d", where, value[8], replays));
    exact = 0;
    if (idle && replay_snapshot_valid && queued_reads() == 0) begin
      misses_added = value[2] - snapshot_misses;
      replays_added = value[8] - snapshot_replays;
      exact = shared_set_accepts == 0;
      if (replays_added < misses_added)
        fail($sformatf("%s: CNT_REPLAYS grew by %0d and CNT_MISSES by %0d since the last idle check", where, replays_added,
                       misses_added));
      else if (exact && replays_added != misses_added)
        fail($sformatf("%s: CNT_REPLAYS grew by %0d and CNT_MISSES by %0d since the last idle check, with no read meeting another of its partition set on its port",
                       where, replays_added, misses_added));
    end
    replay_snapshot_valid = idle && queued_reads() == 0;
    snapshot_misses = value[2];
    snapshot_replays = value[8];
    shared_set_accepts = 0;
    if (replays >= 0)
      replay_check = "replays as the stimulus gives";
    else if (exact)
      replay_check = "replays added equal misses added";
    else
      replay_check = "replays at least misses";
    $display("COUNTERS %s edge %0d: reads %0d hits %0d misses %0d line_hits %0d axi_reads %0d fills %0d axi_errors %0d stray %0d replays %0d (%s)",
             where, cycle, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8],
             replay_check);
  endtask

  // RESETS

  task automatic core_reset(input int length, input string where);
    core_reset_begin(where);
    repeat (length) @(posedge clk);
    core_reset_end();
  endtask

  task automatic core_reset_begin(input string where);
    settle();
    core_reset_place = where;
    // Asserted between edges, as an asynchronous reset may be.
    rst_n = 0;
    core_reset_forget();
  endtask

  // Bench state that a core reset clears.
  function automatic void core_reset_forget();
    count_reads = 0;
    count_rsp_data = 0;
    count_rsp_error = 0;
    count_ar = 0;
    count_axi_error = 0;
    count_stray = 0;
    clear_line_model();
    inv_pending = 0;
    status_error = 0;
    beat_capture_valid = 0;
    beat_capture_node = '0;
    beat_capture_kind = 0;
    beat_capture_id = 0;
    closed_manual = 0;
    replay_snapshot_valid = 1;
    snapshot_misses = '0;
    snapshot_replays = '0;
    shared_set_accepts = 0;
  endfunction

  // base_active follows BASE in every cycle of the reset.
  task automatic core_reset_end();
    settle();
    base_active = base_register();
    rst_n = 1;
    core_reset_release = cycle + 1;
  endtask

  task automatic lite_reset(input int length, input string where);
    settle();
    lite_reset_place = where;
    rst_lite_n = 0;
    lite_awvalid = 0;
    lite_wvalid = 0;
    lite_arvalid = 0;
    lite_bready = 0;
    lite_rready = 0;
    lite_reset_forget();
    repeat (length) @(posedge lite_clock);
    settle();
    rst_lite_n = 1;
  endtask

  // Register model after a lite reset. ENABLE returns to 0, so the ports close within 8 edges.
  function automatic void lite_reset_forget();
    reg_ctrl = 0;
    reg_base_lo = 0;
    reg_base_hi = 0;
    if (inv_pending)
      base_next = 0;
    if (!forbid_accept) begin
      forbid_accept = 1;
      forbid_from = cycle + 9;
    end
  endfunction

  // FIRST EDGE OF A RESET
  // Edge e is the first edge of a domain's clock after its reset falls. Each reset is asserted asynchronously, so
  // every ready and valid output of the domain must already be sampled 0 at edge e and no handshake completes there.
  typedef struct {
    logic [PORTS-1:0] req_valid;
    logic [PORTS-1:0] req_ready;
    logic [PORTS-1:0] rsp_valid;
    logic [PORTS-1:0] rsp_ready;
    logic             arvalid;
    logic             arready;
    logic             rvalid;
    logic             rready;
  } core_edge_t;

  typedef struct {
    logic awvalid;
    logic awready;
    logic wvalid;
    logic wready;
    logic bvalid;
    logic bready;
    logic arvalid;
    logic arready;
    logic rvalid;
    logic rready;
  } lite_edge_t;

  // Called in the process that was woken by the edge, so the values are those that the edge samples.
  function automatic core_edge_t core_edge_sample();
    core_edge_t seen;
    for (int port = 0; port < PORTS; port++) begin
      seen.req_valid[port] = req_valid[port];
      seen.req_ready[port] = req_ready[port];
      seen.rsp_valid[port] = rsp_valid[port];
      seen.rsp_ready[port] = rsp_ready[port];
    end
    seen.arvalid = axi_arvalid;
    seen.arready = axi_arready;
    seen.rvalid = axi_rvalid;
    seen.rready = axi_rready;
    return seen;
  endfunction

  function automatic lite_edge_t lite_edge_sample();
    lite_edge_t seen;
    seen.awvalid = lite_awvalid;
    seen.awready = lite_awready;
    seen.wvalid = lite_wvalid;
    seen.wready = lite_wready;
    seen.bvalid = lite_bvalid;
    seen.bready = lite_bready;
    seen.arvalid = lite_arvalid;
    seen.arready = lite_arready;
    seen.rvalid = lite_rvalid;
    seen.rready = lite_rready;
    return seen;
  endfunction

  // Asserts rst_n now, between edges, and samples edge e.
  task automatic core_reset_now(input string where, output core_edge_t seen);
    core_reset_place = where;
    rst_n = 0;
    core_reset_forget();
    @(posedge clk);
    seen = core_edge_sample();
  endtask

  task automatic lite_reset_now(input string where);
    lite_reset_place = where;
    rst_lite_n = 0;
    lite_reset_forget();
    @(posedge lite_clock);
  endtask

  function automatic string taken_note(logic valid, logic ready, string what);
    if (valid === 1'b1 && ready === 1'b1)
      return {", so ", what};
    return "";
  endfunction

  function automatic void core_edge_check(string where, core_edge_t seen);
    for (int port = 0; port < PORTS; port++) begin
      if (seen.req_ready[port] !== 1'b0)
        fail($sformatf("%s: rd%0d_req_ready %b at the first clk edge after rst_n fell, rd%0d_req_valid %b%s", where, port,
                       seen.req_ready[port], port, seen.req_valid[port],
                       taken_note(seen.req_valid[port], seen.req_ready[port], "a request is accepted")));
      if (seen.rsp_valid[port] !== 1'b0)
        fail($sformatf("%s: rd%0d_rsp_valid %b at the first clk edge after rst_n fell, rd%0d_rsp_ready %b%s", where, port,
                       seen.rsp_valid[port], port, seen.rsp_ready[port],
                       taken_note(seen.rsp_valid[port], seen.rsp_ready[port], "a response is taken")));
    end
    if (seen.arvalid !== 1'b0)
      fail($sformatf("%s: axi_arvalid %b at the first clk edge after rst_n fell, axi_arready %b%s", where, seen.arvalid,
                     seen.arready, taken_note(seen.arvalid, seen.arready, "an AR transfer completes")));
    if (seen.rready !== 1'b0)
      fail($sformatf("%s: axi_rready %b at the first clk edge after rst_n fell, axi_rvalid %b%s", where, seen.rready,
                     seen.rvalid, taken_note(seen.rvalid, seen.rready, "an R beat is taken")));
  endfunction

  function automatic void lite_edge_check(string where, lite_edge_t seen);
    if (seen.awready !== 1'b0)
      fail($sformatf("%s: lite_awready %b at the first lite_clk edge after rst_lite_n fell, lite_awvalid %b%s", where,
                     seen.awready, seen.awvalid, taken_note(seen.awvalid, seen.awready, "AW is accepted")));
    if (seen.wready !== 1'b0)
      fail($sformatf("%s: lite_wready %b at the first lite_clk edge after rst_lite_n fell, lite_wvalid %b%s", where,
                     seen.wready, seen.wvalid, taken_note(seen.wvalid, seen.wready, "W is accepted")));
    if (seen.bvalid !== 1'b0)
      fail($sformatf("%s: lite_bvalid %b at the first lite_clk edge after rst_lite_n fell, lite_bready %b%s", where,
                     seen.bvalid, seen.bready, taken_note(seen.bvalid, seen.bready, "a write response is taken")));
    if (seen.arready !== 1'b0)
      fail($sformatf("%s: lite_arready %b at the first lite_clk edge after rst_lite_n fell, lite_arvalid %b%s", where,
                     seen.arready, seen.arvalid, taken_note(seen.arvalid, seen.arready, "AR is accepted")));
    if (seen.rvalid !== 1'b0)
      fail($sformatf("%s: lite_rvalid %b at the first lite_clk edge after rst_lite_n fell, lite_rready %b%s", where,
                     seen.rvalid, seen.rready, taken_note(seen.rvalid, seen.rready, "a read response is taken")));
  endfunction

  // EVERY RESET
  // The first edge after every assertion of either reset is checked here, bring-up, test mode and the resets
  // between tests included. A reset released before that edge leaves it unchecked and fails.
  bit core_first_edge_due;
  bit lite_first_edge_due;

  always @(negedge rst_n) begin
    core_reset_falls++;
    core_first_edge_due = 1;
  end

  always @(negedge rst_lite_n) begin
    lite_reset_falls++;
    lite_first_edge_due = 1;
  end

  always @(posedge clk) begin
    if (core_first_edge_due) begin
      core_first_edge_due = 0;
      if (rst_n !== 1'b0)
        fail($sformatf("%s: rst_n rose before the first clk edge after it fell, so that edge was not checked",
                       core_reset_place));
      else begin
        core_edge_check(core_reset_place, core_edge_sample());
        core_first_edges++;
      end
    end
  end

  always @(posedge lite_clock) begin
    if (lite_first_edge_due) begin
      lite_first_edge_due = 0;
      if (rst_lite_n !== 1'b0)
        fail($sformatf("%s: rst_lite_n rose before the first lite_clk edge after it fell, so that edge was not checked",
                       lite_reset_place));
      else begin
        lite_edge_check(lite_reset_place, lite_edge_sample());
        lite_first_edges++;
      end
    end
  end

  task automatic bring_up(input logic [47:0] base);
    repeat (12) @(posedge clk);
    settle();
    rst_n = 1;
    core_reset_release = cycle + 1;
    repeat (8) @(posedge lite_clock);
    settle();
    rst_lite_n = 1;
    repeat (4) @(posedge lite_clock);
    set_base(base);
    csr_write(CTRL, 32'h2);
    wait_invalidate();
  endtask

  // Nodes with distinct partition sets, two per set when count is 128.
  function automatic void fresh_set(output logic [25:0] nodes [$], input int count);
    nodes.delete();
    for (int index = 0; index < count; index++)
      nodes.push_back(fresh_node(26'h3F, 26'(index % 64)));
  endfunction

  // TEST: WORKLOAD
  task automatic test_workload();
    logic [25:0] working [PORTS][$];
    longint      ar_before;
    longint      window_edges;
    longint      rate;
    for (int port = 0; port < PORTS; port++)
      fresh_set(working[port], 128);
    settle();
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < working[port].size(); index++)
        push_read(port, working[port][index], 0, 0, EXPECT_DATA);
    drain();
    check_counters("workload warm", 512, 0);

    // Hit-only window, all ports busy every cycle.
    settle();
    ar_before = count_ar;
    hit_latency_limit_check = 1;
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < 2600; index++)
        push_read(port, working[port][rand_below(sequence_rng, 128)], 0, 0, EXPECT_DATA);
    edges(200);
    window_responses = 0;
    window_latency_max = 0;
    window_open = 1;
    window_first_edge = cycle;
    edges(2000);
    window_open = 0;
    window_edges = cycle - window_first_edge;
    drain();
    hit_latency_limit_check = 0;
    rate = window_responses * 1000 / window_edges;
    $display("FIGURE hit_reads_per_kcycle %0d", rate);
    $display("FIGURE hit_latency_max_cycles %0d", window_latency_max);
    if (rate < 4000)
      fail($sformatf("hit throughput %0d reads per 1000 cycles, goal 4000", rate));
    if (window_latency_max > 5)
      fail($sformatf("hit latency %0d cycles, limit 5", window_latency_max));
    if (count_ar != ar_before)
      fail("AXI reads during the hit-only window");
    check_counters("workload end", 512, 0);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // TEST: FILL STREAMING
  task automatic test_fill_stream();
    logic [25:0] nodes [16];
    int          waited;
    r_order = R_IN_ORDER;
    r_latency = 1;
    wake_measure = 1;
    wake_max = 0;
    wake_samples = 0;
    for (int phase = 0; phase < 8; phase++) begin
      settle();
      for (int index = 0; index < 16; index++)
        nodes[index] = fresh_node(26'hFF, 26'(index + 16 * (phase % 4)));
      r_hold_all = 1;
      for (int port = 0; port < PORTS; port++)
        for (int index = 0; index < 16; index++)
          push_read(port, nodes[index], 0, 0, EXPECT_DATA);
      waited = 0;
      while (inflight < 16) begin
        edges(1);
        if (++waited > 3000)
          report_hang("fill stream: 16 bursts never in flight");
      end
      // Every partition's miss has reached the tracker before the first beat.
      edges(120);
      r_accepted = 0;
      r_stalled = 0;
      r_hold_all = 0;
      drain();
      // Sixteen bursts, each back to back, at the fill bus's rate of one block every BLOCK_SPACING cycles.
      if (r_accepted != 32 || r_accept_last - r_accept_first > 16 * BLOCK_SPACING - 2)
        fail($sformatf("fill stream phase %0d: 32 beats took %0d edges with %0d stalled, slower than one block every %0d cycles",
                       phase, r_accept_last - r_accept_first + 1, r_stalled, BLOCK_SPACING));
    end
    wake_measure = 0;
    $display("FIGURE fill_to_wake_max_cycles %0d", wake_max);
    if (wake_over_limit > 0)
      fail($sformatf("fill-to-wake above the limit of %0d on %0d of %0d responses, worst %0d", WAKE_LIMIT, wake_over_limit, wake_samples,
                     wake_max));
    if (wake_samples != 8 * 16 * PORTS)
      fail($sformatf("fill-to-wake measured on %0d responses, expected %0d", wake_samples, 8 * 16 * PORTS));
    if (count_ar != 8 * 16)
      fail($sformatf("%0d AXI reads for %0d nodes", count_ar, 8 * 16));
    // Sixteen nodes of distinct partition sets in each phase, each read once per port: every reader parks on its own miss.
    check_counters("fill stream", 8 * 16 * PORTS, 0, 8 * 16 * PORTS);
    decode_sweep(8 * 16 * PORTS);
  endtask

  // Every vector block through every partition. The four ports read the same node in the same order, so one burst
  // usually serves all four, at the fill bus's rate. A line already given out keeps its node, and an invalidate first
  // makes every read a miss in every partition.
  task automatic decode_sweep(input longint misses_before);
    logic [25:0] sweep [VECTORS];
    bit          found [VECTORS];
    int          missing;
    int          line;
    logic [25:0] node;
    missing = VECTORS;
    for (line = 0; line < VECTORS; line++)
      found[line] = 0;
    foreach (block_owner[owned]) begin
      sweep[owned] = 26'(block_owner[owned]);
      found[owned] = 1;
      missing--;
    end
    for (int attempt = 0; attempt < 400000 && missing > 0; attempt++) begin
      node = 26'(rng_step(sequence_rng));
      line = node_line(node);
      if (!found[line] && node_free(node)) begin
        node_take(node);
        sweep[line] = node;
        found[line] = 1;
        missing--;
      end
    end
    if (missing > 0) begin
      fail($sformatf("decode sweep: no node found for %0d vector lines", missing));
      return;
    end
    invalidate();
    r_order = R_IN_ORDER;
    r_latency = 2;
    settle();
    for (line = 0; line < VECTORS; line++)
      for (int port = 0; port < PORTS; port++)
        push_read(port, sweep[line], 0, 0, EXPECT_DATA);
    drain(30000, "decode sweep");
    drain_offered("decode sweep");
    if (count_rsp_data < longint'(VECTORS * PORTS))
      fail($sformatf("decode sweep: %0d data responses, expected at least %0d", count_rsp_data, VECTORS * PORTS));
    check_counters("decode sweep", misses_before + VECTORS * PORTS);
  endtask

  // TEST: MERGED MISSES
  task automatic test_merge();
    logic [25:0] node;
    longint      start;
    longint      release_edge;
    int          iterations;
    r_order = R_IN_ORDER;
    r_latency = 2;
    iterations = 0;
    for (int offset = -14; offset <= 10; offset++) begin
      settle();
      node = fresh_node('0, '0);
      start = cycle + 4;
      release_edge = start + 50;
      hold_node_until[int'(node)] = release_edge;
      push_read(0, node, start, 0, EXPECT_DATA);
      push_read(1, node, start + 3, 0, EXPECT_DATA);
      push_read(2, node, release_edge + offset, 0, EXPECT_DATA);
      push_read(3, node, release_edge + offset + 1, 0, EXPECT_DATA);
      drain();
      if (ar_of_node[int'(node)] != 1)
        fail($sformatf("merge offset %0d: %0d AXI reads of node %h", offset, ar_of_node[int'(node)], node));
      iterations++;
    end

    // Merges under interleaved beats, several nodes at once.
    r_order = R_INTERLEAVE;
    r_gap_percent = 20;
    for (int round = 0; round < 6; round++) begin
      logic [25:0] group [8];
      settle();
      for (int index = 0; index < 8; index++)
        group[index] = fresh_node(26'hFF, 26'(8 * round + index));
      for (int port = 0; port < PORTS; port++)
        for (int index = 0; index < 8; index++)
          push_read(port, group[(index + port * 3) % 8], cycle + 2 + rand_below(sequence_rng, 20), 0, EXPECT_DATA);
      drain();
      for (int index = 0; index < 8; index++)
        if (ar_of_node[int'(group[index])] != 1)
          fail($sformatf("merge round %0d: %0d AXI reads of node %h", round, ar_of_node[int'(group[index])], group[index]));
      iterations += 8;
    end
    r_gap_percent = 0;
    // One read of each node on each port, and no two nodes of a round in one partition set.
    check_counters("merge", 4 * iterations, -1, 4 * iterations);
  endtask

  // TEST: SAME-SET SEQUENCES AND THE BASE REPLAY RULE
  task automatic same_set_round(input int gap, input bit all_ports, input bit triple, inout longint misses,
                                inout longint replays);
    logic [25:0] x;
    logic [25:0] y;
    logic [25:0] x2;
    logic [25:0] x3;
    for (int port = 0; port < PORTS; port++) begin
      if (!all_ports && port != gap % PORTS)
        continue;
      settle();
      // X1 X2 X3 in one partition set: the third parks with no line, and its replay evicts one of the two.
      if (triple) begin
        x = fresh_node('0, '0);
        x2 = fresh_node(26'h3F, 26'(x[5:0]));
        x3 = fresh_node(26'h3F, 26'(x[5:0]));
        push_read(port, x, 0, gap, EXPECT_DATA);
        push_read(port, x2, 0, gap, EXPECT_DATA);
        push_read(port, x3, 0, gap, EXPECT_DATA);
        push_read(port, x, cycle + 60, gap, EXPECT_DATA);
        push_read(port, x2, 0, gap, EXPECT_DATA);
        push_read(port, x3, 0, gap, EXPECT_DATA);
        continue;
      end
      // X Y X
      x = fresh_node('0, '0);
      y = fresh_node(26'h3F, 26'(x[5:0] + 1));
      push_read(port, x, 0, gap, EXPECT_DATA);
      push_read(port, y, 0, gap, EXPECT_DATA);
      push_read(port, x, 0, gap, EXPECT_DATA);
      misses += 2;
      replays += 3;
      // X X
      x = fresh_node('0, '0);
      push_read(port, x, cycle + 40, gap, EXPECT_DATA);
      push_read(port, x, 0, gap, EXPECT_DATA);
      misses += 1;
      replays += 2;
      // X X' in one partition set, and X X' in one line-cache set
      x = fresh_node('0, '0);
      x2 = fresh_node(26'h3F, 26'(x[5:0]));
      push_read(port, x, cycle + 80, gap, EXPECT_DATA);
      push_read(port, x2, 0, gap, EXPECT_DATA);
      x = fresh_node('0, '0);
      x2 = fresh_node(26'hFF, 26'(x[7:0]));
      push_read(port, x, cycle + 120, gap, EXPECT_DATA);
      push_read(port, x2, 0, gap, EXPECT_DATA);
      misses += 4;
      replays += 4;
    end
    drain();
  endtask

  // A reader parked with no line whose own replay hits. A later read of its node takes a way while the earlier
  // reader's replay waits behind a stream of new reads, so the earlier replay finds the node written. Its entry,
  // freed by that hit, must not come back when the later reader's replay passes in the same set.
  task automatic no_line_hit_round(input int port, input int first_readers, input int shift, input logic [5:0] set,
                                   input logic [25:0] stream [$]);
    logic [25:0] first;
    logic [25:0] second;
    logic [25:0] late;
    longint      release_edge;
    settle();
    first = fresh_node(26'hFF, {18'd0, 2'd0, set});
    second = fresh_node(26'hFF, {18'd0, 2'd1, set});
    late = fresh_node(26'hFF, {18'd0, 2'd2, set});
    release_edge = cycle + 60;
    hold_node_until[int'(first)] = release_edge;
    hold_node_until[int'(second)] = release_edge + 160;
    for (int index = 0; index < first_readers; index++)
      push_read(port, first, cycle + 4, 0, EXPECT_DATA);
    for (int index = first_readers; index < 5; index++)
      push_read(port, second, 0, 0, EXPECT_DATA);
    push_read(port, late, 0, 0, EXPECT_DATA);
    push_read(port, late, release_edge + shift, 0, EXPECT_DATA);
    for (int index = 0; index < 60; index++)
      push_read(port, stream[index % stream.size()], 0, 0, EXPECT_DATA);
    drain();
  endtask

  // A reader parked with no line sleeps until a block is written in its set or a replay there responds, and no other
  // read of the set wakes it. Both ways of one set on each port decode bursts that are held back, readers park on
  // them so that the reader with no line takes entry k, and one more read of the set then parks on a decoding line.
  // No block is written and no replay responds before the bursts are released, so CNT_REPLAYS must not move. The
  // reader with no line takes every entry from 2 to 14 in turn (entries 0 and 1 hold the two misses, and the last read
  // needs a free entry), on all four ports at once.
  task automatic quiet_no_line();
    logic [25:0] a [PORTS];
    logic [25:0] b [PORTS];
    logic [25:0] c [PORTS];
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    longint      release_edge;
    for (int entry = 2; entry <= 14; entry++) begin
      settle();
      release_edge = cycle + 600;
      for (int port = 0; port < PORTS; port++) begin
        a[port] = fresh_node('0, '0);
        b[port] = fresh_node(26'h3F, 26'(a[port][5:0]));
        c[port] = fresh_node(26'h3F, 26'(a[port][5:0]));
        hold_node_until[int'(a[port])] = release_edge;
        hold_node_until[int'(b[port])] = release_edge;
        push_read(port, a[port], 0, 0, EXPECT_DATA);
        push_read(port, b[port], 0, 0, EXPECT_DATA);
        for (int index = 2; index < entry; index++)
          push_read(port, a[port], 0, 0, EXPECT_DATA);
        push_read(port, c[port], 0, 0, EXPECT_DATA);
      end
      wait_queues_empty("quiet set, parking");
      csr_read(CNT_REPLAYS, replays_before);
      for (int port = 0; port < PORTS; port++)
        push_read(port, a[port], 0, 0, EXPECT_DATA);
      wait_queues_empty("quiet set, last read");
      csr_read(CNT_REPLAYS, replays_after);
      if (cycle >= release_edge)
        fail($sformatf("quiet set, entry %0d: the bursts were released before CNT_REPLAYS was read", entry));
      else if (replays_after !== replays_before)
        fail($sformatf("quiet set, entry %0d: CNT_REPLAYS went from %0d to %0d with no block written and no replay answered",
                       entry, replays_before, replays_after));
      drain();
    end
    check_counters("quiet set");
  endtask

  // Waits until every queued read has been accepted, and then for the pipeline to park the last of them.
  task automatic wait_queues_empty(input string where);
    int waited;
    waited = 0;
    for (int port = 0; port < PORTS; port++) begin
      while (read_queue[port].size() != 0) begin
        @(negedge clk);
        if (++waited > 2000)
          report_hang(where);
      end
    end
    edges(16);
  endtask

  task automatic test_same_set();
    longint      misses;
    longint      replays;
    logic [25:0] cached [PORTS][$];
    logic [31:0] misses_before;
    logic [31:0] line_hits_before;
    r_order = R_IN_ORDER;
    r_latency = 3;
    misses = 0;
    replays = 0;
    for (int gap = 0; gap < 4; gap++)
      same_set_round(gap, 0, 0, misses, replays);
    same_set_round(0, 1, 0, misses, replays);
    r_order = R_INTERLEAVE;
    r_latency = 8;
    same_set_round(0, 1, 0, misses, replays);
    same_set_round(1, 1, 0, misses, replays);
    // The second read of X in X Y X and in X X parks on the line that the first one is decoding.
    check_counters("same set", misses, 0, replays);

    // Both ways decoding. Which node is evicted depends on timing, so the misses are not counted here.
    r_order = R_IN_ORDER;
    r_latency = 3;
    for (int gap = 0; gap < 3; gap++)
      same_set_round(gap, 1, 1, misses, replays);
    r_order = R_INTERLEAVE;
    same_set_round(0, 1, 1, misses, replays);
    check_counters("both ways decoding");

    // One node cached in every set of every partition, for the streams of hits below. Run arb_base holds the base
    // replay rule.
    csr_read(CNT_MISSES, misses_before);
    csr_read(CNT_LINE_HITS, line_hits_before);
    misses = misses_before;
    r_order = R_IN_ORDER;
    r_latency = 2;
    for (int port = 0; port < PORTS; port++)
      fresh_set(cached[port], 64);
    settle();
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < cached[port].size(); index++)
        push_read(port, cached[port][index], 0, 0, EXPECT_DATA);
    misses += 64 * PORTS;
    drain();
    check_counters("cached sets", misses, line_hits_before);

    // Readers parked with no line behind five other entries, answered by their own replay's hit. The second node's
    // burst is held back, so whole bursts go in any order.
    begin
      logic [25:0] stream [$];
      r_order = R_ANY_ORDER;
      for (int index = 0; index < 32; index++)
        stream.push_back(cached[2][index]);
      for (int shift = 12; shift <= 28; shift++)
        no_line_hit_round(2, 3, shift, 6'(40 + shift % 24), stream);
      r_order = R_IN_ORDER;
    end
    check_counters("no line, own hit");
    quiet_no_line();
    lru_order();
    held_line();
  endtask

  // LRU order in one partition set. A is read and hits, so the other way is next. B's miss takes that way and makes
  // it the most recent, and its error fill leaves it invalid. C's miss then takes A's way, the LRU one, although the
  // other way is invalid, so a read of A misses again and is served from the line cache.
  task automatic lru_order();
    logic [25:0] a [PORTS];
    logic [25:0] b [PORTS];
    logic [25:0] c [PORTS];
    logic [31:0] misses_before;
    logic [31:0] line_hits_before;
    logic [31:0] hits_before;
    logic [31:0] value;
    r_order = R_IN_ORDER;
    r_latency = 3;
    csr_write(STATUS, 32'h4);
    csr_read(CNT_MISSES, misses_before);
    csr_read(CNT_LINE_HITS, line_hits_before);
    for (int port = 0; port < PORTS; port++) begin
      a[port] = fresh_node(26'hFF, 26'(8 + port));
      b[port] = fresh_node(26'hFF, 26'(8 + port + 64));
      c[port] = fresh_node(26'hFF, 26'(8 + port + 128));
      error_plan_code[int'(b[port])] = 2;
      error_plan_beat[int'(b[port])] = 0;
    end
    settle();
    for (int port = 0; port < PORTS; port++) begin
      push_read(port, a[port], 0, 0, EXPECT_DATA);
      push_read(port, a[port], cycle + 60, 0, EXPECT_DATA);
    end
    drain_offered("same set order");
    settle();
    for (int port = 0; port < PORTS; port++)
      push_read(port, b[port], 0, 0, EXPECT_ERROR);
    drain_offered("same set order");
    settle();
    for (int port = 0; port < PORTS; port++)
      push_read(port, c[port], 0, 0, EXPECT_DATA);
    drain_offered("same set order");
    csr_read(CNT_HITS, hits_before);
    settle();
    for (int port = 0; port < PORTS; port++) begin
      push_read(port, c[port], 0, 0, EXPECT_DATA);
      push_read(port, a[port], cycle + 20, 0, EXPECT_DATA);
    end
    drain_offered("same set order");
    csr_expect(CNT_MISSES, misses_before + 32'(4 * PORTS), "LRU order: A, B, C and A again miss in every partition");
    csr_expect(CNT_LINE_HITS, line_hits_before + 32'(PORTS), "LRU order: the second read of A hits the line cache");
    csr_read(CNT_HITS, value);
    if (value != hits_before + 32'(2 * PORTS))
      fail($sformatf("LRU order: %0d partition hits for C and A, expected %0d", value - hits_before, 2 * PORTS));
    check_counters("LRU order");
    csr_write(STATUS, 32'h4);
  endtask

  // Held line with the pending table full. Fifteen readers park on bursts held back, in other sets, and X parks last,
  // in Z's set and in the way that Z does not hold. Four bursts are released, and a stream of hits on Z starts. X's fill
  // arrives during the stream, so X is woken but its replay waits behind the new reads, and every hit on Z makes X's way
  // the LRU one. Y, in the same set, then misses and must take Z's way, because X's way is held.
  task automatic held_line();
    logic [25:0] z;
    logic [25:0] x;
    logic [25:0] y;
    logic [25:0] parked [15];
    longint      start;
    logic [31:0] misses_before;
    logic [31:0] line_hits_before;
    logic [31:0] replays_before;
    r_order = R_ANY_ORDER;
    r_latency = 3;
    settle();
    z = fresh_node(26'hFF, 26'd20);
    x = fresh_node(26'hFF, 26'd84);
    y = fresh_node(26'hFF, 26'd148);
    for (int index = 0; index < 15; index++)
      parked[index] = fresh_node(26'hFF, 26'(192 + 21 + index));
    for (int port = 0; port < PORTS; port++)
      push_read(port, z, 0, 0, EXPECT_DATA);
    drain_offered("same set order");
    csr_read(CNT_MISSES, misses_before);
    csr_read(CNT_LINE_HITS, line_hits_before);
    csr_read(CNT_REPLAYS, replays_before);
    settle();
    start = cycle;
    for (int index = 0; index < 15; index++)
      hold_node_until[int'(parked[index])] = start + (index < 4 ? 60 : 400);
    hold_node_until[int'(x)] = start + 100;
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 15; index++)
        push_read(port, parked[index], 0, 0, EXPECT_DATA);
      push_read(port, x, 0, 0, EXPECT_DATA);
      for (int index = 0; index < 120; index++)
        push_read(port, z, 0, 0, EXPECT_DATA);
      push_read(port, y, 0, 0, EXPECT_DATA);
    end
    drain_offered("same set order");
    for (int port = 0; port < PORTS; port++) begin
      if (!first_rsp_edge[port].exists(int'(x)) || first_rsp_edge[port][int'(x)] < start + 110)
        fail($sformatf("held line: port %0d answered X before its fill could arrive", port));
      else if (!last_rsp_edge[port].exists(int'(z)) || first_rsp_edge[port][int'(x)] < last_rsp_edge[port][int'(z)])
        fail($sformatf("held line: port %0d returned X before the stream of hits on Z ended", port));
    end
    csr_expect(CNT_MISSES, misses_before + 32'(17 * PORTS), "held line: only the first lookups of the parked nodes, X and Y miss");
    csr_expect(CNT_LINE_HITS, line_hits_before, "held line: X is not read again");
    csr_expect(CNT_REPLAYS, replays_before + 32'(17 * PORTS), "held line: each miss parks its reader, and no other reader parks");
    check_counters("held line");
    r_order = R_IN_ORDER;
  endtask

  // Random reads over a shared pool, so nodes merge, meet in sets and are evicted.
  task automatic random_traffic(input int reads_per_port, input int pool_size, input int max_gap, input int expect_kind,
                                input int error_percent, input logic [25:0] mask = '0, input logic [25:0] value = '0);
    logic [25:0] pool [$];
    logic [25:0] node;
    for (int index = 0; index < pool_size; index++)
      pool.push_back(fresh_node(mask, value));
    settle();
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < reads_per_port; index++) begin
        node = pool[rand_below(sequence_rng, pool_size)];
        if (error_percent > 0 && rand_below(sequence_rng, 100) < error_percent && !error_plan_code.exists(int'(node))) begin
          error_plan_code[int'(node)] = 2 + int'(rand_below(sequence_rng, 2));
          error_plan_beat[int'(node)] = int'(rand_below(sequence_rng, 3));
        end
        push_read(port, node, 0, int'(rand_below(sequence_rng, max_gap + 1)), expect_kind);
      end
    end
  endtask

  // TEST: AXI ORDERS, RREADY AND RESPONSE STALLS
  task automatic test_axi_order();
    for (int phase = 0; phase < 4; phase++) begin
      settle();
      r_order = phase == 0 ? R_IN_ORDER : phase == 1 ? R_ANY_ORDER : R_INTERLEAVE;
      r_gap_percent = phase == 3 ? 40 : 15;
      r_latency = 2 + int'(rand_below(sequence_rng, 20));
      ar_percent = phase == 3 ? 30 : 80;
      exokay_percent = 10;
      for (int port = 0; port < PORTS; port++)
        ready_percent[port] = phase == 0 ? 100 : 30 + int'(rand_below(sequence_rng, 60));
      random_traffic(250, 200 + 100 * phase, 3, EXPECT_DATA, 0);
      drain();
      check_counters($sformatf("axi order phase %0d", phase));
    end
  endtask

  // Edge of the last beat of the node's last burst, or -1 while a beat is missing.
  function automatic longint burst_end_edge(logic [25:0] node);
    for (int index = burst_history.size() - 1; index >= 0; index--)
      if (burst_history[index].node == node)
        return burst_history[index].done_edge;
    return -1;
  endfunction

  task automatic wait_bad_beat(input logic [25:0] node, input string where);
    int waited;
    waited = 0;
    while (!bad_beat_edge.exists(int'(node))) begin
      edges(1);
      if (++waited > 2000)
        report_hang({where, ": no bad beat"});
    end
    edges(2);
  endtask

  // Writes the ERROR clear. R is the first edge at which lite_bvalid is sampled 1 for the write, and the clear acts at
  // edge R-1. With place set, beat 1 of the node's burst, held until then, is released from the edge that accepts the
  // write so that it is taken at edge R + offset, R being predicted from the latency measured on an earlier clear.
  task automatic error_clear_placed(input logic [25:0] node, input bit place, input int offset, input longint latency,
                                    output longint accept_edge, output longint response_edge);
    int ticket;
    accept_edge = -1;
    if (place && latency + longint'(offset) < 1)
      fail($sformatf("clear against beat 1: beat 1 cannot be released in time for edge R%0s%0d", offset < 0 ? "-" : "+",
                     offset < 0 ? -offset : offset));
    ticket = ++lite_write_tickets;
    lite_write_queue.push_back('{address: STATUS, data: 32'h4, strobe: 4'hF, order: 0});
    while (lite_write_done < ticket) begin
      @(negedge clk);

      // The master's valids and the slave's readies change only at lite edges, so in the clk cycle before a lite edge
      // the edge that accepts the write is already known, and beat 1 can still be offered at that edge.
      if (accept_edge < 0 && cycle % 2 == 1 && lite_write_done == ticket - 1 && (lite_awvalid || lite_wvalid)
          && (!lite_awvalid || lite_awready === 1'b1) && (!lite_wvalid || lite_wready === 1'b1)) begin
        accept_edge = cycle + 1;
        if (place)
          hold_beat1_until[int'(node)] = accept_edge + latency + longint'(offset) - 1;
      end
    end
    response_edge = lite_response_edge;
    if (accept_edge < 0)
      fail("clear against beat 1: the edge that accepted the write was not seen");
    else if (lite_accept_edge != accept_edge)
      fail($sformatf("clear against beat 1: write accepted at edge %0d, expected at edge %0d", lite_accept_edge,
                     accept_edge));
    if (lite_write_resp !== 2'd0)
      fail($sformatf("write of 4 to STATUS answered BRESP %0d", lite_write_resp));
    else
      model_write(STATUS, 32'h4, 4'hF);
  endtask

  // A bad beat 1 after a bad beat 0 is no new error. ERROR is cleared between the two beats, then in the clk cycle of
  // beat 1 and next to it, and must stay 0 with ERR_NODE keeping the capture of beat 0 with VALID 0.
  task automatic error_repeat_beat();
    logic [25:0] node;
    logic [31:0] data;
    longint      accept_edge;
    longint      response_edge;
    longint      latency;
    longint      end_edge;
    int          offsets [4];
    int          waited;
    string       where;
    offsets = '{-2, -1, 0, 2};

    // SLVERR on beat 0, clear, DECERR on beat 1
    where = "repeated bad beat";
    settle();
    node = 26'h056A4D2;
    if (!node_free(node))
      fail($sformatf("%s: node %h already in use", where, node));
    node_take(node);
    error_plan_code[int'(node)] = 2;
    error_plan_code_beat1[int'(node)] = 3;
    error_plan_beat[int'(node)] = 2;
    hold_beat1_until[int'(node)] = cycle + 100000;
    push_read(0, node, 0, 0, EXPECT_ERROR);
    wait_bad_beat(node, where);
    csr_read(STATUS, data);
    if (data[2] !== 1'b1)
      fail($sformatf("%s: STATUS %h after SLVERR on beat 0, expected ERROR 1", where, data));
    csr_expect(ERR_NODE, {1'b1, 1'b0, 2'd1, 2'b00, node}, "after SLVERR on beat 0");
    if (burst_end_edge(node) >= 0)
      fail($sformatf("%s: beat 1 not held back", where));
    error_clear_placed(node, 0, 0, 0, accept_edge, response_edge);
    latency = response_edge - accept_edge;
    csr_read(STATUS, data);
    if (data[2] !== 1'b0)
      fail($sformatf("%s: STATUS %h after the clear, expected ERROR 0", where, data));
    csr_expect(ERR_NODE, {1'b0, 1'b0, 2'd1, 2'b00, node}, "after the clear, with beat 1 held");
    settle();
    hold_beat1_until[int'(node)] = cycle;
    waited = 0;
    while (burst_end_edge(node) < 0) begin
      edges(1);
      if (++waited > 2000)
        report_hang({where, ": beat 1 never taken"});
    end
    edges(4);
    csr_read(STATUS, data);
    if (data[2] !== 1'b0)
      fail($sformatf("%s: STATUS %h after DECERR on beat 1, expected ERROR 0", where, data));
    csr_expect(ERR_NODE, {1'b0, 1'b0, 2'd1, 2'b00, node}, "after DECERR on beat 1");
    drain();
    check_capture(where);

    // Clear at edge R-1, against beat 1 taken at R-2 (the same cycle), R-1, R and R+2
    foreach (offsets[index]) begin
      where = $sformatf("clear against beat 1 at edge R%0s%0d", offsets[index] < 0 ? "-" : "+",
                        offsets[index] < 0 ? -offsets[index] : offsets[index]);
      csr_write(STATUS, 32'h4);
      settle();
      node = fresh_node('0, '0);
      error_plan_code[int'(node)] = 2 + index % 2;
      error_plan_code_beat1[int'(node)] = 3 - index % 2;
      error_plan_beat[int'(node)] = 2;
      hold_beat1_until[int'(node)] = cycle + 100000;
      push_read(index % PORTS, node, 0, 0, EXPECT_ERROR);
      push_read((index + 1) % PORTS, node, 0, 0, EXPECT_ERROR);
      wait_bad_beat(node, where);
      check_capture({where, ", beat 0 captured"});
      error_clear_placed(node, 1, offsets[index], latency, accept_edge, response_edge);
      drain();
      end_edge = burst_end_edge(node);
      if (end_edge != response_edge + longint'(offsets[index]))
        fail($sformatf("%s: beat 1 taken at edge %0d with R at edge %0d, so the bench missed its edge", where, end_edge,
                       response_edge));
      check_capture(where);
    end

    // The next burst's first bad beat is captured as usual: DECERR on beat 1 alone, for readers on two ports
    csr_write(STATUS, 32'h4);
    settle();
    node = fresh_node('0, '0);
    error_plan_code[int'(node)] = 3;
    error_plan_beat[int'(node)] = 1;
    push_read(2, node, 0, 0, EXPECT_ERROR);
    push_read(3, node, 0, 0, EXPECT_ERROR);
    drain();
    csr_expect(ERR_NODE, {1'b1, 1'b0, 2'd2, 2'b00, node}, "for the next error");
    check_capture("next error after a repeated bad beat");
    check_counters("repeated bad beat");
    csr_write(STATUS, 32'h4);
  endtask

  // A clear of ERROR against a new error while ERROR is 1. A bad beat 0 of the first burst sets ERROR. The second
  // burst, in flight with the first so that its ID differs, has a good beat 0 and its first bad beat on beat 1, held
  // and released so that its capture is loaded at edge R-1 (the error wins and is captured), R-2 (not captured, then
  // cleared) or R (captured after the clear).
  task automatic error_clear_against_error();
    logic [25:0] first;
    logic [25:0] second;
    logic [31:0] data;
    logic [31:0] errors_counted;
    longint      accept_edge;
    longint      response_edge;
    longint      latency;
    longint      capture_edge;
    longint      clear_edge;
    longint      rsp_errors_before;
    bit          captured;
    int          offsets [4];
    int          first_code;
    int          second_code;
    int          waited;
    string       where;
    string       outcome;
    offsets = '{-2, -3, -1, -2};
    r_order = R_INTERLEAVE;
    r_gap_percent = 0;

    // Latency of a clear with no traffic
    error_clear_placed('0, 0, 0, 0, accept_edge, response_edge);
    latency = response_edge - accept_edge;

    foreach (offsets[index]) begin
      case (offsets[index])
        -3: where = "clear against a new error loaded at edge R-2";
        -2: where = "clear against a new error loaded at edge R-1";
        default: where = "clear against a new error loaded at edge R";
      endcase
      first_code = 2 + index % 2;
      second_code = 3 - index % 2;

      // Both bursts in flight together
      csr_write(STATUS, 32'h4);
      settle();
      first = fresh_node('0, '0);
      second = fresh_node(26'hFF, 26'(first[7:0] + 8'd1));
      error_plan_code[int'(first)] = first_code;
      error_plan_beat[int'(first)] = 0;
      error_plan_code[int'(second)] = second_code;
      error_plan_beat[int'(second)] = 1;
      hold_node_until[int'(first)] = cycle + 100000;
      hold_node_until[int'(second)] = cycle + 100000;
      hold_beat1_until[int'(second)] = cycle + 100000;
      push_read(0, first, 0, 0, EXPECT_ERROR);
      push_read(1, second, 0, 0, EXPECT_ERROR);
      push_read(2, second, 0, 0, EXPECT_ERROR);
      waited = 0;
      while (!ar_of_node.exists(int'(first)) || !ar_of_node.exists(int'(second))) begin
        edges(1);
        if (++waited > 2000)
          report_hang({where, ": no AR for both bursts"});
      end
      if (ar_id[int'(first)] == ar_id[int'(second)])
        fail($sformatf("%s: both bursts in flight with ARID %0d", where, ar_id[int'(first)]));
      settle();
      hold_node_until[int'(first)] = cycle;
      hold_node_until[int'(second)] = cycle;

      // First burst answered, beat 0 of the second taken
      waited = 0;
      while (node_waiting[int'(first)] != 0 || !beat0_edge.exists(int'(second))) begin
        edges(1);
        if (++waited > 2000)
          report_hang({where, ": first error burst not answered"});
      end
      edges(8);
      if (burst_end_edge(second) >= 0)
        fail($sformatf("%s: beat 1 of the second burst not held back", where));
      csr_read(STATUS, data);
      if (data[2] !== 1'b1)
        fail($sformatf("%s: STATUS %h after the first error, expected ERROR 1", where, data));
      csr_expect(ERR_NODE, {1'b1, 1'b0, 2'(first_code - 1), 2'b00, first}, {where, ", first error captured"});
      csr_expect(ERR_ID, {28'd0, ar_id[int'(first)]}, {where, ", first error captured"});
      csr_read(CNT_AXI_ERRORS, errors_counted);
      rsp_errors_before = count_rsp_error;

      // Clear placed against beat 1 of the second burst
      error_clear_placed(second, 1, offsets[index], latency, accept_edge, response_edge);
      waited = 0;
      while (burst_end_edge(second) < 0) begin
        edges(1);
        if (++waited > 2000)
          report_hang({where, ": beat 1 never taken"});
      end
      capture_edge = bad_beat_edge[int'(second)] + 1;
      clear_edge = response_edge - 1;
      if (capture_edge != clear_edge + longint'(offsets[index]) + 2)
        fail($sformatf("%s: capture loaded at edge %0d with R-1 at edge %0d, so the measured latency %0d did not place it",
                       where, capture_edge, clear_edge, latency));

      // The model sees the bad beat before the clear, so the expected capture is set here from the two edges.
      captured = capture_edge >= clear_edge;
      status_error = captured;
      beat_capture_valid = captured;
      if (captured) begin
        beat_capture_node = second;
        beat_capture_kind = second_code - 1;
        beat_capture_id = int'(ar_id[int'(second)]);
      end
      drain();

      // ERROR, the capture, the count and the readers
      csr_read(STATUS, data);
      if (data[2] !== captured)
        fail($sformatf("%s: STATUS.ERROR %b, expected %0d (capture at edge %0d, clear at edge %0d)", where, data[2], captured,
                       capture_edge, clear_edge));
      if (captured) begin
        csr_expect(ERR_NODE, {1'b1, 1'b0, 2'(second_code - 1), 2'b00, second}, {where, ", new error captured"});
        csr_expect(ERR_ID, {28'd0, ar_id[int'(second)]}, {where, ", new error captured"});
      end else begin
        csr_expect(ERR_NODE, {1'b0, 1'b0, 2'(first_code - 1), 2'b00, first}, {where, ", first error cleared"});
        csr_expect(ERR_ID, {28'd0, ar_id[int'(first)]}, {where, ", first error cleared"});
      end
      csr_expect(CNT_AXI_ERRORS, errors_counted + 32'd1, {where, ", second burst counted once"});
      if (count_rsp_error - rsp_errors_before != 2)
        fail($sformatf("%s: %0d error responses for the two readers of the second burst", where,
                       count_rsp_error - rsp_errors_before));
      if (captured)
        outcome = "new error captured";
      else
        outcome = "first error kept with VALID 0";
      $display("CLEAR AGAINST ERROR capture at edge %0d, clear at edge %0d: expected ERROR %0d, %0s", capture_edge, clear_edge,
               captured, outcome);
    end
    check_counters("clear against a new error");
    csr_write(STATUS, 32'h4);
    r_order = R_IN_ORDER;
  endtask

  // TEST: AXI ERRORS AND STRAY BEATS
  task automatic test_axi_error();
    logic [25:0] node;
    logic [25:0] first;
    longint      hold;
    r_order = R_IN_ORDER;
    r_latency = 3;

    error_repeat_beat();
    error_clear_against_error();

    // SLVERR on beat 0, then a re-read
    settle();
    first = fresh_node('0, '0);
    error_plan_code[int'(first)] = 2;
    error_plan_beat[int'(first)] = 0;
    push_read(0, first, 0, 0, EXPECT_ERROR);
    drain();
    check_capture("SLVERR");
    settle();
    push_read(0, first, 0, 0, EXPECT_DATA);
    drain();
    if (ar_of_node[int'(first)] != 2)
      fail($sformatf("re-read of a failed node: %0d AXI reads, expected 2", ar_of_node[int'(first)]));

    // DECERR on beat 1 for merged readers on every port, while the capture keeps the first error
    settle();
    node = fresh_node('0, '0);
    error_plan_code[int'(node)] = 3;
    error_plan_beat[int'(node)] = 1;
    hold_node_until[int'(node)] = cycle + 60;
    for (int port = 0; port < PORTS; port++) begin
      push_read(port, node, cycle + 2 + port, 0, EXPECT_ERROR);
      push_read(port, node, cycle + 10 + port, 0, EXPECT_ERROR);
    end
    drain();
    check_capture("DECERR after SLVERR");
    settle();
    for (int port = 0; port < PORTS; port++)
      push_read(port, node, 0, 0, EXPECT_DATA);
    drain();

    // Clear ERROR, then DECERR on both beats
    csr_write(STATUS, 32'h4);
    check_capture("ERROR cleared");
    settle();
    node = fresh_node('0, '0);
    error_plan_code[int'(node)] = 3;
    error_plan_beat[int'(node)] = 2;
    push_read(1, node, 0, 0, EXPECT_ERROR);
    drain();
    check_capture("DECERR on both beats");
    settle();
    push_read(1, node, 0, 0, EXPECT_DATA);
    push_read(2, node, 0, 0, EXPECT_DATA);
    drain();
    check_counters("errors directed");

    // Stray beat with no burst in flight
    csr_write(STATUS, 32'h4);
    settle();
    stray_requests = 1;
    edges(20);
    check_capture("stray beat");
    csr_write(STATUS, 32'h4);

    // Third beat right after a burst
    settle();
    third_beat_request = 1;
    node = fresh_node('0, '0);
    push_read(2, node, 0, 0, EXPECT_DATA);
    drain();
    check_capture("third beat");
    if (count_stray != 2)
      fail($sformatf("%0d stray beats sent, expected 2", count_stray));
    check_counters("stray beats");

    // Error block against misses of other partitions before, at and after the freeze of its entry. A later read
    // of the node reads memory again.
    for (int offset = -10; offset <= 8; offset++) begin
      longint release_edge;
      settle();
      node = fresh_node('0, '0);
      release_edge = cycle + 50;
      hold_node_until[int'(node)] = release_edge;
      error_plan_code[int'(node)] = 2 + (offset & 1);
      error_plan_beat[int'(node)] = offset & 1;
      push_read(0, node, cycle + 4, 0, EXPECT_ERROR);
      push_read(1, node, cycle + 8, 0, EXPECT_ERROR);
      push_read(2, node, release_edge + offset, 0, EXPECT_ANY);
      push_read(3, node, release_edge + offset + 1, 0, EXPECT_ANY);
      drain();
      settle();
      for (int port = 0; port < PORTS; port++)
        push_read(port, node, 0, 0, EXPECT_DATA);
      drain();
    end
    check_counters("error against late misses");
    csr_write(STATUS, 32'h4);

    // Error fill in a partition set whose two ways are decoding while a third reader waits there with no line: the
    // third reader is woken as for a write and gets its own node.
    for (int round = 0; round < 8; round++) begin
      logic [25:0] first_way;
      logic [25:0] second_way;
      logic [25:0] no_line;
      longint      release_edge;
      settle();
      first_way = fresh_node('0, '0);
      second_way = fresh_node(26'h3F, 26'(first_way[5:0]));
      no_line = fresh_node(26'h3F, 26'(first_way[5:0]));
      release_edge = cycle + 60;
      hold_node_until[int'(first_way)] = release_edge;
      hold_node_until[int'(second_way)] = release_edge + 10 + 4 * round;
      hold_node_until[int'(no_line)] = release_edge + 2 * round;
      error_plan_code[int'(first_way)] = 2 + (round & 1);
      error_plan_beat[int'(first_way)] = round & 1;
      push_read(round % PORTS, first_way, cycle + 4, 0, EXPECT_ERROR);
      push_read(round % PORTS, second_way, 0, 0, EXPECT_DATA);
      push_read(round % PORTS, no_line, 0, round % 3, EXPECT_DATA);
      push_read(round % PORTS, no_line, release_edge - 10 + 3 * round, 0, EXPECT_DATA);
      drain();
    end
    check_counters("error with a reader parked without a line");

    // Capture at the first bad beat: ERROR and ERR_NODE are loaded one edge after it is taken, with its kind, while
    // CNT_AXI_ERRORS counts the burst at its last beat. Beat 1 is held back, and ERR_NODE is read around the bad beat.
    csr_write(STATUS, 32'h4);
    for (int round = 0; round < 30; round++) begin
      longint      release_edge;
      longint      target;
      longint      after;
      logic [31:0] word;
      int          kind;
      settle();
      node = fresh_node('0, '0);
      release_edge = cycle + 40;
      release_edge += (release_edge + round / 3) % 2;
      hold_node_until[int'(node)] = release_edge;
      hold_beat1_until[int'(node)] = release_edge + 50;
      target = release_edge;
      case (round % 3)
        0: begin
          error_plan_code[int'(node)] = 2;
          error_plan_beat[int'(node)] = 0;
          kind = 1;
        end
        1: begin
          error_plan_code[int'(node)] = 3;
          error_plan_code_beat1[int'(node)] = 2;
          error_plan_beat[int'(node)] = 2;
          kind = 2;
        end
        default: begin
          error_plan_code[int'(node)] = 3;
          error_plan_beat[int'(node)] = 1;
          kind = 2;
          target = release_edge + 50;
        end
      endcase
      push_read(round % PORTS, node, 0, 0, EXPECT_ERROR);
      // The reads start at a different edge in every round, so one of them is accepted two edges after the bad beat.
      while (cycle < target - 16 + round / 3)
        edges(1);
      while (cycle < target + 24) begin
        csr_read(ERR_NODE, word);
        if (!bad_beat_edge.exists(int'(node))) begin
          if (word[31] !== 1'b0)
            fail($sformatf("capture round %0d: ERR_NODE %h read before the bad beat", round, word));
        end else begin
          after = lite_read_accept_edge - bad_beat_edge[int'(node)];
          if (after >= 2 && word !== {1'b1, 1'b0, 2'(kind), 2'b00, node})
            fail($sformatf("capture round %0d: ERR_NODE %h read %0d edges after the bad beat, expected node %h kind %0d", round,
                           word, after, node, kind));
          if (after >= 2 && after < capture_first_read)
            capture_first_read = after;
        end
      end
      if (round % 3 != 2) begin
        if (beat0_edge.exists(int'(node)) && burst_history[burst_history.size() - 1].done_edge < 0)
          csr_expect(CNT_AXI_ERRORS, 32'(count_axi_error), "with beat 1 of an error burst still held");
        else
          fail($sformatf("capture round %0d: beat 1 not held back", round));
      end
      drain();
      check_capture($sformatf("capture round %0d", round));
      csr_write(STATUS, 32'h4);
    end
    $display("CAPTURE earliest ERR_NODE read after the bad beat: %0d edges", capture_first_read);

    // A read parking in the cycle of an error fill of its node. The node's first reader holds the decoding line, and a
    // second read on the same port is offered at every edge around the error block. Each read gets the error, or misses
    // after the fill and gets the data of a new burst, and once one offset misses no later offset gets the error.
    begin
      bit missed;
      int errors_before;
      missed = 0;
      for (int offset = 0; offset <= 16; offset++) begin
        longint release_edge;
        bit     second_error;
        settle();
        node = fresh_node('0, '0);
        release_edge = cycle + 50;
        hold_node_until[int'(node)] = release_edge;
        error_plan_code[int'(node)] = 2 + (offset & 1);
        error_plan_beat[int'(node)] = 0;
        push_read(offset % PORTS, node, cycle + 4, 0, EXPECT_ERROR);
        push_read(offset % PORTS, node, release_edge + offset, 0, EXPECT_ANY);
        errors_before = int'(count_rsp_error);
        drain();
        second_error = count_rsp_error - errors_before == 2;
        if (ar_of_node[int'(node)] != (second_error ? 1 : 2))
          fail($sformatf("error fill race offset %0d: %0d AXI reads of node %h after the second read got %s", offset,
                         ar_of_node[int'(node)], node, second_error ? "the error" : "data"));
        if (second_error && missed)
          fail($sformatf("error fill race offset %0d: error after an earlier offset missed", offset));
        if (!second_error)
          missed = 1;
        if (offset == 0 && !second_error)
          fail("error fill race: a read parked well before the error block missed");
      end
      if (!missed)
        fail("error fill race: no read came after the error fill");
    end
    check_counters("error fill race");
    csr_write(STATUS, 32'h4);

    // Error block against a miss of another partition whose first lookup meets the tag write of the burst just ahead.
    // The miss either merges before the block starts, and its reader gets the error, or waits until the entry closes
    // and reads memory again. AR is held off meanwhile, so a second burst after the reader was answered shows. Earlier
    // bursts, done before the two, move the error burst to another tracker entry.
    for (int fillers = 0; fillers <= 4; fillers += 4) begin
      for (int delay = 2; delay <= 5; delay++) begin
        for (int offset = -8; offset <= 4; offset++) begin
          logic [25:0] ahead;
          longint      release_edge;
          settle();
          release_edge = cycle + 60;
          for (int index = 0; index < fillers; index++) begin
            ahead = fresh_node('0, '0);
            hold_node_until[int'(ahead)] = release_edge - 30;
            push_read(1, ahead, cycle + 4, 0, EXPECT_DATA);
          end
          ahead = fresh_node('0, '0);
          node = fresh_node(26'hFF, 26'(ahead[7:0] + 8'd1));
          hold_node_until[int'(ahead)] = release_edge;
          hold_node_until[int'(node)] = release_edge + delay;
          error_plan_code[int'(node)] = 2 + (offset & 1);
          error_plan_beat[int'(node)] = (delay & 1) * 2;
          push_read(1, ahead, cycle + 4, 0, EXPECT_DATA);
          push_read(0, node, cycle + 20, 0, EXPECT_ERROR);
          push_read(2 + (delay & 1), node, release_edge + offset, 0, EXPECT_ANY);
          while (cycle < release_edge)
            edges(1);
          ar_hold = 1;
          edges(60);
          ar_hold = 0;
          drain();
        end
      end
    end
    check_counters("error against a delayed lookup");

    // Sixteen readers parked in every partition, each on its own error burst, so every pending entry is woken with the
    // error and must return it. The bursts are held until all sixteen have parked, and the four ports share the nodes,
    // so the sixteen bursts fit the tracker.
    begin
      logic [25:0] parked [16];
      longint      release_edge;
      int          errors_before;
      settle();
      release_edge = cycle + 100;
      for (int index = 0; index < 16; index++) begin
        parked[index] = fresh_node(26'hFF, 26'(index));
        hold_node_until[int'(parked[index])] = release_edge + 3 * index;
        error_plan_code[int'(parked[index])] = 2 + (index & 1);
        error_plan_beat[int'(parked[index])] = index % 3;
      end
      for (int port = 0; port < PORTS; port++)
        for (int index = 0; index < 16; index++)
          push_read(port, parked[index], 0, 0, EXPECT_ERROR);
      errors_before = int'(count_rsp_error);
      drain_offered("sixteen error entries");
      if (count_rsp_error - errors_before != 16 * PORTS)
        fail($sformatf("sixteen error entries per partition: %0d error responses, expected %0d", count_rsp_error - errors_before,
                       16 * PORTS));
      for (int index = 0; index < 16; index++)
        if (ar_of_node[int'(parked[index])] != 1)
          fail($sformatf("sixteen error entries: %0d AXI reads of node %h, expected 1", ar_of_node[int'(parked[index])],
                         parked[index]));
      check_counters("sixteen error entries");
    end

    // Errors in random traffic with interleaved beats
    csr_write(STATUS, 32'h4);
    r_order = R_INTERLEAVE;
    r_gap_percent = 20;
    exokay_percent = 20;
    for (int port = 0; port < PORTS; port++)
      ready_percent[port] = 60;
    random_traffic(200, 150, 2, EXPECT_ANY, 15);
    drain();
    check_counters("errors random");
    if (count_rsp_error == 0)
      fail("random error traffic returned no error response");
    check_capture("errors random");
  endtask

  // TEST: CORE RESET
  task automatic test_reset_core();
    logic [25:0] cached [PORTS][$];
    logic [25:0] node;
    logic [31:0] data;
    int          ar_before [int];
    int          waited;
    logic [47:0] base_two;
    longint      reset_start;

    for (int port = 0; port < PORTS; port++)
      fresh_set(cached[port], 32);
    settle();
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < cached[port].size(); index++)
        push_read(port, cached[port][index], 0, 0, EXPECT_DATA);
    drain();

    // A new BASE takes effect at the core reset.
    base_two = random_base();
    set_base(base_two);

    // Reset in the middle of a burst, with an error captured and traffic on every port.
    settle();
    node = fresh_node('0, '0);
    error_plan_code[int'(node)] = 2;
    error_plan_beat[int'(node)] = 0;
    push_read(3, node, 0, 0, EXPECT_ERROR);
    drain();
    r_order = R_INTERLEAVE;
    r_gap_percent = 40;
    r_latency = 6;
    for (int port = 0; port < PORTS; port++)
      ready_percent[port] = 70;
    random_traffic(300, 200, 2, EXPECT_DATA, 0);
    waited = 0;
    while (bursts_half == 0 || waited < 200) begin
      edges(1);
      if (++waited > 4000)
        report_hang("core reset: no burst half delivered");
    end

    // The lite domain keeps working during the core reset, and every port keeps offering requests through it.
    core_reset_begin("core reset in the middle of a burst");
    reset_start = cycle;
    for (int port = 0; port < PORTS; port++)
      push_read(port, fresh_node('0, '0), 0, 0, EXPECT_DATA);
    csr_expect(CTRL, 32'h1, "during core reset");
    csr_expect(BASE_LO, base_two[31:0], "during core reset");
    csr_expect(CNT_READS, 32'h0, "during core reset");
    csr_read(STATUS, data);
    if (data[2:1] !== 2'b00)
      fail($sformatf("STATUS %h during core reset, expected INV_BUSY and ERROR 0", data));
    while (cycle < reset_start + 10)
      edges(1);
    core_reset_end();
    settle();
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < cached[port].size(); index++)
        ar_before[int'(cached[port][index])] = ar_of_node.exists(int'(cached[port][index])) ?
                                                ar_of_node[int'(cached[port][index])] : 0;
    drain(40000, "core reset traffic");
    check_capture("after core reset");

    // Every node cached before the reset misses once.
    settle();
    r_gap_percent = 0;
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < cached[port].size(); index++)
        push_read(port, cached[port][index], 0, 0, EXPECT_DATA);
    drain();
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < cached[port].size(); index++)
        if (ar_of_node[int'(cached[port][index])] != ar_before[int'(cached[port][index])] + 1)
          fail($sformatf("node %h cached before the core reset was not read again", cached[port][index]));
    check_counters("core reset");

    // Reset with an invalidate pending, and writes of INVALIDATE and ERROR during the reset, which have no effect.
    settle();
    node = fresh_node('0, '0);
    hold_node_until[int'(node)] = cycle + 100000;
    push_read(0, node, 0, 0, EXPECT_DATA);
    edges(40);
    invalidate_start();
    csr_read(STATUS, data);
    if (!data[1])
      fail("STATUS.INV_BUSY not 1 with a miss held in memory");
    random_traffic(50, 40, 1, EXPECT_DATA, 0);
    edges(30);
    core_reset_begin("core reset with an invalidate pending");
    reset_start = cycle;
    hold_node_until.delete(int'(node));
    csr_write(STATUS, 32'h4);
    csr_write(CTRL, 32'h3);
    while (cycle < reset_start + 12)
      edges(1);
    core_reset_end();
    edges(4);
    csr_read(STATUS, data);
    if (data[2:1] !== 2'b00)
      fail($sformatf("STATUS %h after a core reset with an invalidate pending, expected INV_BUSY and ERROR 0", data));
    drain(40000, "after second core reset");
    check_counters("second core reset");

    // First edge of a core reset, with rst_n falling early and late in the cycle after edge e-1
    r_order = R_IN_ORDER;
    r_gap_percent = 0;
    r_latency = 3;
    for (int port = 0; port < PORTS; port++)
      ready_percent[port] = 100;
    core_edge_idle(300);
    core_edge_busy(300);
    core_edge_idle(period_ps * 3 / 4);
    core_edge_busy(period_ps * 3 / 4);
    check_counters("first edge of a core reset");
  endtask

  // Idle ports with ENABLE 1, so every rd_req_ready is 1, and each reader offers a new request from edge e.
  task automatic core_edge_idle(input int after_ps);
    core_edge_t earlier;
    core_edge_t seen;
    longint     target;
    string      where;
    where = $sformatf("core reset %0d ps after an idle edge", after_ps);
    drain_offered(where);
    settle();
    target = cycle + 2;
    for (int port = 0; port < PORTS; port++)
      push_read(port, fresh_node('0, '0), target, 0, EXPECT_DATA);
    while (cycle < target)
      @(posedge clk);
    earlier = core_edge_sample();
    #(after_ps * 1ps);
    core_reset_now(where, seen);
    for (int port = 0; port < PORTS; port++)
      if (earlier.req_ready[port] !== 1'b1 || earlier.req_valid[port] !== 1'b0 || seen.req_valid[port] !== 1'b1)
        fail($sformatf("%s: port %0d not idle and ready at edge e-1 with a request offered from edge e", where, port));
    repeat (9) @(posedge clk);
    core_reset_end();
    drain_offered(where);
  endtask

  // An AR waits with axi_arready low and a response is held with rd0_rsp_ready low. From edge e axi_arready and
  // rd0_rsp_ready are 1, an R beat of a burst in flight is offered and port 1 offers a new request.
  task automatic core_edge_busy(input int after_ps);
    core_edge_t  earlier;
    core_edge_t  seen;
    logic [25:0] cached;
    logic [25:0] first;
    logic [25:0] second;
    int          waited;
    string       where;
    where = $sformatf("core reset %0d ps after a busy edge", after_ps);
    settle();
    cached = fresh_node('0, '0);
    push_read(0, cached, 0, 0, EXPECT_DATA);
    drain_offered(where);

    settle();
    ready_percent[0] = 0;
    push_read(0, cached, 0, 0, EXPECT_DATA);
    first = fresh_node('0, '0);
    second = fresh_node(26'hFF, 26'(first[7:0] + 8'd1));
    hold_node_until[int'(first)] = cycle + 100000;
    push_read(2, first, 0, 0, EXPECT_DATA);
    waited = 0;
    while (!ar_of_node.exists(int'(first))) begin
      edges(1);
      if (++waited > 2000)
        report_hang({where, ": no AR for the first node"});
    end
    ar_hold = 1;
    push_read(3, second, 0, 0, EXPECT_DATA);
    waited = 0;
    while (axi_arvalid !== 1'b1 || rsp_valid[0] !== 1'b1) begin
      edges(1);
      if (++waited > 2000)
        report_hang({where, ": no AR waiting and response held"});
    end
    edges(4);

    // The memory and the readers change their outputs at edge e-1, the next edge.
    ar_hold = 0;
    ready_percent[0] = 100;
    hold_node_until[int'(first)] = cycle + 1;
    push_read(1, fresh_node('0, '0), cycle + 1, 0, EXPECT_DATA);
    @(posedge clk);
    earlier = core_edge_sample();
    #(after_ps * 1ps);
    core_reset_now(where, seen);
    if (earlier.arvalid !== 1'b1 || earlier.arready !== 1'b0 || seen.arready !== 1'b1)
      fail($sformatf("%s: AR not waiting at edge e-1 with axi_arready 1 at edge e", where));
    if (earlier.rsp_valid[0] !== 1'b1 || earlier.rsp_ready[0] !== 1'b0 || seen.rsp_ready[0] !== 1'b1)
      fail($sformatf("%s: response not held at edge e-1 with rd0_rsp_ready 1 at edge e", where));
    if (seen.rvalid !== 1'b1)
      fail($sformatf("%s: no R beat offered at edge e", where));
    if (earlier.req_ready[1] !== 1'b1 || seen.req_valid[1] !== 1'b1)
      fail($sformatf("%s: port 1 not ready at edge e-1 with a request offered from edge e", where));
    repeat (9) @(posedge clk);
    core_reset_end();
    drain_offered(where);
  endtask

  // An invalidate that the test completes later.
  task automatic invalidate_start();
    csr_write(CTRL, {30'd0, 1'b1, reg_ctrl[0]});
  endtask

  // TEST: LITE RESET
  task automatic test_reset_lite();
    logic [25:0] cached [PORTS][$];
    logic [25:0] node;
    logic [31:0] data;
    logic [31:0] misses_before;
    logic [1:0]  resp;
    longint      ar_before;
    int          waited;
    bit          aw_taken;
    bit          w_taken;

    for (int port = 0; port < PORTS; port++)
      fresh_set(cached[port], 32);
    settle();
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < cached[port].size(); index++)
        push_read(port, cached[port][index], 0, 0, EXPECT_DATA);
    drain();
    set_base(random_base());

    // Reset with traffic running and a write response held back by BREADY.
    r_order = R_INTERLEAVE;
    r_gap_percent = 20;
    r_latency = 5;
    for (int port = 0; port < PORTS; port++)
      ready_percent[port] = 80;
    // The traffic keeps off the partition sets of the cached nodes, so none of them is evicted.
    random_traffic(150, 120, 1, EXPECT_DATA, 0, 26'h20, 26'h20);
    edges(150);
    @(posedge lite_clock);
    settle();
    lite_awvalid = 1;
    lite_awaddr = BASE_HI;
    lite_wvalid = 1;
    lite_wdata = 32'h1234;
    lite_wstrb = 4'hF;
    waited = 0;
    while (lite_awvalid || lite_wvalid) begin
      @(posedge lite_clock);
      aw_taken = lite_awvalid && lite_awready === 1'b1;
      w_taken = lite_wvalid && lite_wready === 1'b1;
      settle();
      if (aw_taken)
        lite_awvalid = 0;
      if (w_taken)
        lite_wvalid = 0;
      if (++waited > 100) begin
        fail("write before the lite reset not accepted");
        break;
      end
    end
    repeat (3) @(posedge lite_clock);
    if (lite_bvalid !== 1'b1)
      fail("write response not offered before the lite reset");
    lite_reset(10, "lite reset with a write response offered");

    // A read offered from the first cycle after the release is accepted once ARREADY rises.
    lite_arvalid = 1;
    lite_araddr = CTRL;
    waited = 0;
    forever begin
      @(posedge lite_clock);
      if (lite_bvalid !== 1'b0)
        fail("write response of the access dropped by the lite reset offered after the release");
      if (lite_arready === 1'b1)
        break;
      if (++waited > 8) begin
        fail("lite_arready not 1 within 8 lite edges of the lite reset release");
        break;
      end
    end
    settle();
    lite_arvalid = 0;
    lite_rready = 1;
    waited = 0;
    forever begin
      @(posedge lite_clock);
      if (lite_rvalid === 1'b1)
        break;
      if (++waited > 20) begin
        fail("no read response after the lite reset");
        break;
      end
    end
    if (lite_rdata !== 32'h0 || lite_rresp !== 2'd0)
      fail($sformatf("CTRL read first after the lite reset gave %h RRESP %0d, expected 0 OKAY", lite_rdata, lite_rresp));
    settle();
    lite_rready = 0;
    csr_expect(BASE_LO, 32'h0, "after lite reset");
    csr_expect(BASE_HI, 32'h0, "after lite reset");

    // Accepted requests complete with the ports closed, and the counters are kept.
    settle();
    for (int port = 0; port < PORTS; port++)
      read_queue[port].delete();
    drain(40000, "lite reset traffic");
    check_counters("lite reset");

    // Caches kept: reading the cached nodes again sends no miss.
    csr_write(CTRL, 32'h1);
    drain();
    csr_read(CNT_MISSES, misses_before);
    ar_before = count_ar;
    settle();
    r_order = R_IN_ORDER;
    r_gap_percent = 0;
    for (int port = 0; port < PORTS; port++) begin
      ready_percent[port] = 100;
      for (int index = 0; index < cached[port].size(); index++)
        push_read(port, cached[port][index], 0, 0, EXPECT_DATA);
    end
    drain();
    csr_read(CNT_MISSES, data);
    if (data != misses_before || count_ar != ar_before)
      fail($sformatf("lite reset lost cached nodes: misses %0d -> %0d, AXI reads %0d -> %0d", misses_before, data, ar_before,
                     count_ar));

    // base_active is kept by a lite reset, though BASE now reads 0.
    settle();
    for (int port = 0; port < PORTS; port++)
      push_read(port, fresh_node(26'h20, 26'h20), 0, 0, EXPECT_DATA);
    drain();

    // An invalidate pending across a lite reset completes with BASE at 0.
    set_base(random_base());
    settle();
    node = fresh_node('0, '0);
    hold_node_until[int'(node)] = cycle + 100000;
    push_read(1, node, 0, 0, EXPECT_DATA);
    edges(40);
    invalidate_start();
    edges(10);
    lite_reset(9, "lite reset with an invalidate pending");
    repeat (4) @(posedge lite_clock);
    csr_read(STATUS, data);
    if (!data[1])
      fail("STATUS.INV_BUSY lost by the lite reset");
    settle();
    hold_node_until.delete(int'(node));
    wait_invalidate();
    drain();
    csr_write(CTRL, 32'h1);
    settle();
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < 4; index++)
        push_read(port, fresh_node('0, '0), 0, 1, EXPECT_DATA);
    drain();
    check_counters("lite reset end");

    // First edge of a lite reset: the slave idle at either phase of its ready outputs, a read in flight, and a write
    // or read response held
    for (int round = 0; round < 4; round++)
      lite_edge_idle(round);
    lite_edge_read(1);
    lite_edge_read(2);
    lite_edge_held(0);
    lite_edge_held(1);
    csr_write(CTRL, 32'h1);
    settle();
    for (int port = 0; port < PORTS; port++)
      push_read(port, fresh_node('0, '0), 0, 0, EXPECT_DATA);
    drain();
    check_counters("first edge of a lite reset");
  endtask

  // Holds the lite reset for ten lite edges from edge e with the master idle and both its ready inputs 1, releases
  // it, and checks that the access dropped by the reset gets no response.
  task automatic lite_reset_finish(input string where);
    settle();
    lite_awvalid = 0;
    lite_wvalid = 0;
    lite_arvalid = 0;
    lite_bready = 1;
    lite_rready = 1;
    repeat (9) @(posedge lite_clock);
    settle();
    rst_lite_n = 1;
    for (int index = 0; index < 8; index++) begin
      @(posedge lite_clock);
      if (lite_bvalid !== 1'b0 || lite_rvalid !== 1'b0)
        fail($sformatf("%s: lite_bvalid %b lite_rvalid %b at lite edge %0d after the release, for an access dropped by the reset",
                       where, lite_bvalid, lite_rvalid, index));
    end
    settle();
    lite_bready = 0;
    lite_rready = 0;
    csr_expect(CTRL, 32'h0, {where, ", after the release"});
  endtask

  // The slave idle, so its ready outputs may be 1 at edge e-1 or e. A master outside the lite reset offers AW, W and
  // AR from edge e. The reset falls 300 ps after a lite edge or 300 ps after the clk edge between two lite edges.
  task automatic lite_edge_idle(input int round);
    int    after_ps;
    string where;
    after_ps = round < 2 ? 300 : period_ps + 300;
    where = $sformatf("lite reset %0d ps after an idle lite edge, round %0d", after_ps, round);
    repeat (3 + round % 2) @(posedge lite_clock);
    #(after_ps * 1ps);
    lite_awvalid = 1;
    lite_awaddr = BASE_HI;
    lite_wvalid = 1;
    lite_wdata = 32'h0000_5A5A;
    lite_wstrb = 4'hF;
    lite_arvalid = 1;
    lite_araddr = CTRL;
    lite_reset_now(where);
    lite_reset_finish(where);
  endtask

  // A read in flight with lite_rready 1. Edge e is the first (offset 1) or the second (offset 2) lite edge after the
  // edge that accepts AR, the second being the earliest at which the response may come.
  task automatic lite_edge_read(input int offset);
    int    waited;
    string where;
    where = $sformatf("lite reset with a read in flight, edge e %0d lite edges after AR", offset);
    @(posedge lite_clock);
    settle();
    lite_arvalid = 1;
    lite_araddr = STATUS;
    waited = 0;
    forever begin
      @(posedge lite_clock);
      if (lite_arvalid && lite_arready === 1'b1)
        break;
      if (++waited > 20) begin
        fail({where, ": read not accepted"});
        break;
      end
    end
    #(300ps);
    lite_arvalid = 0;
    lite_rready = 1;
    if (offset == 2) begin
      @(posedge lite_clock);
      #(300ps);
    end
    lite_reset_now(where);
    lite_reset_finish(where);
  endtask

  // A write response held by lite_bready at 0 (channel 0) or a read response held by lite_rready at 0 (channel 1).
  // The master raises the ready with the reset, so edge e would take the response.
  task automatic lite_edge_held(input int channel);
    int    waited;
    bit    aw_taken;
    bit    w_taken;
    bit    ar_taken;
    string where;
    where = channel == 0 ? "lite reset with a write response held" : "lite reset with a read response held";
    @(posedge lite_clock);
    settle();
    if (channel == 0) begin
      lite_awvalid = 1;
      lite_awaddr = BASE_LO;
      lite_wvalid = 1;
      lite_wdata = 32'h0001_2340;
      lite_wstrb = 4'hF;
    end else begin
      lite_arvalid = 1;
      lite_araddr = BASE_HI;
    end
    waited = 0;
    while (lite_awvalid || lite_wvalid || lite_arvalid) begin
      @(posedge lite_clock);
      aw_taken = lite_awvalid && lite_awready === 1'b1;
      w_taken = lite_wvalid && lite_wready === 1'b1;
      ar_taken = lite_arvalid && lite_arready === 1'b1;
      settle();
      if (aw_taken)
        lite_awvalid = 0;
      if (w_taken)
        lite_wvalid = 0;
      if (ar_taken)
        lite_arvalid = 0;
      if (++waited > 20) begin
        fail({where, ": access not accepted"});
        break;
      end
    end
    waited = 0;
    forever begin
      @(posedge lite_clock);
      if ((channel == 0 ? lite_bvalid : lite_rvalid) === 1'b1)
        break;
      if (++waited > 20) begin
        fail({where, ": no response offered"});
        break;
      end
    end
    @(posedge lite_clock);
    if ((channel == 0 ? lite_bvalid : lite_rvalid) !== 1'b1)
      fail({where, ": response not held at edge e-1"});
    #(300ps);
    lite_bready = channel == 0;
    lite_rready = channel == 1;
    lite_reset_now(where);
    lite_reset_finish(where);
  endtask

  // TEST: INVALIDATE AND ENABLE
  task automatic test_invalidate();
    logic [25:0] node;
    logic [25:0] background [PORTS][$];
    longint      write_edge;
    longint      target;
    int          port;
    logic [31:0] data;

    r_order = R_IN_ORDER;
    r_latency = 3;
    for (int index = 0; index < PORTS; index++)
      fresh_set(background[index], 16);

    // Invalidate at every offset of a miss in flight.
    for (int offset = 0; offset < 44; offset++) begin
      settle();
      node = fresh_node('0, '0);
      port = offset % PORTS;
      target = cycle + 60;
      target += target % 2;
      push_read(port, node, target - offset, 0, EXPECT_DATA);
      for (int other = 0; other < PORTS; other++)
        if (other != port)
          for (int index = 0; index < 6; index++)
            push_read(other, background[other][rand_below(sequence_rng, 16)], target - 40 + 8 * index, 0, EXPECT_DATA);
      if (offset % 8 == 7)
        set_base(random_base());
      while (cycle < target - 2)
        edges(1);
      invalidate_start();
      write_edge = inv_write_edge;
      wait_invalidate();
      drain();
      if (last_accept_of_node[int'(node)] < write_edge) begin
        settle();
        push_read(port, node, 0, 0, EXPECT_DATA);
        drain();
        if (ar_of_node[int'(node)] != 2)
          fail($sformatf("invalidate offset %0d: node %h read %0d times from memory, expected 2", offset, node,
                         ar_of_node[int'(node)]));
      end
    end
    check_counters("invalidate sweep");

    // Idle race. Requests on every port are offered from a few edges before the invalidate write takes effect to a
    // few edges after the ports close, each for an uncached node, and the invalidate brings a new base. A request
    // accepted up to edge R+1 is answered before the invalidate completes and reads the old base. A later one is held
    // until the invalidate completes and reads the new base. None is lost.
    begin
      longint      start;
      longint      lead;
      longint      response_edge;
      longint      done_edge;
      logic [47:0] old_base;
      logic [47:0] new_base;
      logic [25:0] raced [PORTS];
      logic [31:0] status;
      lead = -1;
      for (int round = -1; round < 3; round++) begin
        drain();
        old_base = base_active;
        new_base = random_base();
        set_base(new_base);
        @(posedge lite_clock);
        settle();
        start = cycle;
        if (round >= 0) begin
          for (int index = 0; index < PORTS; index++) begin
            raced[index] = fresh_node('0, '0);
            // Offered from edge R-5 to edge R+6 over the rounds.
            push_read(index, raced[index], start + lead - 6 + 4 * round + index, 0, EXPECT_DATA);
          end
        end
        invalidate_start();
        response_edge = lite_response_edge;
        if (round < 0)
          lead = response_edge - start;
        else if (response_edge - start != lead)
          fail($sformatf("idle race round %0d: write response %0d edges after the start, %0d in the first round", round,
                         response_edge - start, lead));
        done_edge = -1;
        for (int poll = 0; poll < 400 && done_edge < 0; poll++) begin
          csr_read(STATUS, status);
          if (!status[1])
            done_edge = lite_read_accept_edge;
        end
        wait_invalidate();
        drain();
        if (round < 0)
          continue;
        for (int index = 0; index < PORTS; index++) begin
          longint accepted_at;
          logic [47:0] address;
          accepted_at = last_accept_of_node[int'(raced[index])];
          $display("IDLE RACE round %0d port %0d: offered from edge R %0d, accepted at edge R %0d", round, index,
                   lead - 5 + 4 * round + index - (response_edge - start), accepted_at - response_edge);
          address = (accepted_at <= response_edge + 1 ? old_base : new_base) + {16'd0, 6'd0, raced[index], 6'd0};
          if (!ar_address.exists(int'(raced[index])))
            fail($sformatf("idle race round %0d port %0d: no AXI read of node %h", round, index, raced[index]));
          else if (ar_address[int'(raced[index])] !== address)
            fail($sformatf("idle race round %0d port %0d: node %h accepted %0d edges after the write response read at %h, expected %h",
                           round, index, raced[index], accepted_at - response_edge, ar_address[int'(raced[index])], address));
          if (accepted_at <= response_edge + 1 && first_rsp_edge[index][int'(raced[index])] >= done_edge)
            fail($sformatf("idle race round %0d port %0d: node %h accepted before the ports closed was answered at edge %0d, after the invalidate completed (STATUS read at edge %0d)",
                           round, index, raced[index], first_rsp_edge[index][int'(raced[index])], done_edge));
        end
      end
    end
    check_counters("idle race");

    // With nothing in flight, a CTRL write closes or opens every port at the second edge after its write response.
    for (int round = 0; round < 4; round++) begin
      drain();
      csr_write(CTRL, {31'd0, round[0]});
      while (cycle < lite_response_edge + 1)
        edges(1);
      if (cycle != lite_response_edge + 1)
        fail("ENABLE write: the sequencer missed the edge before the ports change");
      for (int index = 0; index < PORTS; index++)
        if (req_ready[index] !== round[0])
          fail($sformatf("port %0d: req_ready %b at the second edge after the write of ENABLE %0d", index, req_ready[index],
                         round[0]));
    end
    csr_write(CTRL, 32'h1);

    // Ports stay closed while an invalidate waits on a held burst.
    settle();
    node = fresh_node('0, '0);
    hold_node_until[int'(node)] = cycle + 100000;
    push_read(0, node, 0, 0, EXPECT_DATA);
    edges(40);
    invalidate_start();
    closed_manual = 1;
    closed_from = lite_response_edge + 2;
    csr_read(STATUS, data);
    if (!data[1])
      fail("STATUS.INV_BUSY not 1 after the invalidate write response");
    for (int other = 0; other < PORTS; other++)
      for (int index = 0; index < 5; index++)
        push_read(other, fresh_node('0, '0), 0, 0, EXPECT_DATA);
    csr_write(CTRL, 32'h3);
    set_base(random_base());
    edges(80);
    csr_read(STATUS, data);
    if (!data[1])
      fail("STATUS.INV_BUSY cleared while a burst is held");
    settle();
    closed_manual = 0;
    hold_node_until.delete(int'(node));
    wait_invalidate();
    drain();
    check_counters("invalidate held");

    // ENABLE cleared and set again in mid-traffic.
    r_order = R_INTERLEAVE;
    r_gap_percent = 15;
    for (int index = 0; index < PORTS; index++)
      ready_percent[index] = 75;
    random_traffic(400, 250, 2, EXPECT_DATA, 0);
    for (int toggle = 0; toggle < 10; toggle++) begin
      edges(20 + int'(rand_below(sequence_rng, 60)));
      csr_write(CTRL, 32'h0);
      edges(20 + int'(rand_below(sequence_rng, 60)));
      csr_write(CTRL, 32'h1);
    end
    drain();
    check_counters("enable toggles");
  endtask

  // TEST: BANK ARBITER AGAINST WOKEN REPLAYS
  // Readers park on a late node L, and their partition's port gets a stream of hits that starts exactly at f8, the
  // edge at which L's block wakes them (f0 is two edges after R beat 0 of a burst taken back to back). Every read of
  // the stream is granted at or after f8, and responses leave each port in the order of their grants, so the reads
  // answered ahead of a replay are the new reads granted while it was ready. Reads before the wake stop by f4. A
  // port may also park two readers on L, park one on a second node M whose block follows three edges behind (its
  // write takes a cycle of the stream), or hold rd_rsp_ready low for 30 edges in mid-stream.
  typedef struct {
    int stream;                      // reads of the stream from f8
    int late_readers;                // readers parked on L
    bit second_node;                 // a reader parked on M as well
    int stall_after;                 // responses of the stream before the stall, -1 for none
  } arb_port_t;

  // New reads granted before replay number index of a port, in the order the replays are granted, when a read of
  // the stream is offered in every cycle. Base rule: the stream goes first.
  function automatic int arb_expected(int index, int stream);
    return stream;
  endfunction

  task automatic arb_round(input string name, input arb_port_t plan [PORTS], input logic [25:0] cached [PORTS][$],
                           input bit late_error = 0);
    logic [25:0] late;
    logic [25:0] second;
    longint      hold_edge;
    longint      wake_edge;
    longint      pre_last;
    int          waited;
    settle();
    late = fresh_node(26'h20, 26'h00);
    second = fresh_node(26'h20, 26'h00);
    hold_edge = cycle + 90;
    hold_node_until[int'(late)] = hold_edge;
    hold_node_until[int'(second)] = hold_edge;
    if (late_error) begin
      error_plan_code[int'(late)] = 2;
      error_plan_beat[int'(late)] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      response_log[port].delete();
      for (int index = 0; index < plan[port].late_readers; index++)
        push_read(port, late, cycle + 4, 0, late_error ? EXPECT_ERROR : EXPECT_DATA);
      if (plan[port].second_node)
        push_read(port, second, cycle + 4, 0, EXPECT_DATA);
      // Hits before the wake, which no replay is ready for.
      for (int index = 0; index < 40; index++)
        push_read(port, cached[port][rand_below(sequence_rng, cached[port].size())], cycle + 20, 0, EXPECT_DATA);
    end
    response_log_on = 1;
    waited = 0;
    while (!beat0_edge.exists(int'(late))) begin
      edges(1);
      if (++waited > 2000)
        report_hang({name, ": no beat of the late node"});
    end
    wake_edge = beat0_edge[int'(late)] + 10;
    if (cycle > wake_edge - 3)
      fail($sformatf("%s: beat 0 seen too late to start the stream at f8", name));
    for (int port = 0; port < PORTS; port++) begin
      pre_last = last_accept_edge[port];
      if (read_queue[port].size() != 0 || pre_last > wake_edge - 4)
        fail($sformatf("%s: port %0d still takes hits before the wake (last at edge %0d, f8 at edge %0d)", name, port,
                       pre_last, wake_edge));
      for (int index = 0; index < plan[port].stream; index++)
        push_read(port, cached[port][rand_below(sequence_rng, cached[port].size())], index == 0 ? wake_edge - 1 : 0, 0,
                  EXPECT_DATA);
    end
    for (int port = 0; port < PORTS; port++) begin
      if (plan[port].stall_after < 0)
        continue;
      waited = 0;
      while (arb_stream_answered(port, wake_edge) < plan[port].stall_after) begin
        edges(1);
        if (++waited > 400)
          report_hang({name, ": stream never reached the stall"});
      end
      ready_percent[port] = 0;
      edges(30);
      ready_percent[port] = 100;
    end
    drain_offered(name);
    response_log_on = 0;
    if (!beat0_back_to_back[int'(late)])
      fail($sformatf("%s: the late node's burst was split, so f8 is not known", name));
    $display("ARB %s: beat 0 of L at edge %0d, f8 at edge %0d, M's beat 0 at edge %0d", name, beat0_edge[int'(late)], wake_edge,
             beat0_edge.exists(int'(second)) ? beat0_edge[int'(second)] : -1);
    for (int port = 0; port < PORTS; port++)
      arb_check(name, port, plan[port], late, second, wake_edge);
  endtask

  function automatic int arb_stream_answered(int port, longint wake_edge);
    int count;
    count = 0;
    foreach (response_log[port][index])
      if (response_log[port][index].accepted >= wake_edge)
        count++;
    return count;
  endfunction

  function automatic void arb_check(string name, int port, arb_port_t plan, logic [25:0] late, logic [25:0] second,
                                    longint wake_edge);
    int    stream_seen;
    int    replays;
    int    ahead [$];
    string order;
    string counts;
    stream_seen = 0;
    replays = 0;
    order = "";
    foreach (response_log[port][index]) begin
      if (response_log[port][index].accepted >= wake_edge) begin
        stream_seen++;
        order = {order, "r"};
      end else if (response_log[port][index].node == late || response_log[port][index].node == second) begin
        ahead.push_back(stream_seen);
        order = {order, response_log[port][index].node == late ? "L" : "M"};
      end
    end
    if (stream_seen != plan.stream)
      fail($sformatf("%s port %0d: %0d reads of the stream answered, %0d sent", name, port, stream_seen, plan.stream));
    if (plan.stream > 0 && !arb_stream_started(port, wake_edge))
      fail($sformatf("%s port %0d: the stream did not start at f8", name, port));
    if (ahead.size() != plan.late_readers + int'(plan.second_node))
      fail($sformatf("%s port %0d: %0d replays answered, %0d readers parked", name, port, ahead.size(),
                     plan.late_readers + int'(plan.second_node)));
    foreach (ahead[index])
      if (ahead[index] != arb_expected(index, plan.stream))
        fail($sformatf("%s port %0d: replay %0d granted after %0d new reads of the stream, expected %0d (order %s)", name, port,
                       index, ahead[index], arb_expected(index, plan.stream), order));
    // With no stream the replay answers at f12, the fill-to-wake latency, which confirms the wake at f8.
    if (plan.stream == 0 && ahead.size() > 0 && arb_replay_edge(port, late, wake_edge) != wake_edge + 4)
      fail($sformatf("%s port %0d: replay with no stream answered at edge %0d, f12 is edge %0d", name, port,
                     arb_replay_edge(port, late, wake_edge), wake_edge + 4));
    counts = "";
    foreach (ahead[index])
      counts = {counts, index == 0 ? "" : " and ", $sformatf("%0d", ahead[index])};
    $display("ARB %s port %0d: stream of %0d, replays after %s new reads (%s)", name, port, plan.stream, counts, order);
  endfunction

  function automatic longint arb_replay_edge(int port, logic [25:0] late, longint wake_edge);
    foreach (response_log[port][index])
      if (response_log[port][index].node == late && response_log[port][index].accepted < wake_edge)
        return response_log[port][index].taken;
    return -1;
  endfunction

  function automatic bit arb_stream_started(int port, longint wake_edge);
    foreach (response_log[port][index])
      if (response_log[port][index].accepted == wake_edge)
        return 1;
    return 0;
  endfunction

  task automatic test_arb_base();
    logic [25:0] cached [PORTS][$];
    arb_port_t   plan [PORTS];
    r_order = R_IN_ORDER;
    r_latency = 2;
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < 32; index++)
        cached[port].push_back(fresh_node(26'h3F, 26'(32 + index)));
    settle();
    for (int port = 0; port < PORTS; port++)
      foreach (cached[port][index])
        push_read(port, cached[port][index], 0, 0, EXPECT_DATA);
    drain();
    check_counters("arbiter warm", 32 * PORTS, 0, 32 * PORTS);

    // Streams of 7, 8, 9 and 40 reads against one woken reader.
    plan[0] = '{stream: 7, late_readers: 1, second_node: 0, stall_after: -1};
    plan[1] = '{stream: 8, late_readers: 1, second_node: 0, stall_after: -1};
    plan[2] = '{stream: 9, late_readers: 1, second_node: 0, stall_after: -1};
    plan[3] = '{stream: 40, late_readers: 1, second_node: 0, stall_after: -1};
    arb_round("stream lengths", plan, cached);

    // Two readers on L, a second block during the stream, a stall, and no stream.
    plan[0] = '{stream: 40, late_readers: 2, second_node: 0, stall_after: -1};
    plan[1] = '{stream: 40, late_readers: 1, second_node: 1, stall_after: -1};
    plan[2] = '{stream: 40, late_readers: 1, second_node: 0, stall_after: 1};
    plan[3] = '{stream: 0, late_readers: 1, second_node: 0, stall_after: -1};
    arb_round("replays, write and stall", plan, cached);

    // Error replays, which take no bank access but are granted like any replay.
    plan[0] = '{stream: 8, late_readers: 1, second_node: 0, stall_after: -1};
    plan[1] = '{stream: 9, late_readers: 1, second_node: 0, stall_after: -1};
    plan[2] = '{stream: 40, late_readers: 2, second_node: 0, stall_after: -1};
    plan[3] = '{stream: 0, late_readers: 1, second_node: 0, stall_after: -1};
    arb_round("error replays", plan, cached, 1);
    check_counters("arbiter");
  endtask

  // TEST: FULL TABLES
  task automatic test_full();
    logic [25:0] node;
    int          waited;
    logic [31:0] data;
    logic [31:0] replays_before;
    longint      accepted_before;

    // Tracker and miss buffers full: AR held off under misses on every port.
    r_order = R_IN_ORDER;
    r_latency = 2;
    settle();
    ar_hold = 1;
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < 24; index++)
        push_read(port, fresh_node(26'hFF, 26'(port * 24 + index)), 0, 0, EXPECT_DATA);
    edges(300);
    csr_read(STATUS, data);
    if (data[0])
      fail("STATUS.IDLE 1 with misses waiting");
    settle();
    r_hold_all = 1;
    ar_hold = 0;
    waited = 0;
    while (inflight < 16) begin
      edges(1);
      if (++waited > 2000)
        report_hang("tracker never filled");
    end
    edges(100);
    r_hold_all = 0;
    drain();
    check_counters("tracker full", 96, 0, 96);

    // More than 16 misses outstanding on one port, some sets taken three times.
    settle();
    ar_hold = 1;
    r_order = R_INTERLEAVE;
    r_gap_percent = 25;
    for (int index = 0; index < 40; index++)
      push_read(0, fresh_node(26'h3F, 26'(index % 16)), 0, 0, EXPECT_DATA);
    edges(200);
    settle();
    ar_hold = 0;
    drain();
    check_counters("one port");

    // Pending table full of readers parked on one decoding line. Only the sixteen parked readers replay, because the
    // reads still buffered are granted only once a replay has hit and freed its entry.
    csr_read(CNT_REPLAYS, replays_before);
    settle();
    r_gap_percent = 0;
    node = fresh_node('0, '0);
    hold_node_until[int'(node)] = cycle + 100000;
    accepted_before = accepted[1];
    for (int index = 0; index < 31; index++)
      push_read(1, node, 0, 0, EXPECT_DATA);
    edges(150);
    if (accepted[1] - accepted_before > 18 || accepted[1] - accepted_before < 16)
      fail($sformatf("pending table full: %0d reads accepted, expected 16 parked and 2 buffered", accepted[1] - accepted_before));
    settle();
    hold_node_until.delete(int'(node));
    drain();
    csr_expect(CNT_REPLAYS, replays_before + 32'd16, "pending table full: one miss and fifteen readers parked on its line");

    // Response queue full: rsp_ready held low under a stream of hits.
    settle();
    push_read(2, node, 0, 0, EXPECT_DATA);
    drain();
    settle();
    ready_percent[2] = 0;
    accepted_before = accepted[2];
    for (int index = 0; index < 40; index++)
      push_read(2, node, 0, 0, EXPECT_DATA);
    edges(150);
    if (accepted[2] - accepted_before > 6)
      fail($sformatf("response queue full: %0d reads accepted with rsp_ready low, expected at most 6", accepted[2] - accepted_before));
    settle();
    ready_percent[2] = 100;
    drain();
    check_counters("full tables");
  endtask

  // TEST: REGISTERS
  task automatic test_csr();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [25:0] nodes [4];
    logic [11:0] unmapped [9];
    unmapped = '{12'h018, 12'h01C, 12'h044, 12'h047, 12'h048, 12'h100, 12'h800, 12'hFFC, 12'h01B};

    // State after the bring-up invalidate
    csr_expect(CTRL, 32'h0, "after reset");
    csr_expect(STATUS, 32'h1, "after reset");
    csr_expect(ERR_NODE, 32'h0, "after reset");
    csr_expect(ERR_ID, 32'h0, "after reset");
    for (int index = 0; index < COUNTERS; index++)
      csr_expect(CNT_READS + 12'(4 * index), 32'h0, "after reset");

    // Unmapped addresses
    foreach (unmapped[index]) begin
      lite_read(unmapped[index], data, resp);
      if (data !== 32'h0 || resp !== 2'd2)
        fail($sformatf("unmapped read of %h gave %h RRESP %0d", unmapped[index], data, resp));
      csr_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, index % 3);
    end
    csr_expect(BASE_LO, reg_base_lo, "after unmapped writes");
    csr_expect(BASE_HI, reg_base_hi, "after unmapped writes");

    // Read-write fields, byte strobes and the three write orders
    for (int order = 0; order < 3; order++) begin
      csr_write(BASE_LO, 32'hFFFF_FFFF, 4'hF, order);
      csr_expect(BASE_LO, 32'hFFFF_FFC0, "all ones");
      csr_write(BASE_HI, 32'hFFFF_FFFF, 4'hF, order);
      csr_expect(BASE_HI, 32'h0000_FFFF, "all ones");
      csr_write(BASE_LO, 32'h1234_5678, 4'b0101, order);
      csr_expect(BASE_LO, reg_base_lo, "strobe 0101");
      csr_write(BASE_LO, 32'h9ABC_DEF0, 4'b1010, order);
      csr_expect(BASE_LO, reg_base_lo, "strobe 1010");
      csr_write(BASE_HI, 32'h0000_00A5, 4'b0001, order);
      csr_expect(BASE_HI, reg_base_hi, "strobe 0001");
      csr_write(BASE_LO, 32'h0, 4'b0000, order);
      csr_expect(BASE_LO, reg_base_lo, "strobe 0000");
    end
    csr_expect(BASE_LO + 12'h3, reg_base_lo, "address bits 1:0 ignored");
    csr_write(CTRL, 32'hFFFF_FFFC);
    csr_expect(CTRL, 32'h0, "unlisted bits");
    csr_write(CTRL, 32'h1, 4'b1110);
    csr_expect(CTRL, 32'h0, "strobe off lane 0");

    // Read-only registers ignore writes
    csr_write(STATUS, 32'hFFFF_FFFB);
    csr_expect(STATUS, 32'h1, "after write of read-only bits");
    csr_write(ERR_NODE, 32'hFFFF_FFFF);
    csr_write(ERR_ID, 32'hFFFF_FFFF);
    for (int index = 0; index < COUNTERS; index++)
      csr_write(CNT_READS + 12'(4 * index), 32'hFFFF_FFFF, 4'hF, index % 3);
    csr_expect(ERR_NODE, 32'h0, "after write");
    csr_expect(ERR_ID, 32'h0, "after write");
    check_counters("csr writes ignored", 0, 0, 0);

    // Base and enable in use, with a write and a read in flight together
    set_base(random_base());
    invalidate();
    csr_expect(CTRL, 32'h0, "INVALIDATE reads 0");
    csr_write_beside_read(CTRL, 32'h1, BASE_LO, reg_base_lo, "beside a write");
    csr_expect(CTRL, 32'h1, "enabled");
    settle();
    for (int index = 0; index < 4; index++) begin
      nodes[index] = fresh_node('0, '0);
      push_read(index, nodes[index], 0, 0, EXPECT_DATA);
    end
    drain();
    check_counters("csr traffic", 4, 0, 4);
    csr_write(CNT_REPLAYS, 32'h0);
    csr_expect(CNT_REPLAYS, 32'h4, "after a write of 0");

    // Uncontended hits, one at a time
    settle();
    hit_latency_limit_check = 1;
    for (int index = 0; index < 4; index++)
      for (int again = 0; again < 6; again++)
        push_read(index, nodes[index], 0, 12, EXPECT_DATA);
    drain();
    hit_latency_limit_check = 0;
    check_counters("csr hits", 4, 0, 4);

    // Error capture and its clear
    settle();
    nodes[0] = fresh_node('0, '0);
    error_plan_code[int'(nodes[0])] = 2;
    error_plan_beat[int'(nodes[0])] = 1;
    push_read(2, nodes[0], 0, 0, EXPECT_ERROR);
    drain();
    check_capture("csr error");
    csr_write_beside_read(STATUS, 32'h4, CNT_AXI_ERRORS, 32'h1, "beside the clear");
    check_capture("csr error cleared");
    check_counters("csr error", 5, 0, 5);

    // Resets taken straight from the ports in test mode, without the shift: the block works as before.
    settle();
    test_mode = 1;
    core_reset(10, "core reset in test mode");
    lite_reset(10, "lite reset in test mode");
    repeat (2) @(posedge lite_clock);
    csr_expect(CTRL, 32'h0, "after resets in test mode");
    check_counters("test mode resets", 0, 0, 0);
    csr_write(CTRL, 32'h1);
    settle();
    for (int index = 0; index < 4; index++) begin
      push_read(index, nodes[index], 0, 0, EXPECT_DATA);
      push_read(index, nodes[index], 0, 3, EXPECT_DATA);
    end
    drain();
    // The second read of each node parks on the line that the first one is decoding.
    check_counters("test mode traffic", 4, 0, 8);
    settle();
    test_mode = 0;
  endtask

  // TEST PROCESSES
  // Each test runs in its own process, which keeps every simulation routine small enough to compile quickly. A run
  // may name several tests, separated by commas, which then run one after another.
  string active_test;
  bit    test_finished;

  function automatic bit known_test(string name);
    return name inside {"workload", "fill_stream", "merge", "same_set", "axi_order", "axi_error", "reset_core", "reset_lite", "invalidate", "full", "csr", "arb_base"};
  endfunction

  function automatic void split_tests(input string list, output string names [$]);
    int start;
    names.delete();
    start = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        names.push_back(list.substr(start, index - 1));
        start = index + 1;
      end
  endfunction

  task automatic wait_for_test(input string name);
    settle();
    while (active_test != name)
      settle();
  endtask

  initial begin
    wait_for_test("workload");
    test_workload();
    test_finished = 1;
  end

  initial begin
    wait_for_test("fill_stream");
    test_fill_stream();
    test_finished = 1;
  end

  initial begin
    wait_for_test("merge");
    test_merge();
    test_finished = 1;
  end

  initial begin
    wait_for_test("same_set");
    test_same_set();
    test_finished = 1;
  end

  initial begin
    wait_for_test("axi_order");
    test_axi_order();
    test_finished = 1;
  end

  initial begin
    wait_for_test("axi_error");
    test_axi_error();
    test_finished = 1;
  end

  initial begin
    wait_for_test("reset_core");
    test_reset_core();
    test_finished = 1;
  end

  initial begin
    wait_for_test("reset_lite");
    test_reset_lite();
    test_finished = 1;
  end

  initial begin
    wait_for_test("invalidate");
    test_invalidate();
    test_finished = 1;
  end

  initial begin
    wait_for_test("full");
    test_full();
    test_finished = 1;
  end

  initial begin
    wait_for_test("csr");
    test_csr();
    test_finished = 1;
  end

  initial begin
    wait_for_test("arb_base");
    test_arb_base();
    test_finished = 1;
  end

  // MAIN
  initial begin
    string names [$];
    init_state();
    test_mode = 0;
    active_test = "";
    test_finished = 0;
    rst_n = 1;
    rst_lite_n = 1;
    clk_lite_en = 0;
    tex_checks = 0;
    tex_failures = 0;
    lite_reset_edges = 0;
    lite_release_edges = 0;
    core_reset_falls = 0;
    lite_reset_falls = 0;
    core_first_edges = 0;
    lite_first_edges = 0;
    core_first_edge_due = 0;
    lite_first_edge_due = 0;
    lite_write_tickets = 0;
    lite_read_tickets = 0;
    lite_response_edge = 0;
    lite_accept_edge = 0;
    lite_read_accept_edge = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_edges=%d", max_edges))
      max_edges = 40000;
    sequence_rng = {32'h5E9_0000, seed} | 64'd1;
    load_vectors();
    if (errors != 0)
      finish_run();
    // Both resets fall after time 0, so the synchronizers see an asynchronous assertion from any start state.
    #(1ps);
    core_reset_place = "bring-up";
    lite_reset_place = "bring-up";
    rst_n = 0;
    rst_lite_n = 0;
    bring_up(random_base());
    split_tests(test_name, names);
    foreach (names[index])
      if (!known_test(names[index]))
        fail({"unknown test ", names[index]});
    if (names[0] != "csr")
      csr_write(CTRL, 32'h1);
    foreach (names[index]) begin
      if (!known_test(names[index]))
        break;
      // Each further test starts from a core reset, so its counters and caches start from zero.
      if (index > 0) begin
        drain();
        core_reset(10, {"core reset between tests, before ", names[index]});
        edges(10);
      end
      $display("TEST %s", names[index]);
      test_finished = 0;
      active_test = names[index];
      while (!test_finished)
        settle();
      active_test = "";
      drain();
    end
    drain();
    $display("TEXTURE %0d edges checked", tex_checks);
    finish_run();
  end

endmodule
