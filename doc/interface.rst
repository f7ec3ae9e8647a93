Interface of nds_top
====================

The node decompress streamer returns decoded bounding-volume nodes to the four traversal units of one ray-tracing core. A traversal
unit asks for a node by its 26-bit index on its own reader port and receives the 768-bit decoded node. Behind each reader port is one
partition (``nds_part``) with its decoded-node cache. Misses go to the top, which serves them from its compressed-line cache or reads
the 64-byte block over the AXI4 read master, and sends the block to the partitions on the fill bus. Software controls the block
through AXI4-Lite registers. A 528-bit texture bus crosses the block unchanged.


Ports
-----

Every port is on ``clk`` unless stated. The budget is the external delay of the port, which leaves the rest of the 943 ps cycle to
the block. Ports marked "own" have no budget in the specification, and the constraints set one. Every output is driven from a flop,
except that every ready and valid output (``rdN_req_ready``, ``rdN_rsp_valid``, ``axi_arvalid``, ``axi_rready``, ``lite_awready``,
``lite_wready``, ``lite_bvalid``, ``lite_arready``, ``lite_rvalid``) is its flop ANDed with its domain's synchronized reset, so that it
falls with the asynchronous assertion of the reset (see Resets). Every input goes to a flop first, and the reader inputs go straight
to the partition, which registers them.

.. list-table:: Clock, phase and resets
   :header-rows: 1
   :widths: 22 8 8 14 10 10

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     - 943 ps
     - west
     - own
   * - ``clk_lite_en``
     - in
     - 1
     - ``clk``
     - west
     - own
   * - ``rst_n``
     - in
     - 1
     - asynchronous assert
     - west
     - own
   * - ``rst_lite_n``
     - in
     - 1
     - asynchronous assert
     - west
     - own

.. list-table:: Reader port N (N = 0 to 3)
   :header-rows: 1
   :widths: 22 8 8 14 10 10

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``rdN_req_valid``
     - in
     - 1
     - ``clk``
     - north (0, 1), south (2, 3)
     - 380 ps
   * - ``rdN_req_ready``
     - out
     - 1
     - ``clk``
     - same
     - 380 ps
   * - ``rdN_req_node``
     - in
     - 26
     - ``clk``
     - same
     - 380 ps
   * - ``rdN_req_tag``
     - in
     - 8
     - ``clk``
     - same
     - 380 ps
   * - ``rdN_rsp_valid``
     - out
     - 1
     - ``clk``
     - same
     - 380 ps
   * - ``rdN_rsp_ready``
     - in
     - 1
     - ``clk``
     - same
     - 380 ps
   * - ``rdN_rsp_node``
     - out
     - 768
     - ``clk``
     - same
     - 380 ps
   * - ``rdN_rsp_tag``
     - out
     - 8
     - ``clk``
     - same
     - 380 ps
   * - ``rdN_rsp_error``
     - out
     - 1
     - ``clk``
     - same
     - 380 ps

.. list-table:: AXI4 read master
   :header-rows: 1
   :widths: 22 8 8 14 10 10

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``axi_arvalid``
     - out
     - 1
     - ``clk``
     - west
     - 470 ps
   * - ``axi_arready``
     - in
     - 1
     - ``clk``
     - west
     - 470 ps
   * - ``axi_araddr``
     - out
     - 48
     - ``clk``
     - west
     - 470 ps
   * - ``axi_arid``
     - out
     - 4
     - ``clk``
     - west
     - 470 ps
   * - ``axi_arlen``
     - out
     - 8
     - ``clk``
     - west
     - 470 ps
   * - ``axi_arsize``
     - out
     - 3
     - ``clk``
     - west
     - 470 ps
   * - ``axi_arburst``
     - out
     - 2
     - ``clk``
     - west
     - 470 ps
   * - ``axi_rvalid``
     - in
     - 1
     - ``clk``
     - west
     - 470 ps
   * - ``axi_rready``
     - out
     - 1
     - ``clk``
     - west
     - 470 ps
   * - ``axi_rdata``
     - in
     - 256
     - ``clk``
     - west
     - 470 ps
   * - ``axi_rid``
     - in
     - 4
     - ``clk``
     - west
     - 470 ps
   * - ``axi_rresp``
     - in
     - 2
     - ``clk``
     - west
     - 470 ps
   * - ``axi_rlast``
     - in
     - 1
     - ``clk``
     - west
     - 470 ps

