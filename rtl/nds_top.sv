// Top level of the node decompress streamer: four partitions, line cache, fill tracker, AXI4 master and CSRs.
module nds_top (
  // CLOCK AND RESETS
  input  logic           clk,
  input  logic           clk_lite_en,
  input  logic           rst_n,
  input  logic           rst_lite_n,

  // READER PORTS
  input  logic           rd0_req_valid,
  output logic           rd0_req_ready,
  input  logic [25:0]    rd0_req_node,
  input  logic [7:0]     rd0_req_tag,
  output logic           rd0_rsp_valid,
  input  logic           rd0_rsp_ready,
  output logic [767:0]   rd0_rsp_node,
  output logic [7:0]     rd0_rsp_tag,
  output logic           rd0_rsp_error,
  input  logic           rd1_req_valid,
  output logic           rd1_req_ready,
  input  logic [25:0]    rd1_req_node,
  input  logic [7:0]     rd1_req_tag,
  output logic           rd1_rsp_valid,
  input  logic           rd1_rsp_ready,
  output logic [767:0]   rd1_rsp_node,
  output logic [7:0]     rd1_rsp_tag,
  output logic           rd1_rsp_error,
  input  logic           rd2_req_valid,
  output logic           rd2_req_ready,
  input  logic [25:0]    rd2_req_node,
  input  logic [7:0]     rd2_req_tag,
  output logic           rd2_rsp_valid,
  input  logic           rd2_rsp_ready,
  output logic [767:0]   rd2_rsp_node,
  output logic [7:0]     rd2_rsp_tag,
  output logic           rd2_rsp_error,
  input  logic           rd3_req_valid,
  output logic           rd3_req_ready,
  input  logic [25:0]    rd3_req_node,
  input  logic [7:0]     rd3_req_tag,
  output logic           rd3_rsp_valid,
  input  logic           rd3_rsp_ready,
  output logic [767:0]   rd3_rsp_node,
  output logic [7:0]     rd3_rsp_tag,
  output logic           rd3_rsp_error,

  // AXI4 READ MASTER
  output logic           axi_arvalid,
  input  logic           axi_arready,
  output logic [47:0]    axi_araddr,
  output logic [3:0]     axi_arid,
  output logic [7:0]     axi_arlen,
  output logic [2:0]     axi_arsize,
  output logic [1:0]     axi_arburst,
  input  logic           axi_rvalid,
  output logic           axi_rready,
  input  logic [255:0]   axi_rdata,
  input  logic [3:0]     axi_rid,
  input  logic [1:0]     axi_rresp,
  input  logic           axi_rlast,

  // TEXTURE PASS-THROUGH
  input  logic [527:0]   tex_in,
  output logic [527:0]   tex_out,

  // AXI4-LITE SLAVE
  input  logic           lite_awvalid,
  output logic           lite_awready,
  input  logic [11:0]    lite_awaddr,
  input  logic           lite_wvalid,
  output logic           lite_wready,
  input  logic [31:0]    lite_wdata,
  input  logic [3:0]     lite_wstrb,
  output logic           lite_bvalid,
  input  logic           lite_bready,
  output logic [1:0]     lite_bresp,
  input  logic           lite_arvalid,
  output logic           lite_arready,
  input  logic [11:0]    lite_araddr,
  output logic           lite_rvalid,
  input  logic           lite_rready,
  output logic [31:0]    lite_rdata,
  output logic [1:0]     lite_rresp,

  // SCAN
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [103:0]   scan_in,
  output logic [103:0]   scan_out
);

  // Must equal the unpacker rate that the partitions keep by default, because the fill bus spaces blocks by it.
  localparam int CHILDREN_PER_CYCLE = nds_pkg::CHILDREN_PER_CYCLE;

  // CLOCKS AND RESETS
  logic lite_clk;
  logic core_rst_n;
  logic lite_rst_n;

  nds_clk_rst u_clk_rst (
    .clk         (clk),
    .clk_lite_en (clk_lite_en),
    .rst_n       (rst_n),
    .rst_lite_n  (rst_lite_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .lite_clk    (lite_clk),
    .core_rst_n  (core_rst_n),
    .lite_rst_n  (lite_rst_n)
  );

  // HANDSHAKE GATES
  // Each reset is asserted asynchronously, but the logic takes the synchronized reset at its next clock edge.
  // Every ready and valid output is therefore its register gated with its domain's synchronized reset, which
  // falls with the assertion, so that no handshake completes at the first edge of a reset. These are the only
  // outputs not driven straight from a flop.
  logic [3:0] rd_req_ready_reg;
  logic [3:0] rd_rsp_valid_reg;
  logic       axi_arvalid_reg;
  logic       axi_rready_reg;
  logic       lite_awready_reg;
  logic       lite_wready_reg;
  logic       lite_bvalid_reg;
  logic       lite_arready_reg;
  logic       lite_rvalid_reg;

  assign rd0_req_ready = rd_req_ready_reg[0] & core_rst_n;
  assign rd1_req_ready = rd_req_ready_reg[1] & core_rst_n;
  assign rd2_req_ready = rd_req_ready_reg[2] & core_rst_n;
  assign rd3_req_ready = rd_req_ready_reg[3] & core_rst_n;
  assign rd0_rsp_valid = rd_rsp_valid_reg[0] & core_rst_n;
  assign rd1_rsp_valid = rd_rsp_valid_reg[1] & core_rst_n;
  assign rd2_rsp_valid = rd_rsp_valid_reg[2] & core_rst_n;
  assign rd3_rsp_valid = rd_rsp_valid_reg[3] & core_rst_n;
  assign axi_arvalid = axi_arvalid_reg & core_rst_n;
  assign axi_rready = axi_rready_reg & core_rst_n;
  assign lite_awready = lite_awready_reg & lite_rst_n;
  assign lite_wready = lite_wready_reg & lite_rst_n;
  assign lite_bvalid = lite_bvalid_reg & lite_rst_n;
  assign lite_arready = lite_arready_reg & lite_rst_n;
  assign lite_rvalid = lite_rvalid_reg & lite_rst_n;

  // PARTITIONS
  logic [3:0]             miss_valid;
  logic [3:0]             miss_ready;
  logic [3:0][25:0]       miss_node;
  logic [3:0]             fill_valid;
  logic                   fill_beat;
  logic [25:0]            fill_node;
  logic [255:0]           fill_data;
  logic                   fill_error;
  logic                   ctl_enable;
  logic                   ctl_hold;
  logic                   ctl_invalidate;
  logic [3:0]             part_idle;
  logic [3:0]             evt_read;
  logic [3:0]             evt_hit;
  logic [3:0]             evt_miss;
  logic [3:0]             evt_replay;
  logic [3:0]             port_accept;
  logic [3:0]             port_respond;
  logic [3:0][23:0]       part_scan_out;

  // Each partition's 24 chains come out unjoined. The top's own eight are stitched by the layout flow.
  assign scan_out[95:0] = part_scan_out;
  assign scan_out[103:96] = 8'd0;

  nds_part u_part0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rd_req_valid   (rd0_req_valid),
    .rd_req_ready   (rd_req_ready_reg[0]),
    .rd_req_node    (rd0_req_node),
    .rd_req_tag     (rd0_req_tag),
    .rd_rsp_valid   (rd_rsp_valid_reg[0]),
    .rd_rsp_ready   (rd0_rsp_ready),
    .rd_rsp_node    (rd0_rsp_node),
    .rd_rsp_tag     (rd0_rsp_tag),
    .rd_rsp_error   (rd0_rsp_error),
    .miss_valid     (miss_valid[0]),
    .miss_ready     (miss_ready[0]),
    .miss_node      (miss_node[0]),
    .fill_valid     (fill_valid[0]),
    .fill_beat      (fill_beat),
    .fill_node      (fill_node),
    .fill_data      (fill_data),
    .fill_error     (fill_error),
    .ctl_enable     (ctl_enable),
    .ctl_hold       (ctl_hold),
    .ctl_idle       (part_idle[0]),
    .ctl_invalidate (ctl_invalidate),
    .evt_read       (evt_read[0]),
    .evt_hit        (evt_hit[0]),
    .evt_miss       (evt_miss[0]),
    .evt_replay     (evt_replay[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:0]),
    .scan_out       (part_scan_out[0])
  );

  nds_part u_part1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rd_req_valid   (rd1_req_valid),
    .rd_req_ready   (rd_req_ready_reg[1]),
    .rd_req_node    (rd1_req_node),
    .rd_req_tag     (rd1_req_tag),
    .rd_rsp_valid   (rd_rsp_valid_reg[1]),
    .rd_rsp_ready   (rd1_rsp_ready),
    .rd_rsp_node    (rd1_rsp_node),
    .rd_rsp_tag     (rd1_rsp_tag),
    .rd_rsp_error   (rd1_rsp_error),
    .miss_valid     (miss_valid[1]),
    .miss_ready     (miss_ready[1]),
    .miss_node      (miss_node[1]),
    .fill_valid     (fill_valid[1]),
    .fill_beat      (fill_beat),
    .fill_node      (fill_node),
    .fill_data      (fill_data),
    .fill_error     (fill_error),
    .ctl_enable     (ctl_enable),
    .ctl_hold       (ctl_hold),
    .ctl_idle       (part_idle[1]),
    .ctl_invalidate (ctl_invalidate),
    .evt_read       (evt_read[1]),
    .evt_hit        (evt_hit[1]),
    .evt_miss       (evt_miss[1]),
    .evt_replay     (evt_replay[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[47:24]),
    .scan_out       (part_scan_out[1])
  );

  nds_part u_part2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rd_req_valid   (rd2_req_valid),
    .rd_req_ready   (rd_req_ready_reg[2]),
    .rd_req_node    (rd2_req_node),
    .rd_req_tag     (rd2_req_tag),
    .rd_rsp_valid   (rd_rsp_valid_reg[2]),
    .rd_rsp_ready   (rd2_rsp_ready),
    .rd_rsp_node    (rd2_rsp_node),
    .rd_rsp_tag     (rd2_rsp_tag),
    .rd_rsp_error   (rd2_rsp_error),
    .miss_valid     (miss_valid[2]),
    .miss_ready     (miss_ready[2]),
    .miss_node      (miss_node[2]),
    .fill_valid     (fill_valid[2]),
    .fill_beat      (fill_beat),
    .fill_node      (fill_node),
    .fill_data      (fill_data),
    .fill_error     (fill_error),
    .ctl_enable     (ctl_enable),
    .ctl_hold       (ctl_hold),
    .ctl_idle       (part_idle[2]),
    .ctl_invalidate (ctl_invalidate),
    .evt_read       (evt_read[2]),
    .evt_hit        (evt_hit[2]),
    .evt_miss       (evt_miss[2]),
    .evt_replay     (evt_replay[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[71:48]),
    .scan_out       (part_scan_out[2])
  );

  nds_part u_part3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rd_req_valid   (rd3_req_valid),
    .rd_req_ready   (rd_req_ready_reg[3]),
    .rd_req_node    (rd3_req_node),
    .rd_req_tag     (rd3_req_tag),
    .rd_rsp_valid   (rd_rsp_valid_reg[3]),
    .rd_rsp_ready   (rd3_rsp_ready),
    .rd_rsp_node    (rd3_rsp_node),
    .rd_rsp_tag     (rd3_rsp_tag),
    .rd_rsp_error   (rd3_rsp_error),
    .miss_valid     (miss_valid[3]),
    .miss_ready     (miss_ready[3]),
    .miss_node      (miss_node[3]),
    .fill_valid     (fill_valid[3]),
    .fill_beat      (fill_beat),
    .fill_node      (fill_node),
    .fill_data      (fill_data),
    .fill_error     (fill_error),
    .ctl_enable     (ctl_enable),
    .ctl_hold       (ctl_hold),
    .ctl_idle       (part_idle[3]),
    .ctl_invalidate (ctl_invalidate),
    .evt_read       (evt_read[3]),
    .evt_hit        (evt_hit[3]),
    .evt_miss       (evt_miss[3]),
    .evt_replay     (evt_replay[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[95:72]),
    .scan_out       (part_scan_out[3])
  );

  assign port_accept = {rd3_req_valid & rd3_req_ready, rd2_req_valid & rd2_req_ready,
                        rd1_req_valid & rd1_req_ready, rd0_req_valid & rd0_req_ready};
  assign port_respond = {rd3_rsp_valid & rd3_rsp_ready, rd2_rsp_valid & rd2_rsp_ready,
                         rd1_rsp_valid & rd1_rsp_ready, rd0_rsp_valid & rd0_rsp_ready};

  // MISS ARBITER
  logic        lookup_block;
  logic        lookup_start;
  logic        lookup_any;
  logic        grant;
  logic [25:0] grant_node;
  logic [3:0][25:0] grant_heads;
  logic [1:0]  grant_part;
  logic        grant_repeat;
  logic        readback_valid_next;
  logic [7:0]  lookup_set;
  logic        lookup_valid;
  logic [25:0] lookup_node;
  logic [1:0]  lookup_part;
  logic        lookup_done;
  logic        arb_empty;

  nds_miss_arb u_miss_arb (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .miss_valid   (miss_valid),
    .miss_node    (miss_node),
    .miss_ready   (miss_ready),
    .lookup_block (lookup_block),
    .lookup_start (lookup_start),
    .lookup_any   (lookup_any),
    .grant        (grant),
    .grant_node   (grant_node),
    .grant_heads  (grant_heads),
    .grant_part   (grant_part),
    .grant_repeat (grant_repeat),
    .lookup_set   (lookup_set),
    .lookup_valid (lookup_valid),
    .lookup_node  (lookup_node),
    .lookup_part  (lookup_part),
    .lookup_done  (lookup_done),
    .empty        (arb_empty)
  );

  // FILL TRACKER
  logic         line_hit;
  logic         line_settling;
  logic         hit_room;
  logic         hit_set_busy;
  logic         hit_push;
  logic         line_clear;
  logic         ar_request;
  logic [3:0]   ar_request_id;
  logic [25:0]  ar_request_node;
  logic         ar_take;
  logic         ar_fire;
  logic         beat_valid;
  logic [3:0]   beat_id;
  logic [255:0] beat_data;
  logic [1:0]   beat_resp;
  logic         next_beat_pair;
  logic         next_beat_bad;
  logic         beat_write;
  logic         beat_index;
  logic [7:0]   beat_set;
  logic         tag_write;
  logic [17:0]  tag_value;
  logic         forward_candidate;
  logic         forward_error;
  logic [25:0]  forward_node;
  logic [3:0]   forward_mask;
  logic         forwarding;
  logic         readback_valid;
  logic [25:0]  readback_node;
  logic [3:0]   readback_mask;
  logic         readback_error;
  logic         readback_take;
  logic         error_event;
  logic [1:0]   error_kind;
  logic [25:0]  error_node;
  logic [3:0]   error_id;
  logic         burst_error_event;
  logic         stray_event;
  logic         tracker_empty;

  nds_fill_tracker u_fill_tracker (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .grant_found       (grant),
    .grant_node        (grant_node),
    .grant_heads       (grant_heads),
    .grant_part        (grant_part),
    .grant_repeat      (grant_repeat),
    .lookup_valid      (lookup_valid),
    .lookup_node       (lookup_node),
    .lookup_part       (lookup_part),
    .line_hit          (line_hit),
    .line_settling     (line_settling),
    .hit_room          (hit_room),
    .hit_set_busy      (hit_set_busy),
    .lookup_done       (lookup_done),
    .hit_push          (hit_push),
    .line_clear        (line_clear),
    .ar_request        (ar_request),
    .ar_request_id     (ar_request_id),
    .ar_request_node   (ar_request_node),
    .ar_take           (ar_take),
    .ar_fire           (ar_fire),
    .ar_fire_id        (axi_arid),
    .beat_valid        (beat_valid),
    .beat_id           (beat_id),
    .beat_resp         (beat_resp),
    .beat_write        (beat_write),
    .beat_index        (beat_index),
    .beat_set          (beat_set),
    .tag_write         (tag_write),
    .tag_value         (tag_value),
    .forward_candidate (forward_candidate),
    .forward_error     (forward_error),
    .forward_node      (forward_node),
    .forward_mask      (forward_mask),
    .forwarding        (forwarding),
    .readback_valid    (readback_valid),
    .readback_valid_next (readback_valid_next),
    .readback_node     (readback_node),
    .readback_mask     (readback_mask),
    .readback_error    (readback_error),
    .readback_take     (readback_take),
    .error_event       (error_event),
    .error_kind        (error_kind),
    .error_node        (error_node),
    .error_id          (error_id),
    .burst_error_event (burst_error_event),
    .stray_event       (stray_event),
    .empty             (tracker_empty)
  );

  // LINE CACHE
  logic         flush;
  logic         block_read;
  logic [7:0]   block_set;
  logic [255:0] read_beat0;
  logic [255:0] read_beat1;

  nds_line_cache u_line_cache (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .beat_pending  (beat_valid),
    .beat_write    (beat_write),
    .beat_index    (beat_index),
    .beat_set      (beat_set),
    .beat_data     (beat_data),
    .tag_write     (tag_write),
    .tag_value     (tag_value),
    .tag_busy      (lookup_block),
    .lookup_any    (lookup_any),
    .lookup_start  (lookup_start),
    .grant         (grant),
    .lookup_set    (lookup_set),
    .lookup_node   (lookup_node),
    .line_hit      (line_hit),
    .line_settling (line_settling),
    .line_clear    (line_clear),
    .clear_set     (lookup_node[7:0]),
    .flush         (flush),
    .block_read    (block_read),
    .block_set     (block_set),
    .read_beat0    (read_beat0),
    .read_beat1    (read_beat1)
  );

  // AXI4 READ MASTER
  logic [47:6]  base_active;
  logic [47:32] base_high_next;
  logic         r_open;
  logic         r_ready;
  logic         r_ready_last;
  logic         r_waiting;
  logic        axi_idle;

  nds_axi_rd u_axi_rd (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .axi_arvalid     (axi_arvalid_reg),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arid        (axi_arid),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready_reg),
    .axi_rdata       (axi_rdata),
    .axi_rid         (axi_rid),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .base_active     (base_active),
    .base_high_next  (base_high_next),
    .ar_request      (ar_request),
    .ar_request_id   (ar_request_id),
    .ar_request_node (ar_request_node),
    .ar_take         (ar_take),
    .ar_fire         (ar_fire),
    .r_open          (r_open),
    .r_ready         (r_ready),
    .r_ready_last    (r_ready_last),
    .r_waiting       (r_waiting),
    .beat_valid      (beat_valid),
    .beat_id         (beat_id),
    .beat_data       (beat_data),
    .beat_resp       (beat_resp),
    .next_beat_pair  (next_beat_pair),
    .next_beat_bad   (next_beat_bad),
    .idle            (axi_idle)
  );

  // FILL BUS
  logic fill_event;
  logic fill_idle;

  nds_fill_bus #(
    .CHILDREN_PER_CYCLE (CHILDREN_PER_CYCLE)
  ) u_fill_bus (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hit_stage         (lookup_valid),
    .hit_push          (hit_push),
    .hit_node          (lookup_node),
    .hit_part          (lookup_part),
    .lookup_set        (lookup_node[7:0]),
    .hit_room          (hit_room),
    .hit_set_busy      (hit_set_busy),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .forward_candidate (forward_candidate),
    .forward_error     (forward_error),
    .forward_node      (forward_node),
    .forward_mask      (forward_mask),
    .next_beat_pair    (next_beat_pair),
    .next_beat_bad     (next_beat_bad),
    .forwarding        (forwarding),
    .readback_valid    (readback_valid),
    .readback_valid_next (readback_valid_next),
    .readback_node     (readback_node),
    .readback_mask     (readback_mask),
    .readback_error    (readback_error),
    .readback_take     (readback_take),
    .block_read        (block_read),
    .block_set         (block_set),
    .read_beat0        (read_beat0),
    .read_beat1        (read_beat1),
    .r_ready           (r_ready),
    .r_ready_last      (r_ready_last),
    .r_waiting         (r_waiting),
    .r_open            (r_open),
    .fill_valid        (fill_valid),
    .fill_beat         (fill_beat),
    .fill_node         (fill_node),
    .fill_data         (fill_data),
    .fill_error        (fill_error),
    .block_event       (fill_event),
    .idle              (fill_idle)
  );

  // CONTROL AND STATUS REGISTERS
  logic top_empty;

  assign top_empty = arb_empty & tracker_empty & axi_idle & fill_idle & !lookup_block;

  nds_csr u_csr (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .lite_clk          (lite_clk),
    .lite_rst_n        (lite_rst_n),
    .lite_awvalid      (lite_awvalid),
    .lite_awready      (lite_awready_reg),
    .lite_awaddr       (lite_awaddr),
    .lite_wvalid       (lite_wvalid),
    .lite_wready       (lite_wready_reg),
    .lite_wdata        (lite_wdata),
    .lite_wstrb        (lite_wstrb),
    .lite_bvalid       (lite_bvalid_reg),
    .lite_bready       (lite_bready),
    .lite_bresp        (lite_bresp),
    .lite_arvalid      (lite_arvalid),
    .lite_arready      (lite_arready_reg),
    .lite_araddr       (lite_araddr),
    .lite_rvalid       (lite_rvalid_reg),
    .lite_rready       (lite_rready),
    .lite_rdata        (lite_rdata),
    .lite_rresp        (lite_rresp),
    .ctl_enable        (ctl_enable),
    .ctl_hold          (ctl_hold),
    .ctl_invalidate    (ctl_invalidate),
    .part_idle         (part_idle),
    .port_accept       (port_accept),
    .port_respond      (port_respond),
    .top_empty         (top_empty),
    .flush             (flush),
    .base_active       (base_active),
    .base_high_next    (base_high_next),
    .evt_read          (evt_read),
    .evt_hit           (evt_hit),
    .evt_miss          (evt_miss),
    .evt_replay        (evt_replay),
    .line_hit_event    (hit_push),
    .axi_read_event    (ar_fire),
    .fill_event        (fill_event),
    .burst_error_event (burst_error_event),
    .stray_event       (stray_event),
    .error_event       (error_event),
    .error_kind        (error_kind),
    .error_node        (error_node),
    .error_id          (error_id)
  );

  // TEXTURE PASS-THROUGH
  logic [527:0] tex_mid;

  nds_tex_stage u_tex_west (
    .clk      (clk),
    .data_in  (tex_in),
    .data_out (tex_mid)
  );

  nds_tex_stage u_tex_east (
    .clk      (clk),
    .data_in  (tex_mid),
    .data_out (tex_out)
  );

endmodule
