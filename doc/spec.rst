Coquina-NDS specification
=========================

Coquina-NDS is the compressed-node streamer of one GPU ray-tracing core. It feeds the core's four traversal units with decoded
bounding-volume nodes. A traversal unit asks for a node by its 26-bit index, and its partition returns the node from a decoded-node
cache when it holds it. Otherwise the partition sends a miss to the top. The top finds the 64-byte compressed block in its shared
line cache or reads it over AXI4, and broadcasts it on the fill bus. The partition's unpacker expands the block into a 768-bit node
with outward-rounded FP18 bounds, writes it into the cache and wakes the readers parked on it.

The design has two levels. ``nds_part`` is hardened once and placed four times (``u_part0`` to ``u_part3``). ``nds_top`` holds the
four instances, the AXI4 read master, the line cache, the fill tracker, the fill bus, the registers and the texture pass-through.
Every macro is an ASAP7 fakeram, 37 in all. What is seen at the ports and registers, the block format and the decode are specified
in the Interface of nds_top, and this document does not repeat them.

.. list-table:: Numbers we design to
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - ``clk``
     - 943 ps at SS, 0.63 V, 100 C, 5% OCV, setup uncertainty 28 ps, hold uncertainty 8 ps, hold also at FF
   * - ``lite_clk``
     - 1886 ps, ``clk`` gated every second cycle
   * - scan shift
     - 10 ns on ``clk``
   * - reader throughput on hits
     - one node per cycle per port, four per cycle in all
   * - hit latency
     - 4 cycles, limit 5
   * - fill-to-wake latency
     - 12 cycles, limit 12 at two children per cycle
   * - fill bus
     - 256 bits, one block every three cycles
   * - unpacker
     - ``CHILDREN_PER_CYCLE`` = 2, one block every three cycles
   * - cells (estimate)
     - about 28,000 per partition and 17,000 in the top, 129,000 placed in all


Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - ``nds_reader_port``
     - two-entry request buffer, four-entry response queue whose head register drives the port
   * - ``nds_bank_arb``
     - one bank access per cycle, chosen among the unpacker's write, a new read and a woken replay
   * - ``nds_node_cache``
     - 64 sets of two ways. Tags (20 bits) in two 64x21 macros, data in six 64x256 macros (way 0 in macros 0 to 2, way 1 in 3 to
       5). Valid, decoding and LRU bits in flops. A 16-entry decoding table {node, set, way}. Tag compare and 768-bit way select.
   * - ``nds_pend_table``
     - 16 entries {node, reader tag, line or none, ready, error}, a 16x16 age matrix and the wake match
   * - ``nds_miss_tx``
     - four-entry miss buffer driving the miss request
   * - ``nds_fill_rx``
     - fill bus registers for one block
   * - ``nds_unpack``
     - ``CHILDREN_PER_CYCLE`` child decoders of six directed-rounding adders each, and the assembly of the node

Pipeline
~~~~~~~~

Every bank access passes three stages, one cycle each.

- A, arbitrate. The base rule gives the bank to the unpacker's write first, then to a new read, then to a replay. A new read is
  granted only while the response queue, the pending table and the miss buffer each have a free slot for it and for every access
  already in B and C. A replay needs slots in the response queue and the miss buffer only, because its own pending entry serves as its
  reservation there. Slots are taken at A and returned when freed, so C never stalls.
- B, access. Both tag macros and all six data macros are read at set ``node[5:0]``. The unpacker's write goes to one way, tag and data
  together.
- C, resolve. The node is first matched against the decoding table, and a match parks the reader on that line. Otherwise the tag
  compare counts only ways that are valid and not decoding, with the flags as they stand in this cycle. A hit selects the way and
  writes the response queue. A miss allocates the LRU way, or the other way when the LRU way is decoding or held, even when the
  other way is invalid. A hit or an allocation makes its way the most recently used, and fills and error fills leave the order. The
  line's valid flag is cleared, its decoding flag set and its entry written into the decoding table, all in flops at once, and the
  miss enters the miss buffer while the reader parks on the line. When neither way can be allocated the reader parks with no line and
  sends no miss.

A line is held while a pending entry parked on it has been woken and has not finished its replay, that is while the entry is ready
or its replay is in B or C. A held line is never allocated. The plan lacked this rule, and the partition RTL added it to stop a
livelock. With seven nodes of one set and sixteen readers, each freshly filled line was allocated again by a replay of another node
before its own readers had replayed, so the same misses repeated without end. Because of the hold, a reader can also park with no
line when no way is decoding.

Allocation writes no tag. The tag macro is written only by the fill, so a read in B never sees a tag that the flags and the decoding
table in C have not already overruled. A replay that hits frees its pending entry in C, and one that misses parks again in its own
entry and keeps its age. A read or replay that parks returns its response-queue credit in C.

The decoding table never overflows. Every decoding line has at least the reader that allocated it parked on it until its fill arrives,
so there are never more decoding lines than pending entries, which are 16.

Fill, park and wake
~~~~~~~~~~~~~~~~~~~

``nds_fill_rx`` registers the two beats of a block, and in the cycle after beat 1 the unpacker captures the whole block, because the
next block's beat 0 overwrites the registers. The unpacker has a fixed latency and never stalls. It has the first claim on the bank and
writes one block in one bank access, so the fill bus needs no flow control.

The fill node is matched against the decoding table to find its line. In the cycle the write is in B, the tag and data are written, the
valid flag is set, the decoding flag cleared and the table entry freed. In the same cycle every pending entry parked on that line, and
every entry parked with no line in that set, is marked ready, including one that parks in that very cycle. Each cycle the oldest ready
entry is offered to A. A replay is a full lookup of its node, so a line lost in the meantime simply misses again.

A replay that responds also marks ready every entry parked with no line in its set, because it may have released the last hold on a
line there.