.. list-table:: AXI4-Lite slave
   :header-rows: 1
   :widths: 22 8 8 14 10 10

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``lite_awvalid``, ``lite_wvalid``, ``lite_bready``, ``lite_arvalid``, ``lite_rready``
     - in
     - 1 each
     - ``lite_clk``
     - west
     - 940 ps
   * - ``lite_awready``, ``lite_wready``, ``lite_bvalid``, ``lite_arready``, ``lite_rvalid``
     - out
     - 1 each
     - ``lite_clk``
     - west
     - 940 ps
   * - ``lite_awaddr``, ``lite_araddr``
     - in
     - 12 each
     - ``lite_clk``
     - west
     - 940 ps
   * - ``lite_wdata``
     - in
     - 32
     - ``lite_clk``
     - west
     - 940 ps
   * - ``lite_wstrb``
     - in
     - 4
     - ``lite_clk``
     - west
     - 940 ps
   * - ``lite_rdata``
     - out
     - 32
     - ``lite_clk``
     - west
     - 940 ps
   * - ``lite_bresp``, ``lite_rresp``
     - out
     - 2 each
     - ``lite_clk``
     - west
     - 940 ps

.. list-table:: Texture pass-through and scan
   :header-rows: 1
   :widths: 22 8 8 14 10 10

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``tex_in``
     - in
     - 528
     - ``clk``
     - west
     - 425 ps
   * - ``tex_out``
     - out
     - 528
     - ``clk``
     - east
     - 425 ps
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - ``clk`` (shift 10 ns)
     - west
     - own
   * - ``scan_in``
     - in
     - 104
     - ``clk`` (shift 10 ns)
     - west
     - own
   * - ``scan_out``
     - out
     - 104
     - ``clk`` (shift 10 ns)
     - west
     - own

The AXI4-Lite budget of 940 ps is taken against the 530 MHz boundary clock (1886 ps), whose rising edges are those of ``lite_clk``.


Clocks
------

``clk`` is the only clock port. The AXI4-Lite clock ``lite_clk`` is made inside the block by a clock gate on ``clk``, so the two are
synchronous and no path between them is a crossing. The gate's enable is ``clk_lite_en`` registered once on ``clk``. That register
has no functional reset, so a reset of either domain never stops ``lite_clk``.

We number the rising edges of ``clk``. The integrator's 530 MHz clock rises with ``clk`` on the even edges. ``clk_lite_en`` must be
high in the ``clk`` cycle that begins at each rising edge of the 530 MHz clock and low in the cycle after it. In other words, it is
the level of the 530 MHz clock sampled as data on ``clk``. The block registers it at edge 1, and the gate passes edge 2, so
``lite_clk`` rises exactly on the rising edges of the 530 MHz clock. An AXI4-Lite master on the 530 MHz clock therefore meets the
lite ports with the right phase. A ``clk_lite_en`` one cycle out of phase would put ``lite_clk`` on the odd edges, between the
boundary clock's edges, and must be avoided.

::

    clk edge          0       1       2       3       4       5       6
    clk           ____/---\___/---\___/---\___/---\___/---\___/---\___/---\___
    530 MHz       ____/-------\_______/-------\_______/-------\_______/-------
    clk_lite_en   _____/-------\_______/-------\_______/-------\_______/------
    enable flop   ____________/-------\_______/-------\_______/-------\_______
    lite_clk      ____________________/---\___________/---\___________/---\___

In shift mode ``lite_clk`` equals ``clk``.


Reader ports
------------

Each reader port is a request channel and a response channel with the usual valid/ready rules. A request is accepted at a rising edge
of ``clk`` at which ``rdN_req_valid`` and ``rdN_req_ready`` are both 1. The port holds a two-entry request buffer, so it accepts
one request per cycle while its pipeline flows, and lowers ``rdN_req_ready`` when the buffer is full. ``rdN_req_ready`` is also 0
while the core domain is in reset, while CTRL.ENABLE is 0 and while an invalidate is pending.

Every accepted request gets exactly one response, which carries the request's tag in ``rdN_rsp_tag``. ``rdN_rsp_valid`` stays 1 and
``rdN_rsp_node``, ``rdN_rsp_tag`` and ``rdN_rsp_error`` stay stable until a rising edge at which ``rdN_rsp_ready`` is 1.
``rdN_rsp_ready`` may be held low for any time. The block does not interpret tags, so a reader that must tell responses apart keeps its
tags unique among its requests in flight.

The response node is the decoded form (see Block format and decode) of the block at byte address ``base_active + 64 * node``, read from
memory at some time after the last invalidate or core reset. The block never snoops memory, so memory must not change under a node
between invalidates.

``rdN_rsp_error`` = 1 means that the AXI4 read of the node's block returned an error. ``rdN_rsp_node`` is then all zero. Errors are not
cached, so a later request for the same node reads memory again.

The order of responses on one port is free. A hit may overtake an earlier miss, and a replay may return after later hits. The four
ports are independent of each other.

Latency
~~~~~~~

