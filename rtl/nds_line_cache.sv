// Compressed-line cache: 256 direct-mapped lines in four data macros, tags in one macro, valid flags in flops.
module nds_line_cache (
  input  logic         clk,
  input  logic         rst_n,

  // BEAT WRITE
  input  logic         beat_pending,   // R input register holds a beat
  input  logic         beat_write,
  input  logic         beat_index,     // beat k goes to data macros 2k and 2k+1
  input  logic [7:0]   beat_set,
  input  logic [255:0] beat_data,
  input  logic         tag_write,      // with the last good beat, at beat_set
  input  logic [17:0]  tag_value,
  output logic         tag_busy,       // tag macro written at this edge

  // LOOKUP
  input  logic         lookup_any,     // some miss waits
  input  logic         lookup_start,   // granted, the lookup stage follows
  input  logic         grant,          // lookup stage loaded at this edge, with or without lookup_start
  input  logic [7:0]   lookup_set,
  input  logic [25:0]  lookup_node,    // lookup stage, the cycle after lookup_start
  output logic         line_hit,
  output logic         line_settling,  // the lookup's set gets its tag at this edge

  // VALID FLAGS
  input  logic         line_clear,
  input  logic [7:0]   clear_set,
  input  logic         flush,

  // BLOCK READ
  input  logic         block_read,
  input  logic [7:0]   block_set,
  output logic [255:0] read_beat0,     // the cycle after block_read
  output logic [255:0] read_beat1
);

  logic [255:0] line_valid;
  logic [1:0]   pair_write;
  logic [7:0]   data_addr;
  logic         tag_enable;
  logic [7:0]   tag_addr;
  logic [31:0]  tag_rdata;
  logic         lookup_line_valid;

  // DATA MACROS
  assign pair_write[0] = beat_write & !beat_index;
  assign pair_write[1] = beat_write & beat_index;

  // A block read is never issued with a beat in the R input register, so that register alone picks the address.
  assign data_addr = beat_pending ? beat_set : block_set;

  for (genvar m = 0; m < 4; m++) begin : g_data
    logic [127:0] rdata;

    nds_sram_256x128 u_data (
      .clk   (clk),
      .ce    (pair_write[m / 2] | block_read),
      .we    (pair_write[m / 2]),
      .addr  (data_addr),
      .wdata (beat_data[128 * (m % 2) +: 128]),
      .rdata (rdata)
    );

    if (m < 2) begin : g_beat0
      assign read_beat0[128 * m +: 128] = rdata;
    end else begin : g_beat1
      assign read_beat1[128 * (m - 2) +: 128] = rdata;
    end
  end

  // TAG MACRO
  // The tag and valid flag of a completed line are written one cycle after its last beat, from registers,
  // so the tag port and the lookup arbiter see a flop. A lookup of that set in the cycle between waits.
  // The tag macro is read whenever a miss waits, granted or not, which keeps the arbiter off its enable.
  logic         tag_write_q;
  logic [7:0]   tag_set_q;
  logic [17:0]  tag_value_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_write_q <= 1'b0;
    else
      tag_write_q <= tag_write;
  end

  always_ff @(posedge clk) begin
    if (tag_write) begin
      tag_set_q   <= beat_set;
      tag_value_q <= tag_value;
    end
  end

  assign tag_busy = tag_write_q;
  assign tag_enable = tag_write_q | lookup_any;
  assign tag_addr = tag_write_q ? tag_set_q : lookup_set;

  nds_sram_256x32 u_tag (
    .clk   (clk),
    .ce    (tag_enable),
    .we    (tag_write_q),
    .addr  (tag_addr),
    .wdata ({14'd0, tag_value_q}),
    .rdata (tag_rdata)
  );

  assign line_hit = lookup_line_valid & (tag_rdata[17:0] == lookup_node[25:8]);
  assign line_settling = tag_write_q & (tag_set_q == lookup_node[7:0]);

  // VALID FLAGS
  // The flag of an allocated line is cleared at the allocation. The lookup's flag is read at the grant,
  // like its tag, with the updates of that edge applied.
  always_ff @(posedge clk) begin
    if (grant)
      lookup_line_valid <= !flush & ((line_valid[lookup_set] & !(line_clear & (clear_set == lookup_set))) |
                                     (tag_write_q & (tag_set_q == lookup_set)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else if (flush) begin
      line_valid <= '0;
    end else begin
      if (line_clear)
        line_valid[clear_set] <= 1'b0;
      if (tag_write_q)
        line_valid[tag_set_q] <= 1'b1;
    end
  end

  // ASSERTIONS
  a_read_write  : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(beat_pending && block_read));
  a_tag_lookup  : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(tag_write_q && lookup_start));
  a_clear_set   : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                   !(tag_write_q && line_clear && (tag_set_q == clear_set)));

endmodule