A fill with the error flag writes nothing. It clears the decoding flag and frees the decoding-table entry in the same cycle, and marks
the entries parked on the line ready with their error bit set, including one parking in that cycle. Entries with no line in that set
are woken as for a write. An error replay is granted at A like any other replay and takes a response-queue credit and a miss-buffer
slot, but no bank access. It returns ``rd_rsp_error`` through the response queue, frees its pending entry in C and counts as
``evt_replay``. A fill that matches no decoding entry is dropped.

The revised rule of the bank arbiter, delivered as the ECO revision, adds a 4-bit count of consecutive new-read grants while a replay is
ready and grants the replay once the count reaches eight. Its exact behaviour is given in the Interface of nds_top, section Where
requests meet. The RTL of the base revision holds the base rule.


Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - ``nds_miss_arb``
     - round robin over the four miss requests, one per cycle
   * - ``nds_line_cache``
     - 256 lines, direct mapped at set ``node[7:0]``. 18-bit tags in the 256x32 macro (upper bits written 0), valid flags in flops,
       the 512-bit line across four 256x128 macros.
   * - ``nds_fill_tracker``
     - 16 entries {node, partition mask, beats received, error}
   * - ``nds_axi_rd``
     - AR requests with ARID equal to the tracker entry, R beat handling, stray-beat drop
   * - ``nds_fill_bus``
     - sends a block as two beats to a partition mask
   * - ``nds_csr``
     - AXI4-Lite slave, control, node base, status, error capture and counters
   * - ``nds_tex_stage`` (two)
     - one 528-bit register each, stage 1 at the west edge and stage 2 at the east edge

Miss handling
~~~~~~~~~~~~~

The arbiter takes one miss per cycle over the partitions, and one every two cycles at most from one partition, whose next miss waits
for the outcome of the one in the lookup stage. It handles each miss in this order.

- A valid line whose tag equals the node is a line-cache hit. The block is read from the four data macros and sent to that partition.
- A tracker entry for the same node whose mask is not frozen takes the miss by OR-ing the partition into its mask. The mask freezes
  when beat 0 of the entry's block is committed to the fill bus. A miss for a node whose entry is frozen waits until the entry closes
  and then looks up the line cache again.
- A miss whose set equals that of a different node in flight waits, and so does a miss when the tracker is full.
- Otherwise a tracker entry is allocated and its AR is sent.

A waiting miss stays at the arbiter with ``miss_ready`` low for its partition, and the other partitions go on.

Beat k of a burst is written into data macros 2k and 2k+1 of the entry's line. A burst whose two beats arrive back to back is also
forwarded straight to the fill bus, and only a burst split by another ID's beat is read back from the line cache once complete. This
keeps the single-port macros free of a read-back for the common case. Allocating an entry clears the valid flag of its line at once.
A line is written valid, tag and flag, when both beats arrived without error. After an error the line stays invalid, so the set is
empty, and the block goes out with ``fill_error`` set on both beats. A line being filled is not valid, so it can never be hit before
its data is complete.

The fill bus sender takes one block at a time from three sources: a burst forwarded from the R input register, a read-back of a
split burst (or the error block of one, which reads no macro) and a line-cache hit. We keep these rules:

- Spacing. Every block starts at least three edges after the previous one, whatever its mask (two with three children per cycle).
- Forward. A forwarded block leaves only once beat 1 is at the R pins, so its error flag covers both beats. ``axi_rready`` is raised
  for an edge only if a beat 0 taken there could be forwarded at the next edge. After a possible pair of beats it is low for one edge,
  so in-order bursts are taken two beats in every three cycles and all of them are forwarded.
- Macro schedule. A beat is written into its line one cycle after it is taken. A read (hit or read-back) starts only at an edge
  where ``axi_rready`` is low and was low at the edge before, so the data macros see either one beat write or one read, never both.
  The tag macro is written one cycle after a line's last good beat, and a lookup waits for that cycle.
- Priority. A waiting read lowers ``axi_rready``. After each read, if a beat was waiting, the R channel gets one window for a burst
  before the next read. Hits and read-backs alternate when both wait, and read-backs go in the order their bursts completed.
- Bound. The block of a split burst (an error block included) starts on the fill bus at most 10 edges after its last beat when no
  other read waits. Each read ahead of it adds at most 6 edges, and at most 15 read-backs and 16 hits can be ahead, so the bound is
  196 edges. This bound follows from the rules above and was not measured.

A queued line-cache hit keeps its set busy until its read starts, so no fill of that set can overwrite the line first.

Invalidate is a mode change. The hold makes each partition stop accepting requests. A partition reports idle only once it has seen the
hold and its request buffer, stages A to C, miss buffer, fill registers, unpacker, pending table and response queue are all empty. When
all four are idle and the tracker, the fill bus and the AXI master are empty, every valid flag at both levels is cleared in one cycle,
the active base is loaded and the pending flag clears.


Clocks, resets and modes
------------------------

``clk`` is the only clock port. ``lite_clk`` is an ``nds_icg`` gate on ``clk`` whose enable is ``clk_lite_en`` registered once on
``clk``. It is a generated clock of ``clk``, so no path between the two domains is a crossing. The enable register has no functional
reset, so a core reset never stops ``lite_clk``. The phase of ``clk_lite_en`` and the waveform are in the Interface of nds_top.

``rst_n`` resets the core domain and ``rst_lite_n`` the AXI4-Lite domain. Each is asserted asynchronously and released through an
``nds_sync`` on its own clock, and every other flop takes the synchronized reset as a synchronous input, because the kit's scan flops
have no reset pin. The partition receives the top's synchronized core reset. The valid flags are flops, so a reset leaves no line
valid whatever the macros hold. The texture stages, the ``clk_lite_en`` register and datapath registers have no functional reset.

A core reset alone keeps the lite-domain registers, and a lite reset alone keeps the caches and the active base. The AXI4 port is reset
with ``rst_n``, and the interconnect's read path must be reset with it, because IDs are reused at once after a reset.