Latency is counted in rising edges of ``clk`` from the edge that accepts the request to the first edge at which ``rdN_rsp_valid`` is
sampled 1. The edge that accepts the request is edge 0.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Measure
     - Design
     - Limit
     - Conditions
   * - Hit latency
     - 4
     - 5
     - Node valid in the partition's cache, response queue empty, no fill write or replay in that partition at the same time.
   * - Fill-to-wake latency
     - 12
     - 12
     - From the edge at which the partition registers beat 0 of the block to the woken reader's response. The reader was parked on
       the node before beat 0 and is the oldest reader that the block wakes in its partition, no new request is granted in that
       partition meanwhile, no other entry of that partition is ready when the block wakes its readers, and ``rdN_rsp_ready`` is 1.
       Blocks may come at the highest rate of the fill bus.

At the top, an R beat 0 accepted at edge r, with beat 1 at edge r+1, reaches the partition's fill registers at edge r+2 (AXI input
register, fill bus register, partition fill register). The testbench therefore measures from r to the response and subtracts 2. A
block served from the line cache has no fixed start edge at the ports, so its fill-to-wake latency is measured only in the partition.

The limits hold with ``CHILDREN_PER_CYCLE`` = 2. Bench run ``workload`` measures a hit latency of 4 and bench run ``fill_stream`` a
fill-to-wake latency of 12, on commit cb7b0e1.

With ``rdN_rsp_ready`` held at 1 and every request a hit, each port returns one node per cycle, four per cycle over the block, at least
4000 reads per 1000 cycles (``workload`` measures 4000). The latency from a miss to its AXI4 read request is not fixed.


AXI4 read master
----------------

The block reads one 64-byte node block per burst. Every AR transfer has these fields:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Value
   * - ``axi_araddr``
     - ``base_active + 64 * node``, modulo 2^48
   * - ``axi_arid``
     - fill tracker entry, 0 to 15
   * - ``axi_arlen``
     - 1 (two beats)
   * - ``axi_arsize``
     - 5 (32 bytes)
   * - ``axi_arburst``
     - 1 (INCR)

At most 16 bursts are in flight, one per ID. An ID is used again only after its previous burst has delivered both beats and its block
has left on the fill bus. No two bursts in flight read the same node, and no two read nodes of one line-cache set (``node[7:0]``).
``axi_arvalid`` holds its fields stable until ``axi_arready``. AR transfers are at least two edges apart.

Beat 0 carries block bits 255:0 and beat 1 bits 511:256. Beats of different IDs may come in any order and interleave freely. The
master counts the beats of each ID itself and does not use ``axi_rlast``. ``axi_rready`` may be held low for any time, for example while
the line cache or the fill bus is busy, so the interconnect must not expect it to be 1.

``axi_rready`` is raised for an edge only if a beat 0 taken there could go onto the fill bus at the next edge, so a burst whose two
beats are taken back to back is always forwarded. With ``CHILDREN_PER_CYCLE`` = 2 this drops ``axi_rready`` for one edge after each
pair of beats that may be such a burst: beats offered back to back in order are taken two of every three edges, and 16 bursts take
47 edges. ``axi_rready`` is also low for the edge before and the edge of every line-cache read, so no beat is written into the line
cache while it is read.

``axi_rresp`` values 0 and 1 are accepted as good data. SLVERR (2) or DECERR (3) on either beat makes the burst an error. Its block is
not written valid in the line cache (the set stays empty, because the read cleared its line), it is sent on the fill bus with the
error flag, forwarded like a good block when its beats come back to back, and every reader waiting for the node gets
``rdN_rsp_error``. The first error since STATUS.ERROR was last cleared is captured in ERR_NODE and ERR_ID at its first bad beat (see
Control and status registers), and CNT_AXI_ERRORS counts the burst once, at its last beat, whatever the number of bad beats.

The block of a burst whose two beats are taken back to back leaves on the fill bus at once. The block of a split burst, an error block
included, starts on the fill bus at most 196 edges after the burst's last beat is taken. The bound follows from the fill bus sender's
rules in the specification (section Miss handling) and has not been measured. Until the block has started, a miss for its node merges
into the burst's entry, so a read accepted after an error burst has ended can still return ``rdN_rsp_error``.

A beat whose ID has no burst in flight, or a third beat of one burst, is a stray beat. It is accepted, dropped and counted in
CNT_STRAY, and it sets STATUS.ERROR and is captured with kind 3 if it is the first error.

``axi_arvalid`` and ``axi_rready`` are 0 while the core domain is in reset. A core reset abandons every burst in flight and frees every
ID at once, so the interconnect's read path must be reset with ``rst_n``. A beat of an abandoned burst that still arrives is dropped
as stray if its ID is free, but it can corrupt the line of a new burst that reuses the ID.


Control and status registers
----------------------------

The registers sit behind an AXI4-Lite slave on ``lite_clk`` with a 12-bit byte address and 32-bit data. Address bits 1:0 are ignored.
AW and W may come in either order or together. The slave takes one write and one read at a time, and a write and a read may be in
flight together, in which case their order is free. The slave registers every input at the edge, so each ready output is 1 for at
most one edge at a time and then 0 for at least one edge while the slave sees whether it was taken. The ready outputs may be 1
before the matching valid. A response comes at the earliest two ``lite_clk`` edges after its request is accepted. Every register reads
as the edge that accepts the read leaves it, so a capture or count loaded at that edge is seen.

Byte lane k of ``lite_wdata`` is written only where ``lite_wstrb[k]`` is 1. A write to a read-only register or field is ignored with
OKAY. A read of an unmapped address returns 0 with RRESP SLVERR (2). A write to an unmapped address is ignored with BRESP SLVERR (2).
Mapped addresses respond OKAY (0). Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 9 13 8 40 8 8 14

   * - Offset
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Domain
   * - 0x000
     - CTRL
     - 0
     - ENABLE. Reader ports accept requests only while 1.
     - rw
     - 0
     - lite
   * -
     -
     - 1
     - INVALIDATE. Writing 1 starts an invalidate. Reads 0.
     - w
     - 0
     - lite (write), core (pending)
   * - 0x004
     - STATUS
     - 0
     - IDLE. No request in flight anywhere in the block (every accepted request has left its port, no miss, AXI read or fill is in
       progress). A request counts from the edge that accepts it to the edge that takes its response.
     - ro
     - live
     - core
   * -
     -
     - 1
     - INV_BUSY. An invalidate is pending.
     - ro
     - 0
     - core
   * -
     -
     - 2
     - ERROR. Set by an AXI error response or a stray beat. Writing 1 clears it.
     - w1c
     - 0
     - core
   * - 0x008
     - BASE_LO
     - 31:6
     - Node base address bits 31:6. Bits 5:0 read 0.
     - rw
     - 0
     - lite
   * - 0x00C
     - BASE_HI
     - 15:0
     - Node base address bits 47:32.
     - rw
     - 0
     - lite
   * - 0x010
     - ERR_NODE
     - 25:0
     - NODE of the first error since ERROR was cleared (0 for a stray beat).
     - ro
     - 0
     - core
   * -
     -
     - 29:28
     - KIND. 1 SLVERR, 2 DECERR, 3 stray beat.
     - ro
     - 0
     - core
   * -
     -
     - 31
     - VALID. A first error has been captured.
     - ro
     - 0
     - core
   * - 0x014
     - ERR_ID
     - 3:0
     - RID of the first error.
     - ro
     - 0
     - core
   * - 0x020
     - CNT_READS
     - 31:0
     - Requests accepted on all reader ports.
     - ro
     - 0
     - core
   * - 0x024
     - CNT_HITS
     - 31:0
     - Partition cache hits, first lookups and replays.
     - ro
     - 0
     - core
   * - 0x028
     - CNT_MISSES
     - 31:0
     - Misses sent by the partitions.
     - ro
     - 0
     - core
   * - 0x02C
     - CNT_LINE_HITS
     - 31:0
     - Misses served from the line cache.
     - ro
     - 0
     - core
   * - 0x030
     - CNT_AXI_READS
     - 31:0
     - AR transfers.
     - ro
     - 0
     - core
   * - 0x034
     - CNT_FILLS
     - 31:0
     - Blocks sent on the fill bus, one per block whatever the number of partitions it goes to.
     - ro
     - 0
     - core
   * - 0x038
     - CNT_AXI_ERRORS
     - 31:0
     - Bursts that ended with an error response.
     - ro
     - 0
     - core
   * - 0x03C
     - CNT_STRAY
     - 31:0
     - R beats dropped as stray.
     - ro
     - 0
     - core
   * - 0x040
     - CNT_REPLAYS
     - 31:0
     - Woken pending entries granted by the partitions' bank arbiters, error returns included.
     - ro
     - 0
     - core

Offsets 0x018, 0x01C and 0x044 to 0xFFC are unmapped.

The counters are 32 bits wide, wrap, and count on ``clk``, so no event pulse is lost. Several partitions can add to one counter in
the same cycle. Events are registered on their way to the counters, so an event at the ports (a request accepted, an AR transfer or an
R beat taken) at edge e is counted at edge e+3, three ``clk`` cycles later. The testbench compares counters while STATUS.IDLE reads 1.
At that point CNT_FILLS equals CNT_LINE_HITS plus CNT_AXI_READS. Every miss parks its reader and every parked reader is granted
exactly once, so at that point CNT_REPLAYS is at least CNT_MISSES, and exceeds it by the number of readers that parked on a line
already decoding or with no line.