.. list-table::
   :header-rows: 1
   :widths: 15 12 12 61

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Effect
   * - func
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - every clock gate passes the clock (test enable is ``scan_en``, the lite gate's enable is forced as well), ``lite_clk`` equals
       ``clk``, the logic's reset comes straight from the port

Every flop except the synchronizers' own is on a chain. The synchronizer flops are non-scan with an asynchronous reset, so shifting
never resets a domain.

The test-mode select of each synchronized reset is built inside ``nds_sync`` from an instantiated AO22 and an inverter of the kit.
Synthesis had mapped the behavioural select of the core reset to an OA222 that also held the term (``rst_n`` or synchronized reset),
so with ``test_mode`` held at 0 the raw reset still reached the partitions and 843 registers through that term. The AND-OR of kit
cells has no such term, and case analysis on ``test_mode`` closes the raw path.

``scan_out`` is defined only in the shift mode. In the functional mode it follows the last flop of each chain, and its setup there is
a false path.

Port registers across the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level times its ports against budgets that count from the mean clock arrival of its own registers. A path through a partition
pin meets both levels' budgets only if the registers at its two ends are clocked close to one time. At every corner, the registers at
both ends of every path through a partition pin must therefore stand within 5% of the period (47.15 ps) of their mean latency. A
register's latency is the middle of its early and late rising arrival at its clock pin, as in sign-off's clocks check.

The set is taken by timing path in the flat netlist of both levels, so it holds the top's fill bus, miss arbiter, control, event and
reset registers as well as the partitions' own. It takes the same kinds of port as sign-off's clocks check counts at one level, which
are the data, reset and scan ports, inputs and outputs alike, with only the clock left out. Ports held by case analysis (``scan_en``,
``test_mode``) lead to no register. Our count on the partition alone gives sign-off's 2,183 port registers only with all of these
(run port_window_1):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Partition ports counted
     - Registers
   * - data inputs and outputs
     - 1,497
   * - data and ``rst_n``
     - 2,144
   * - data and scan
     - 1,536
   * - data, ``rst_n`` and scan
     - 2,183
   * - data inputs only
     - 717
   * - data outputs only
     - 811

Reset and scan paths are timed against the same port budgets as data, so they stay in the set. The check reports the top and each of
``u_part0`` to ``u_part3`` as a group, with its count, mean and extreme, and the register farthest from the mean of all of them. A group
with no register fails the check.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 36

   * - Group
     - Registers
     - Mean SS (ps)
     - Mean FF (ps)
     - Farthest from the mean, SS and FF
   * - top
     - 544
     - 450.6
     - 273.2
     - +19.3 and -18.9 ps
   * - ``u_part0``
     - 2,183
     - 439.6
     - 275.3
     - -18.4 and -14.0 ps
   * - ``u_part1``
     - 2,183
     - 468.1
     - 291.3
     - +36.0 and +17.8 ps
   * - ``u_part2``
     - 2,183
     - 440.4
     - 276.3
     - -17.6 and -13.1 ps
   * - ``u_part3``
     - 2,183
     - 442.8
     - 279.3
     - -15.2 and -10.1 ps
   * - all
     - 9,276
     - 447.9
     - 280.1
     - +36.0 ps at SS, -18.9 ps at FF, against 47.15 ps

The figures are from the layouts of run signoff_release_1, timed flat with sign-off's parasitics in run port_window_1. The top's
registers in the set are 288 of the fill bus, 224 of the miss arbiter, 31 control and event registers in ``nds_csr`` and the core
reset synchronizer's last flop.


Sizes and margins
-----------------

Response queue
~~~~~~~~~~~~~~

A read takes its response queue credit at A and returns it when its response leaves the port, or in C when it parks. The pop at edge
e frees a slot for A in the cycle that starts at e. A hit therefore holds its credit through A, B, C and the cycle at the head, four
cycles, and one grant per cycle needs four credits. With three the port would reach 0.75 nodes per cycle. Each entry holds 768 + 8 + 1
bits, so the queue is 3,108 flops per partition.

Miss buffer
~~~~~~~~~~~

A miss-buffer slot is reserved at A and returned in C when the access hits, three cycles later, or when the miss leaves the buffer,
at the earliest one cycle after C. Four slots keep one grant per cycle going only while the top takes each miss at once. A port whose
every access misses is granted at most one every two cycles once the four slots are taken. Misses that merge into blocks in flight
keep that pace, and misses that need a block of their own settle at one every three cycles, the fill bus's block spacing.

Hit latency
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge or cycle
     - Step
   * - e0
     - request accepted into the request buffer
   * - e0 to e1
     - A, arbitrate and register the B stage
   * - e1 to e2
     - B, the B registers drive all eight macro addresses, the macros capture at e2
   * - e2 to e3
     - C, macro read data, tag compare on the flags, way select, decoding-table match, response queue written at e3
   * - e3 to e4
     - the queue head drives the port, and the reader samples ``rd_rsp_valid`` at e4

The hit latency is 4 against the limit of 5, one cycle of margin. Bench run ``workload`` measures 4 (``FIGURE hit_latency_max_cycles
4`` on commit cb7b0e1).

Unpacker width
~~~~~~~~~~~~~~

``CHILDREN_PER_CYCLE`` is 2, set once in ``nds_pkg`` for the unpacker, the top and the testbench. Synthesis of the partition at three
children per cycle gave 35,297 cells and then 34,077, well above the plan's 28,000. In a synthesis of the unpacker alone it was about
20,400 cells at three children per cycle and about 17,000 at two. Two therefore comes nearest the plan.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 3 children per cycle
     - 2 children per cycle
   * - unpacker alone (unit synthesis)
     - about 20,400 cells
     - about 17,000 cells
   * - partition
     - 35,297, then 34,077 cells
     - 31,652 cells, 8,553 of them registers (synthesis of commit cb7b0e1)
   * - unpacker latency L
     - 3 cycles
     - 4 cycles
   * - blocks to one partition
     - one every two cycles
     - one every three cycles
   * - fill-to-wake limit
     - 11 cycles
     - 12 cycles

The price is the fill rate and one cycle of fill-to-wake latency. A block takes three cycles in the unpacker, so the fill bus sends a
partition at most one block every three cycles, and the fill-to-wake latency may take 12 cycles.

Fill-to-wake
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge or cycle
     - Step
   * - f0
     - ``nds_fill_rx`` registers beat 0
   * - f1
     - beat 1 registered, the whole block is in ``nds_fill_rx``
   * - f2
     - the unpacker captures the block
   * - f2 to f6
     - three groups of two children, each in two cycles and one cycle apart, decoded node registered at f6 (L = 4)
   * - f6 to f7
     - A, the write wins the bank
   * - f7 to f8
     - B, tag and data written at f8, flags updated, parked entries marked ready at f8
   * - f8 to f9
     - A, the oldest ready entry is offered and granted
   * - f9 to f10
     - B, lookup of the replay
   * - f10 to f11
     - C, hit, response queue written at f11
   * - f11 to f12
     - the head drives the port, and the reader samples ``rd_rsp_valid`` at f12

The schedule meets the limit of 12 exactly, with no margin, so every cycle of this path is fixed in the RTL, and the wake match of 16
entries with the oldest pick stays in one cycle. The next block to the partition is at least three cycles behind, so its write takes A
in f9 to f10 at the earliest and never the replay's slot in f8 to f9. Bench run ``fill_stream`` measures 12 with blocks at that rate
(``FIGURE fill_to_wake_max_cycles 12`` on commit cb7b0e1).

At three children per cycle the schedule is one cycle shorter, but blocks two cycles apart put the next block's write at A in the
replay's cycle, and the reader then sees 12 against the limit of 11. This is a further reason for two children per cycle.

Fill bus and unpacker rate
~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill bus carries one 256-bit beat per cycle, 32 bytes per cycle or 33.9 GB/s at 1.06 GHz, the same as the AXI4 R channel. At two
children per cycle the unpacker needs three cycles per block. Every block on the bus therefore starts at least three edges after the
previous one, whatever its mask, which gives 64 bytes in three cycles or 22.6 GB/s. ``axi_rready`` is paced to match, so in-order
bursts are taken two beats in every three cycles and all of them are forwarded.

Fill tracker
~~~~~~~~~~~~

Sixteen entries allow 16 bursts in flight, one per ID. At one burst every three cycles they keep the fill bus busy for a round trip up
to 48 cycles (estimate of the need, since the memory latency is the interconnect's). A longer round trip lowers the miss bandwidth, not
the correctness.

Area
~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Item
     - Partition
     - Top
   * - outline, first cut
     - 170 um x 155.52 um
     - 352 um x 408 um
   * - outline, frozen netlist (see RTL freeze)
     - 176.256 um x 155.52 um
     - 365.04 um x 419.04 um
   * - area
     - 26,438 um2
     - 143,616 um2
   * - macros
     - 6 x 1,556.1 + 2 x 61.7 = 9,460 um2
     - 4 x 1,404.5 + 351.1 = 5,969 um2
   * - standard cells at 52% (estimate)
     - 13,748 - 9,460 = 4,288 um2
     -
   * - cells (estimate)
     - 28,000
     - 17,000
   * - cells (measured)
     - 31,278 synthesized, 37,660 placed (sign-off run signoff_release_3)
     - 15,951 synthesized, 36,816 placed (sign-off run signoff_release_3)
   * - cell limit of the sign-off configuration
     - 56,000
     - 34,000

The 64x256 macro is 33.25 um x 46.8 um, the 64x21 5.51 um x 11.2 um, the 256x128 16.72 um x 84 um and the 256x32 8.36 um x 42 um. At
52% utilization the first-cut partition leaves 4,288 um2 for standard cells, 0.153 um2 per cell for 28,000 cells. A scan flop of the
kit is 0.36 um2, so the share of flops decides whether this holds. The first synthesis sets the width as (macro area + cell area) /
(0.52 x 155.52 um) with the height fixed.

The partition height is 288 row pairs of 0.54 um (155.52 um), so that mirrored instances keep their rails. The top height is two
partitions and the spine, 2 x 155.52 + 96.96 = 408 um. The top width is two partitions, the 8 um channel between them and 2 um at each
side, 352 um.

The estimate of 28,000 cells a partition and 17,000 at the top, about 129,000 placed in all, counts synthesized logic. Trial
synthesis of the partition gave 34,077 cells at three children per cycle and 31,652 at two, so ``CHILDREN_PER_CYCLE`` is 2, the value
nearer the estimate (Unpacker width), and the frozen netlist has 31,278. The layout adds cells of its own, and we correct the plan
class by class instead of padding or cutting the design. Every placed cell falls in exactly one class, by the name that the flow gives it or by its kit cell, and the
targets check holds each class within 25% of its budget. A cell in no class fails the check. Taps, end caps and fill stay outside the
placed count, as in sign-off's figure, and the total is reported beside the estimate.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Class
     - Cells
     - Budget
   * - synthesized logic
     - cells of the frozen netlist still placed
     - the frozen netlist's cells, less tie cells and macros
   * - port buffers
     - ``port_buffer*``
     - one for each switching port bit: every input except ``clk``, ``scan_en`` and ``test_mode``, and at the top also every
       output that a lone buffer does not already drive
   * - taps and end caps
     - ``TAP_TAPCELL_ROW_*``, ``PHY_EDGE_ROW_*``
     - two end caps for each row segment and one tap for every 50 um of row (a tap every 25 um in every other row)
   * - tie cells
     - ``TIEHI`` and ``TIELO`` cells
     - one for every two constant pins of the frozen netlist, since the placement's repair splits a tie cell with too many pins
   * - spare cells
     - ``spare_*``
     - 8 flops, 32 gates and their 10 tie cells in the partition's ECO region, none at the top
   * - clock tree
     - ``clkbuf_*``, ``macro_clock_*``, ``u_part*_clock_buffer``
     - one buffer for every 12 clock sinks (registers, clock gates, macros and partitions)
   * - hold cells
     - ``hold*``
     - at most 800 in the partition and 1,200 at the top (see Area targets)
   * - repair cells
     - ``rebuffer*``, ``load_slew*``, ``wire*``, ``max_length*``, ``split*``, ``clone*``, ``remap*``
     - 0.08 for each synthesized cell, and one for every 40 um of each net longer than 100 um (half perimeter of its placed
       pins); at the top the nets between the texture stages are left out of that term and take the two planned repeaters
       a bit instead (see Area targets)
   * - placed cells
     - every class above but taps and end caps
     - at most 35,500 in the partition, 31,000 at the top and 173,000 over all levels (see Area targets)
   * - texture repeaters (top)
     - cells between the two texture stages that the frozen netlist does not hold, followed back from each stage-2
       register to the stage-1 register of its bit (they are also counted in their own class)
     - at most 3 on every bit (see Area targets)
   * - ECO patch cells (ECO revision's partition only)
     - cells under names that neither the frozen netlist nor the base revision's layout holds and no class above takes:
       the patch's new gates, and the spare flops that became its registers
     - the patch's gates and registers, as the patch script finds them from the two netlists before any spare is used

A patch gate that takes a spare gate keeps the spare's name and stays in the spare class, so the ECO patch class may
come in under its budget by the spare gates used. The rates of the clock tree and repair classes depend on the layout. They are set
from the layouts of run signoff_release_1 (the partition of commit 3bb93c4, the top of commit fa4a19b). The long-net term is for the
buses that cross the top's spine, except the texture bus, whose repeaters are planned. The hold class, the placed counts and the texture repeaters are held to fixed limits instead, which
Area targets derives from the causes of each class. A class held to a limit passes at or under it, and the others within 25% of
their budget either way.

.. list-table::
   :header-rows: 1
   :widths: 16 28 10 36 10

   * - Class
     - Partition budget
     - Placed
     - Top budget
     - Placed
   * - synthesized logic
     - 31,277 (31,278 less 1 tie cell)
     - 30,052
     - 16,391 (16,393 less 2 tie cells)
     - 15,524
   * - port buffers
     - 350 inputs
     - 335
     - 4,944 (1,109 inputs, 3,835 outputs)
     - 4,801
   * - taps and end caps
     - 3,661 (1,222 row segments, 60,828 um)
     - 3,622
     - 8,265 (3,008 row segments, 112,446 um)
     - 7,617
   * - tie cells
     - 21 (42 constant pins)
     - 18
     - 26 (51 constant pins)
     - 31
   * - spare cells
     - 50
     - 50
     - 0
     - 0
   * - clock tree
     - 742 (8,908 sinks)
     - 572
     - 337 (4,046 sinks)
     - 366
   * - hold cells
     - at most 800
     - 750
     - at most 1,200
     - 976
   * - repair cells
     - 3,400 (2,502, and 898 on 339 long nets)
     - 3,632
     - 6,529 (1,311, 4,162 on 974 long nets, and 1,056 planned texture repeaters)
     - 5,112
   * - placed cells
     - at most 35,500
     - 35,409
     - at most 31,000
     - 26,810
   * - texture repeaters
     -
     -
     - at most 3 a bit (1,584)
     - 1,056 (2 on every bit)
   * - ECO revision: spare cells
     - 50
     - 46 (4 spare flops became the count's registers)
     - 0
     - 0
   * - ECO revision: ECO patch cells
     - 28 (24 gates, 4 registers)
     - 24 (20 new gates, 4 registers; 4 gates took spare gates)
     - none (the top is the base's)
     - 0
   * - ECO revision: placed cells
     - at most 35,500
     - 35,428
     - at most 31,000
     - 26,810

The budgets and counts are those of the layouts of run signoff_release_9 (commit 1e6b7a1), read by the cell check of
``make targets`` and ``make targets-eco``. They equal those of run signoff_release_8 (release 1.4). All levels place 168,446 cells (ECO
revision 168,522), against the limit of 173,000 and the estimate of 129,000.

The first pass placed far more. Release 1.1 (run signoff_release_4, commit 49c4d2e) placed 187,456 cells, and the hold
class, the placed counts and the texture repeaters missed their limits. The top departed furthest from its estimate. Its
layout added 20,865 cells to the 15,951 synthesized ones: 10,971 repair cells, 4,903 hold cells and 4,731 port buffers,
with 398 in the clock tree. Most of them stood on the buses that cross the spine or leave the die, the texture bus (7,513
cells with its input hold cells and port buffers), the reader responses (4,618), the AXI4 read data (2,394) and the fill
bus (2,130), in run cell_classes_1.

Area targets
~~~~~~~~~~~~

The layouts of release 1.1 keep 137,035 synthesized cells and place 50,421 more: 16,935 hold cells, 24,279 repair cells, 6,087
port buffers, 2,818 clock tree cells and 302 tie and spare cells. Run cell_causes_1 followed each hold and repair cell to the pins
it feeds and the driver that starts its chain. We remove the causes in the layout, with the RTL, outlines, limits and port budgets
unchanged, and hold the result to the limits below.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Cause, release 1.1
     - Partition
     - Top
     - Measure
   * - hold, scan input of a flop on another clock leaf
     - 2,028
     - 452
     - chains restitched after the tree, by clock leaf
   * - hold, input capture registers
     - 915
     - 3,301
     - capture registers clocked ahead of the mean
   * - hold, output ports and partition pins
     - 0
     - 733
     - launch registers clocked after the mean
   * - hold, inputs of registers, logic and macros inside the level
     - 65
     - 417
     -
   * - repair, between the texture stages
     -
     - 4,034
     - a planned bus with repeaters placed by script
   * - repair, other
     - 3,327
     - 6,937
     - a measure for each group above a few hundred

Hold cells are needed where the data arrives before the capture clock by less than the hold time. Within one clock leaf the two
flops of a scan hop share their clock, and none of the 2,340 such hops in the partition carried a hold cell, while 1,945 of the
6,179 hops across leaves did, one cell each on average. An input has no minimum delay and is timed from the mean register
arrival, so its capture register, clocked near the mean, sees the 5% late derate of its own clock path (about 14 ps at FF), the
8 ps hold uncertainty and its hold time, less the port buffer: about 30 ps, or four hold cells a bit at FF. An output has the
same need on the launch side.

The hold limits follow from the measures:

- Partition, at most 800. The 8,561 flops sit on 759 leaves, so chains ordered by leaf cross leaves about 800 times. At the rate
  of release 1.1 that is about 260 cells, fewer where a chain can cross from a later to an earlier leaf: 300. The 316 registered
  input bits (512 fill registers and the request registers) keep about one cell each once their registers are clocked ahead of
  the mean, as far as the port-register window allows: 400. Logic and spare: 100.
- Top, at most 1,200. Scan by leaf over 310 leaves: 100. The 528 texture inputs keep one cell a bit, because an advance made of
  cell delay grows by 1.6 to 2.2 times from FF to SS and the window (47.15 ps) bounds it at SS, so at FF it covers about 25 of the
  30 ps: 530. The AXI4 and AXI4-Lite inputs on the same terms: 200. Outputs and partition pins with late launch registers: 150.
  Inputs of registers, logic and macros inside the top, most of them toward the line-cache macros (417): 220.

The texture bus crosses about 340 um between its stages in one cycle of 943 ps. M6 has 11.9 ohm and 0.176 fF a micrometre. A
segment of 115 um driven by a BUFx12f (input 2.2 fF) has about 18 ps of wire delay at the Elmore estimate and a slew far under the
kit's 320 ps limit, so the stage-1 driver and two repeaters cross the spine in about 100 ps at SS. The repeaters stand in two
columns that the line-cache macros leave free, one each side. A third cell a bit is allowed where a bit's pins lie on different
rows. So the limit is at most 3 a bit, 1,584 cells, where release 1.1 had 4,034 and up to 13 on one bit.

The placed limits follow from these. The partition's 37,660 less the 2,208 hold cells above its limit is 35,452: at most 35,500.
The top's 36,816 less 3,703 hold cells and 2,450 texture cells is 30,663: at most 31,000, which leaves about 300 cells for the
clock branches of the port registers and nothing for the other 6,937 repair cells, each group of which needs its own measure. At
global routing the router added about 5,000 buffers to nets over and into the partitions against the slowing by switching
neighbours, which no limit of sign-off asks for, and the fill bus broadcast (1,737) and the AXI4 read data into the line-cache
macros (996) are the next groups. All levels: 4 x 35,500 + 31,000 = 173,000.

The top's repair cells on the recovered layout (run area_main_5, ``scripts/cell_causes.py --groups``) number 4,841. The
groups of more than 200 cells, with the measure planned for each (none is taken yet):

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - Group
     - Cells
     - Measure
   * - texture bus, stage 1 to stage 2
     - 1,056
     - none: the planned repeaters, two a bit
   * - fill bus broadcast, ``u_fill_bus.fill_data`` to the four partitions' ``fill_data`` pins, with the logic before it
     - 1,079
     - a planned broadcast like the texture bus: one repeater row in the spine for each pair of partitions, placed by
       script, in place of the repair's buffers on each branch
   * - AXI4 read data, ``axi_rdata`` ports to ``u_axi_rd.beat_data``
     - 421
     - the beat registers placed by the west edge beside their pins, so that the wire before them is short
   * - beat data to the line-cache data macros
     - 332
     - the write data driven from the macros' side: one repeater a bit in a row beside the line cache
   * - scan enable tree
     - 278
     - none: one buffer for about 15 scan flops, as the tree's fanout limit asks
   * - scan inputs to the partitions' ``scan_in`` pins
     - 264
     - the chains' inputs entered nearer each partition's pins (the top's west-edge pins stay)

The repair class's budget keeps its first-pass rates (8% of the logic and a repeater every 40 um of long net) for every
group but the texture bus. The bus's 528 stretches between the stages are planned, so the long-net term leaves them out
and the budget takes the two repeaters a bit derived above (1,056) in their place. Counted as long nets they would add
4,574 cells, more than four times the planned repeaters, which is why the first-pass rule gave the recovered top a
budget of 10,047. The other groups take no measure yet, so the long-net term stands for them.

Power at the workload at TT is reported before and after: 48.8 mW a partition and 245.2 mW at the top in release 1.1 (run
signoff_release_4). Leakage is under 1% of it in this kit, so no threshold-voltage step is planned.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 40 12 30

   * - Edge
     - Ports
     - Pins
     - Room
   * - top north
     - ``rd0_``, ``rd1_``
     - 1,630
     - 815 per partition edge of 170 um
   * - top south
     - ``rd2_``, ``rd3_``
     - 1,630
     - 815 per partition edge of 170 um
   * - top west
     - ``axi_`` 332, ``lite_`` 106, ``tex_in`` 528, scan 210, clock and resets 4
     - 1,180
     - 96.96 um of spine
   * - top east
     - ``tex_out``
     - 528
     - 96.96 um of spine
   * - partition north
     - reader port
     - 815
     - 170 um
   * - partition south
     - miss 28, fill 285, control 4, events 4, clock and reset 2, scan 50
     - 373
     - 170 um

A reader port is 815 pins. On a 170 um edge that is one pin per 0.209 um, and one pin on every fourth M5 track (0.192 um) fills 156.5 um
of the edge. The partitions abut the north and south die edges, so each top reader pin sits on its partition pin. The top cannot route
below M7 over a partition, so every west and east pin must lie in the spine's 96.96 um. The west edge then carries 12.2 pins per um,
against 20.8 M4 and 15.6 M6 tracks per um, one pin on about every third track of both layers. This is the densest edge of the design.


Floorplan
---------

Partition
~~~~~~~~~

The first cut is about 170 um x 155.52 um. The six 64x256 macros stand in two columns of three against the west edge, with their pins
facing a channel of about 30 um between the columns. Way 0 stands in the west column mirrored (FN) so that its pins face east, and
way 1 in the east column unmirrored (N), facing west. Macro k of both ways sits at the same height, so bit i of both ways meets in the
channel, which holds the tag compare, the way select and the write data. The columns stand against the south-west corner and are
140.4 um tall plus halos. The two tag macros sit at the north end of the channel.

The response queue runs along the north edge above and east of the channel, under the reader pins. The unpacker fills the east side
next to the fill pins on the south edge. The bank arbiter and the pending table sit between the channel's north end and the reader
port, with the region reserved for the ECO.

Top
~~~

The first cut is about 352 um x 408 um. ``u_part0`` (N) and ``u_part1`` (FN) stand along the north edge with an 8 um channel between
them. ``u_part2`` (FS) and ``u_part3`` (S) stand along the south edge, mirrored top to bottom so that their reader pins face south.
The spine of 96.96 um between the rows holds, from west to east, texture stage 1 at the west edge, the AXI4 master, the tracker and the
registers, the line cache with the fill bus sender beside it in the middle, and texture stage 2 at the east edge.

The five line-cache macros stand in one row in the middle of the spine. Data macros 0 and 1 (beat 0) face each other across a channel,
macro 0 mirrored (FN) and macro 1 unmirrored (N), and macros 2 and 3 (beat 1) do the same. The tag macro stands at the west end next
to the tracker. The fill bus sender sits between the two pairs and drives the shared fill wires north and south to the partitions'
south edges.

.. figure:: images/nds_top_routed.png
   :width: 60%

   The routed top of run signoff_release_3 with its signal wires (``make doc/images/nds_top_routed.png``): the
   spine between the partition rows carries the top's wiring, and supply straps cross the partitions.

The texture bus crosses the spine in one cycle from stage 1 to stage 2, 348 um of wire with buffers. It shares the spine with the
AXI4 read data and the fill bus, and the spine is sized for their tracks rather than its cells (estimate: 900 horizontal tracks needed
against about 3,500 on M4 and M6).


Power
-----

The partition grid has M1 and M2 rails and M5 and M6 straps, with its pins on M6. The top has M7 straps over the partitions joined to
their M6 pins, an M8 and M9 mesh, and bumps on a 50 um pitch, each modelled as a 16 um pad on the M9 straps.

The drops of the two levels add, so the 3% static limit is shared out as 0.8% in the partition (5.0 mV at 0.63 V) and 2.2% in the top
(13.9 mV). The top takes the larger share because its current flows from the bumps to every partition. We expect about 250 mW on
0.144 mm2, 1.7 W/mm2 (estimate). Macro power for the drop is 2.0 mW for each 64x256 and 256x128 macro and 0.5 mW for each tag macro,
13 mW per partition and 8.5 mW in the top. The sign-off runs of signoff_release_3 measured 0.48% in the partition and 1.41% in the top,
1.89% together, at 48.8 mW a partition and 245.2 mW at the top with the partitions' macros.


Macro clock
-----------

The 64x256 macros need 50 ps of hold against about 34 ps of flop clock-to-output at FF, on about 850 input nets per partition. We clock
the macros about 60 ps ahead of the flops that drive them. The hold check then sits 10 ps before the flops' edge, so a flop's data
meets it with 44 ps to spare before uncertainty, which removes the hold buffers, and the C stage gets 60 ps back at the macro outputs.
The B stage gives up those 60 ps, but it is a register driving the macro inputs. The C path (240 ps derated macro clock-to-output,
20-bit compare, select fanout to 768 multiplexers, setup) is estimated at about 880 ps of the 915 ps left after uncertainty, and the
first placement reports it before any other path. After routing (commit 0c4f8eb) the macros are clocked 56 ps ahead at the slow
corner and 38 ps at the fast one, the macro inputs keep +27.5 ps of hold at the fast corner with no hold buffer, and the C stage
has +57.6 ps of setup at the slow corner (flow final stage of the partition). Both margins are estimates resting on typical-only macro
views, because every macro has a typical timing view only, with its delays derated by 10% up for setup and down for hold.


ECO provision
-------------

The bank arbiter is its own module with stable register names. Around it we keep about 400 um2 at half density with eight spare flops
(clock pins on the local leaf, on a chain) and 32 spare gates. The revised rule needs a 4-bit count and a few gates, well within the
300 cells that may be added or moved per partition, with the clock tree and the macros untouched. The ECO is a script on the routed
database, with the RTL change as a patch in eco/, proved equivalent to the changed RTL and signed off again with the same limits. Cells
added or moved are to be measured.


Protocol models
---------------

Two Murphi models checked the protocol before its RTL (Protocol models, sections Message model and Pipeline model). The message model
follows misses, merges, out-of-order AXI beats, the fill bus, park and wake, and treats an unexpected message as an error. The
pipeline model runs one partition cycle by cycle, stages A to C with their tables and the stalls and bypasses stated here. Both check
ownership, data, order and deadlock at the smallest size at which requests collide, and both end with "No error found" on the design
(message model 6,040,820 states, pipeline model 919,776 with the base arbiter and 901,536 with the revised one, Protocol models, section
Run results).

Each rule of the plan that a review had fixed was also run as written, and each gave its counterexample except the late wake, which
ran past the five-minute limit without a verdict (Protocol models, section Findings). Two faults were new, a line valid while it is
refilled and a queued line-cache hit overwritten by a fill of its set, and their fixes are stated in Miss handling.

The models needed these rules, which this specification states where they belong:

- The tracker mask stays frozen from the commit of beat 0 until the entry closes (Miss handling).
- A forwarded beat 0 leaves only once beat 1 and its response are known, so ``fill_error`` is the same on both beats (Miss handling,
  Forward).
- Allocating a tracker entry clears the valid flag of its line at once (Miss handling).
- A queued line-cache hit keeps its set busy until its read starts (Miss handling).
- An error replay is granted like any replay and takes a response-queue credit and no bank access (Fill, park and wake).
- A parked access returns its response-queue credit in C, and a replay reserves a miss-buffer slot as a new read does (Pipeline).
- The victim is the LRU way, or the other way when the LRU way cannot be taken, even when the other way is invalid (Pipeline).

The models leave out timing, the stray beat, resets, CTRL.ENABLE and the data path of the unpacker. The pipeline model also leaves
out the second entry of the request buffer and the invalidate hold, and its runs listed in Protocol models predate the held-line rule
of stage C. The bench runs exercise each of these parts.


Verification
------------

The top-level testbench drives the ports of ``nds_top`` and checks every response, AXI4 transfer, register and counter
against its own model. Sign-off runs it at both levels, the partition as ``u_part0`` to ``u_part3`` inside the top.
Its AXI4-Lite master turns a write channel's payload to its complement once the channel is taken, so a slave that
loads AWADDR, WDATA or WSTRB outside the handshake writes the wrong register or value. The ``csr`` run writes in all
three orders (AW and W offered together, or one offered two ``lite_clk`` edges after the other), checks each BRESP
and reads the registers back.

The partition bench drives one ``nds_part`` through its own ports with what the Partition interface allows, including
what the top never sends: misses answered in any order and after any delay, error blocks, fills of nodes that match
no decoding entry, noise on the shared fill wires between blocks, ENABLE toggles, invalidates under traffic and a
reset. Data is accepted only from a block sent for the node's own miss since the last invalidate or reset. The bench
also checks the event pulses against its own counts and holds ``ctl_idle`` to the hold, ``rd_req_ready``, the requests
in flight and the last fill beats. Sign-off runs it as an extra bench of the partition, so it counts for the
partition's mutants and coverage but not at a release.

Sign-off's bench may not look inside the design, so ``make sim`` alone binds a check of every partition's ``ctl_idle``
against its own reader port into the top-level bench. The top trusts ``ctl_idle`` only four cycles after it raises the
hold, and an idle reported one edge early shows at no port of the top.

Three survivors of the mutant draws change no output under the interfaces as specified. We list them with the reason
instead of a test (run records Mutant draws with the partition bench, and ECO of the revised arbiter rule on the
routed partition).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no output changes
   * - Partition draw, 8: bit 20 of the next value of ``node_q`` in ``nds_fill_rx`` inverted, loaded or held
     - The bit is inverted at every edge, so it is wrong after beat 0 and right again after beat 1, which always follows
       at the next edge (Fill bus). The unpacker takes the node only in the cycle after beat 1. A block whose beat 1 came
       later, or never, would show the fault, and the partition interface excludes both.
   * - Top draw, 93: ``fill_found`` of ``u_part0``'s node cache stuck at 1
     - The flag differs only for a fill that matches no decoding entry. The top sends a block only to the partitions in
       its entry's mask, each of which sent a miss for the node and keeps its decoding entry until that block is
       written. An invalidate waits until every partition and the tracker are empty, and a core reset clears both
       levels together, so no such fill reaches a partition from the top. The partition bench catches this mutant and
       the other fill-found flag in the partition's draw.
   * - ECO revision's partition draw: bit 3 of ``passed_count_q + 1`` in ``nds_bank_arb`` stuck at 1
     - From a cleared count the mutant counts 9, 10 and on to 15, and the eighth grant wraps it to 8. The count is
       read only as ``passed_count_q == 8``, which is false at 1 to 7 and at 9 to 15 alike, and no grant is counted at
       8, so the replay takes the same grant after the same eight new reads. The count reaches no port or register
       read, and only the assertion ``a_count_bound`` sees it, which the mutant runs leave out.

One survivor did change behaviour and now has a test. In the ECO revision's top draw, mutant 105 forces the term
``free_replay & entry_valid[i] & !entry_ready[i] & !entry_busy[i]`` of the pending table's wake match to 1 for entry 5
of ``u_part2``, so that any read of the entry's set in stage C wakes a reader parked there with no line. The base bench
catches it in its no-line rounds, where a freed entry comes back with a stale tag. Under the revised rule the earlier
reader's replay is granted inside the stream of new reads, so the ECO bench no longer met that case. The same-set
test of both benches ends with a quiet-set part: with both ways of a set decoding bursts that are held back and a
reader parked with no line in entry k (2 to 14, on all four ports), one more read of the set must leave CNT_REPLAYS
unchanged. It fails on the mutant in either revision and passes on the design (runs quiet_set_1 and quiet_set_2).


RTL freeze
----------

The RTL is frozen at commit 35c7e53. The last changes before it each answered a sign-off report or a test: the partitions' chains
brought to the top's scan outputs (structure check and scan shift simulation of the top), the reset bypass built from kit cells
(crossings check of the top) and CNT_REPLAYS (the partition's mutant run, survivor ``evt_replay`` stuck at 0). From the freeze on,
an RTL change needs a reason from a report, a review or a failing test, written in its commit.

Outlines
~~~~~~~~

Both outlines are derived from the frozen netlist at 52% utilization, with the height of a partition fixed at 288 row pairs.

- The partition's core stops one row pair short of the north and south edges, so its core is 155.52 - 2 x 0.54 = 154.44 um tall.
  Synthesis of the frozen RTL gives 4,694.3 um2 of standard cells (before scan flops and taps are put in) beside
  9,460.0 um2 of macros. At 52% the core must be 14,154.3 / (0.52 x 154.44) = 176.25 um wide, which the 0.432 um outline grid makes
  176.256 um. The partition is 176.256 um x 155.52 um (27,411 um2 of die, 27,221 um2 of core, 52.0% at the floorplan).
- The top holds two partitions in a row with an 8.232 um channel between them and 2.16 um at each side, 365.04 um in all on the
  0.432 um grid. Its height is two partitions, the 101.52 um spine and 3.24 um along each reader edge, 419.04 um. The die is 152,966
  um2, of which the four partitions take 109,645 um2. The top's own 5,969 um2 of macros and 4,462 um2 of cells after routing fill
  24% of the rest, because the spine is sized for its wires (texture bus, AXI4 read data and fill bus) and the west pins rather
  than for its cells.
- The spine height is set by the west pin density and the spine tracks, in whole row pairs.