The capture is made when an error occurs while ERROR is 0. It sets ERROR and ERR_NODE.VALID together and loads NODE, KIND and ERR_ID.
An AXI error occurs at the first bad beat of its burst, not at the end of the burst. A later bad beat of the same burst is no new
error and leaves the capture, ERROR and KIND unchanged. For a beat taken at edge r (``axi_rvalid`` and ``axi_rready`` both 1), the
capture is loaded at edge r+1, so after an error on beat 0 it is made before beat 1 arrives. KIND is the RRESP of that first bad beat
minus 1, so SLVERR on beat 0 and DECERR on beat 1 capture KIND 1. A stray beat is captured the same way, one edge after it is taken.
Writing 1 to ERROR sends a one-cycle clear into the core domain, which clears ERROR and VALID and leaves the other captured fields
until the next capture. The clear acts at ``clk`` edge R-1, R being the first ``lite_clk`` edge at which ``lite_bvalid`` is sampled 1
for the write, and an error whose capture is loaded at that edge wins.


Enable, invalidate and node base
--------------------------------

CTRL.ENABLE opens the reader ports. When software clears it, the ports stop accepting requests, and every request already accepted
completes.

A write of CTRL reaches the reader ports at a fixed edge. Let R be the first ``lite_clk`` edge at which ``lite_bvalid`` is sampled 1
for the write. ``rdN_req_ready`` is sampled with the new setting from ``clk`` edge R+2 on. After ENABLE is cleared or INVALIDATE is
written, a request can still be accepted at edge R+1 and at no later edge. After ENABLE is set, ``rdN_req_ready`` is sampled 1 from
edge R+2 once the request buffer has room. The write takes effect in the lite domain at edge R-2, and the path to the port is one
register in the core domain, the partition's input register and the ready flop. The bench runs ``invalidate`` and ``csr`` check
``rdN_req_ready`` and acceptance from edge R+2 on, after ENABLE is cleared or set and while an invalidate is held.

Software changes the node base in this order:

1. write BASE_LO and BASE_HI,
2. write CTRL with INVALIDATE = 1 (and ENABLE as wanted),
3. read STATUS until INV_BUSY reads 0.

A STATUS read accepted after the write response of step 2 returns INV_BUSY = 1 until the invalidate has completed. While it is
pending, the reader ports accept no request, and every request already accepted completes with data read at the old base. Once every
partition, the fill tracker, the fill bus and the AXI master are empty, every valid flag at both levels is cleared in one cycle, the
active base ``base_active`` is loaded from BASE_HI and BASE_LO, and INV_BUSY clears. From then on every read misses once and reads
memory at the new base. A write of INVALIDATE = 1 while INV_BUSY is 1 has no further effect.

AXI addresses use only ``base_active``. Writes to BASE_LO and BASE_HI change no traffic, so a base written in two halves never
reaches memory half-written. ``base_active`` is loaded when an invalidate completes and in every cycle of a core reset, so a core
reset alone starts with the current BASE. A lite reset alone does not change it.


Texture pass-through
--------------------

``tex_out`` at the rising edge e+2 of ``clk`` equals ``tex_in`` as sampled at edge e, in every cycle, with no valid bit and no
stall. The two stages have no reset and no clock gate, so texture traffic passes through a reset of either domain unchanged. After
power-up ``tex_out`` is unknown until two edges have passed. In shift mode both stages are on scan chains and ``tex_out`` carries
scan data.


Block format and decode
-----------------------

A compressed block is 512 bits. Beat 0 of its burst carries bits 255:0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - 31:0, 63:32, 95:64
     - origin x, y, z, FP32
   * - 103:96, 111:104, 119:112
     - exponent x, y, z, 8 bits each, bias 127
   * - 120 + 48c + 47 : 120 + 48c
     - child c (0 to 5), six unsigned bytes. Byte f (f = 0 to 5) is q of bound f: lo x, lo y, lo z, hi x, hi y, hi z.
   * - 439:408
     - base index
   * - 440 + 12c + 11 : 440 + 12c
     - child field c. Delta in bits 9:0, kind in bits 11:10 (0 empty, 1 inner, 2 leaf, 3 reserved).

The decoded node on ``rdN_rsp_node`` is 768 bits.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - 18(6c + f) + 17 : 18(6c + f)
     - FP18 bound f of child c
   * - 648 + 12c + 11 : 648 + 12c
     - child field c as stored
   * - 751:720
     - base index as stored
   * - 767:752
     - zero

FP18 has a sign in bit 17, an 8-bit exponent in bits 16:9 with bias 127 and a 9-bit fraction in bits 8:0, with IEEE meaning. Exponent 0
holds zero and subnormals, and exponent 255 with a zero fraction holds infinity. The decoder never produces a NaN.

Bound f of child c uses the axis a = f mod 3 and is the exact value of ``origin_a + q * 2^(e_a - 127)``, rounded to FP18. Every
exponent value, 0 and 255 included, is a plain scale. Lower bounds (f = 0 to 2) round toward minus infinity and upper bounds (f = 3 to
5) toward plus infinity, with IEEE directed rounding, subnormals included. A decoded box therefore never shrinks. A value beyond the
largest finite FP18 (0x1FDFF) rounds to plus infinity when rounding up and to the largest finite when rounding down, and a value below
its negative (0x3FDFF) rounds to minus infinity when rounding down and to 0x3FDFF when rounding up.

.. list-table:: Special cases
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Decoded bounds
   * - Exact result zero
     - +0 (0x00000) for lower and upper bounds alike, whatever the signs of origin and product
   * - Negative result that rounds up to zero
     - -0 (0x20000), as IEEE rounding toward plus infinity gives (for example origin -2^-149 with q = 0, upper bound)
   * - Exponent byte 255
     - an ordinary scale of 2^128, so most nonzero q overflow and round as above
   * - Origin FP32 subnormal
     - used at its exact value, never flushed
   * - Origin plus or minus infinity
     - that infinity, for the lower and the upper bound of the axis
   * - Origin NaN
     - lower bound minus infinity (0x3FE00), upper bound plus infinity (0x1FE00) on that axis
   * - q_lo above q_hi
     - decoded as stored, no check
   * - Kind 0 (empty) or 3 (reserved)
     - all six bounds form an inverted box, lower bounds 0x1FE00 and upper bounds 0x3FE00. The child field is passed as stored.
   * - AXI error on the block
     - ``rdN_rsp_error`` = 1 and all 768 bits zero

Kinds 1 and 2 decode normally. The decode does not depend on the delta or the base index.


Resets
------

``rst_n`` resets the core domain, which is everything but the CSR registers of the lite domain, the ``clk_lite_en`` register and the
texture stages. ``rst_lite_n`` resets the lite domain, which is the AXI4-Lite slave, CTRL.ENABLE and BASE. Each reset is asserted
asynchronously and released through a two-flop synchronizer on its own clock. The logic uses the synchronized reset synchronously, so
each reset must be held for at least 8 cycles of its own clock with that clock running (``clk_lite_en`` toggling for ``rst_lite_n``).
The ready and valid outputs of a domain are 0 from the asynchronous assertion of its reset, so no handshake completes at the first
edge after the assertion. In ``test_mode`` the logic takes its reset straight from the port.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Seen at
     - ``rst_n`` alone
     - ``rst_lite_n`` alone
   * - Reader ports
     - ``rdN_req_ready`` and ``rdN_rsp_valid`` are 0. Every request accepted before the reset is dropped without a response, and a
       response being offered is withdrawn.
     - Requests in flight complete. ENABLE returns to 0, so the ports stop accepting within 8 ``clk`` cycles.
   * - AXI4 read
     - ``axi_arvalid`` and ``axi_rready`` are 0, every burst in flight is abandoned.
     - Unchanged.
   * - AXI4-Lite
     - The slave keeps working. Core-domain fields read their reset values. A write of INVALIDATE or ERROR during the reset is
       answered OKAY and has no effect.
     - Every ready and valid output is 0, and an access in flight is dropped without a response. A write whose ``lite_bvalid`` has
       risen has taken effect, and one dropped before that has none.
   * - State after release
     - Every valid flag clear at both levels, pending tables, tracker and queues empty, counters, ERROR, ERR_NODE, ERR_ID and
       INV_BUSY zero, ``base_active`` equal to BASE. ENABLE and BASE are kept.
     - ENABLE, BASE_LO and BASE_HI zero. Caches, counters, captured errors, a pending invalidate and ``base_active`` are kept.
   * - Unaffected
     - ``lite_clk``, the texture bus, the lite-domain registers
     - ``lite_clk``, the texture bus, the caches and all core traffic

After ``rst_n`` rises, ``rdN_req_ready`` is sampled 0 at the first two rising edges of ``clk`` and, with ENABLE at 1, rises within 8.
After ``rst_lite_n`` rises, ``lite_awready``, ``lite_wready`` and ``lite_arready`` are sampled 0 at the first two rising edges of
``lite_clk`` and rise within 8. In both cases a request offered from the first cycle after the reset ends is accepted at the first edge
at which the ready is 1 and is served normally.

Note that an invalidate pending during a lite reset completes with BASE at its reset value 0. Software that resets the lite domain
therefore writes BASE and invalidates again before it sets ENABLE.


Where requests meet
-------------------

The data returned never depends on the order in which requests meet. Only timing, the counters and which lines stay cached do.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two reads of one node on one port
     - Each gets a response with its own tag and the same node, in either order. If the node misses, the second read parks on the line
       the first one allocated, and only one miss is sent.
   * - Reads of one node on several ports
     - Each partition sends its own miss. The top merges a miss into the entry in flight for the node, and one burst serves every
       partition in the entry's mask with a single block on the fill bus.
   * - Miss for a node whose block has started on the fill bus
     - The entry's mask is frozen when beat 0 leaves. The miss waits (its partition's miss request stays unaccepted) until the entry
       closes, then looks up the line cache again. It hits there and is served from the line cache, or, after an error, misses and
       starts a new burst. Two bursts for one node are never in flight together.
   * - Reads of one partition set (``node[5:0]``)
     - The set has two ways with LRU replacement. A way is held while a reader woken on it has not finished its replay, and a held way
       is never allocated. A miss takes the LRU way, or the other way if the LRU way is decoding or held. A hit or an allocation
       makes its way the most recently used, and fills and error fills leave the order. If neither way can be taken, the reader
       parks with no line and sends no miss. It wakes at the next fill or error fill of that set, or when a replay in that
       set responds, and then looks up again. Which node is evicted follows LRU and the hold, and the data returned is always that of
       the node asked for.
   * - Misses of different nodes in one line-cache set (``node[7:0]``)
     - A miss whose set matches a different node in flight waits until that entry closes, whether or not its own node was in the line
       before. The line cache holds one node per set, the last one read. A read clears the set's line when it starts, so after an
       error burst the set is empty.
   * - Fill tracker full
     - A new miss waits until an entry closes.
   * - Fill write against a read or replay in a partition
     - The unpacker's write always wins the bank. The read or replay waits one cycle.
   * - Read of a node in the cycle its fill is written
     - The read parks and is woken in that same cycle, and its replay hits.
   * - Read parking in the cycle of an error fill of its node
     - The read is woken with the error and returns ``rdN_rsp_error``. A read that reaches the cache after that cycle misses and sends
       a new miss.
   * - New read against a woken replay, base rule (base revision)
     - The new read is granted. A replay is granted only in a cycle in which no new read is granted, so a port that is offered a new
       request every cycle delays its replays without limit.
   * - New read against a woken replay, revised rule (ECO revision)
     - A 4-bit count rises by one for each new read granted while a replay is ready. It is cleared when a replay is granted or when
       no replay is ready, and is held otherwise. Once it reaches eight, the oldest ready replay takes the next grant that is not a
       fill write, ahead of any new read. With a new read offered every cycle, eight new reads are granted and the replay is ninth.
   * - Read of a node whose error block waits for the fill bus
     - The miss merges into the burst's entry, and the read returns ``rdN_rsp_error``. Once the block has started, a new miss waits
       for the entry to close and then starts a new burst.
   * - Pending table full (16 readers parked in one partition)
     - New reads are not granted and the request buffer fills. Replays still run, because a replay uses its own pending entry, so the
       table always drains.
   * - Line-cache hit against a fill of the same line
     - A line being filled is not valid, so it cannot hit. A miss for that node merges into the entry or waits as above. A hit
       read, a beat write and a read-back of different lines share the macros in an order that changes only timing.
   * - AXI beats of several IDs
     - Any order and any interleave is accepted. Each beat is written into its own entry's line. A burst whose two beats come back to
       back goes straight to the fill bus, and a split burst is read back from the line cache once complete. Blocks leave on the fill
       bus in the order their bursts complete, which is free.
   * - CSR write of BASE against traffic in flight
     - No effect on traffic. The new base is used from the end of the next invalidate, or from the next core reset.
   * - CSR write of BASE while an invalidate is pending
     - Free. The invalidate loads BASE as it stands in the cycle it completes, so software writes BASE before it starts one.
   * - ENABLE cleared or invalidate started against traffic in flight
     - Accepted requests complete normally. No new request is accepted.
   * - Clear of ERROR against a new error in one cycle
     - The error wins, ERROR stays 1 and the new error is captured.


Scan
----

Full scan uses 104 chains. Partition p (``u_part0`` to ``u_part3``) holds chains 24p+23 to 24p, and the top's own flops hold chains 103
to 96. The chains are stitched by the flow. In the RTL each partition's ``scan_out[23:0]`` drives the top's ``scan_out`` bits of its
chains, and the top's own eight bits are tied to 0 until the flow stitches them. ``scan_out`` is defined only in the shift mode. In the
functional mode it follows the last flop of each chain and carries no value that a user may sample. After scan insertion the
partition's chains hold at most 357 flops and the top's at most 504 (scan shift simulation of signoff_release_3).

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Behaviour
   * - functional
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - ``clk`` at 100 MHz, every clock gate passes the clock, ``lite_clk`` equals ``clk``, resets come straight from the ports

The reset synchronizers' flops are not on the chains, so shifting never resets a domain. The SRAM macros are not scanned.


Partition interface
-------------------

``nds_part`` is hardened once and placed four times. Every one of its ports is registered inside the partition. The top registers
each partition output it uses before use and drives every partition input from a flop, except the reader port, which passes from the
top's pins to the partition through port buffers, and through the reset gate on ``rdN_req_ready`` and ``rdN_rsp_valid`` (section Ports).

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, already synchronized by the top
   * - ``rd_req_valid``, ``rd_req_ready``, ``rd_req_node``, ``rd_req_tag``, ``rd_rsp_valid``, ``rd_rsp_ready``, ``rd_rsp_node``,
       ``rd_rsp_tag``, ``rd_rsp_error``
     - as top
     - 815 in all
     - north
     - one reader port, as at the top
   * - ``miss_valid``, ``miss_ready``, ``miss_node``
     - out, in, out
     - 1, 1, 26
     - south
     - miss request
   * - ``fill_valid``, ``fill_beat``, ``fill_node``, ``fill_data``, ``fill_error``
     - in
     - 1, 1, 26, 256, 1
     - south
     - fill bus
   * - ``ctl_enable``
     - in
     - 1
     - south
     - level, accept new requests only while 1
   * - ``ctl_hold``
     - in
     - 1
     - south
     - level, stop accepting requests for an invalidate
   * - ``ctl_idle``
     - out
     - 1
     - south
     - hold seen and the partition empty
   * - ``ctl_invalidate``
     - in
     - 1
     - south
     - one-cycle pulse, clear every valid flag, sent only while idle
   * - ``evt_read``, ``evt_hit``, ``evt_miss``, ``evt_replay``
     - out
     - 1 each
     - south
     - one-cycle event pulses
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 24, 24
     - south
     - scan

The north edge faces the die edge in every placement, because ``u_part2`` and ``u_part3`` are mirrored top to bottom. The south edge
faces the spine.

Miss request
~~~~~~~~~~~~

``miss_valid``, ``miss_ready`` and ``miss_node`` follow the valid/ready rules and come from a four-entry miss buffer. The top's miss
arbiter accepts one miss per cycle over the four partitions, round robin, and one every two cycles at most from one partition. A
miss that must wait at the top (frozen entry, set in use by another node, tracker full) keeps ``miss_ready`` low for its own partition
only. A partition sends at most one miss for a node until it has received that node's block, because later reads park on the
decoding line.

Fill bus
~~~~~~~~

``fill_beat``, ``fill_node``, ``fill_data`` and ``fill_error`` are one set of wires driven by one register and shared by the four
partitions. Each partition has its own ``fill_valid``, which is its bit of the block's partition mask. A block is two beats on
consecutive cycles, beat 0 (``fill_beat`` = 0, block bits 255:0) then beat 1 (``fill_beat`` = 1, bits 511:256), with ``fill_valid`` high
in both and ``fill_node`` and ``fill_error`` equal in both. A block with ``fill_error`` = 1 carries data of no meaning.

.. list-table:: Two blocks at the highest rate (``CHILDREN_PER_CYCLE`` = 2)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Sampled at edge
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``fill_valid[p]``
     - 1
     - 1
     - 0
     - 1
     - 1
   * - ``fill_beat``
     - 0
     - 1
     - any
     - 0
     - 1
   * - ``fill_node``
     - X
     - X
     - any
     - Y
     - Y
   * - ``fill_data``
     - X bits 255:0
     - X bits 511:256
     - any
     - Y bits 255:0
     - Y bits 511:256

There is no flow control. The partition takes every block, and the top sends a partition at most one block every three cycles (beat 0
edges at least three apart), because the unpacker takes three cycles per block at two children per cycle. The top keeps this spacing
between any two blocks on the bus, whatever their masks. A fill whose node matches no decoding entry of the partition is dropped.

Control and events
~~~~~~~~~~~~~~~~~~

``ctl_hold`` makes the partition stop accepting requests. ``ctl_idle`` is 1 once the partition has seen the hold, ``rd_req_ready`` has
fallen, and its request buffer, stages A to C, miss buffer, fill registers, unpacker, pending table and response queue are all empty.
Because ``rd_req_ready`` is a flop loaded from the registered hold, it can stay 1 for one cycle after the hold is seen, and idle waits
for it so that no request can be accepted once idle is reported. ``ctl_invalidate`` is
sent only while every partition is idle, and clears every valid flag in one cycle. The event pulses mark a request accepted
(``evt_read``), a hit on a first lookup or a replay (``evt_hit``), a miss entered into the miss buffer (``evt_miss``) and a replay granted
(``evt_replay``).
