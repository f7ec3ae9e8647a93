Design review
=============

The plan of the streamer was reviewed before design work against the requirements alone. Each case below is a fault shown by working
a concrete case through the plan, with the fix that the plan and the specification now carry. Rows 16 to 21 come from a second review
of the fixed plan. Nothing has run yet, so every test and run is marked planned. Bench runs are runs of the self-checking top-level
testbench, and the models are the two Murphi models of the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - Reads of X, Y, X in consecutive cycles, X uncached, one set. The first X allocates way 0 in C, but its tag write would come
       later through A and B, so the second X reads the old tags, allocates way 1 and sends a second miss. The top merges the two
       misses, one fill arrives for two decoding lines, and the reader of the second line hangs.
     - high
     - Allocation writes no tag. Valid, decoding and LRU bits are flops, the decoding table is checked first in C, and the fill writes
       tag and data together.
     - Pipeline model (planned). Bench run ``same_set`` with X Y X, X X and X X' in one set (planned).
   * - 2
     - The tracker is full and ``miss_ready`` is low, so the miss buffer fills. Three reads of uncached nodes are granted because the
       pending table has room. The first reaches C, cannot place its miss and cannot stall, so the miss is lost and its readers hang.
     - high
     - A read or replay is granted only with a slot reserved in the miss buffer, the pending table and the response queue for it and
       for every access in B and C. The miss buffer has four entries.
     - Pipeline model (planned). Bench run ``miss_storm``, AR held off until the tracker is full under misses on all ports (planned).
   * - 3
     - A read holds its response slot from A until it leaves the port, four cycles or more. With one register and a one-entry skid
       buffer a port is granted two reads in four cycles, 2 nodes per cycle for the block against 4. Granting without counting loses
       nodes when ``rd_rsp_ready`` falls.
     - high
     - A four-entry response queue sized from its credit loop, with the credit taken at A.
     - Bench run ``workload``, figure ``hit_reads_per_kcycle`` at least 4000. Bench run ``rsp_stall`` with random ``rd_rsp_ready``
       (both planned).
   * - 4
     - A pending entry held only tag, line and ready. A woken reader whose line was reallocated replays and gets the new occupant's
       node. After an AXI error the woken reader misses again and the error repeats without end, so ``rd_rsp_error`` is never sent.
       Readers parked with no line are never woken by error fills.
     - high
     - Entries hold node, tag, line or none, ready and error. A replay is a full lookup of its node. An error fill wakes like a write,
       and its readers get ``rd_rsp_error`` without a bank access.
     - Protocol model (planned). Bench runs ``axi_error`` with SLVERR and DECERR on chosen nodes and ``evict_replay`` under same-set
       eviction pressure (planned).
   * - 5
     - Two fill credits with a registered return make a loop of five or six cycles, so a partition receives one block every 2.5 to 3
       cycles against one every two.
     - high
     - No flow control on the fill bus. The unpacker never stalls, and the top sends a partition at most one block every two cycles
       (three with two children per cycle).
     - Bench run ``fill_stream`` asserting the block spacing at each partition and the fill-to-wake latency (planned).
   * - 6
     - The hold reaches a partition while a read of an uncached node is in B. The pending table and tracker still look empty, the
       invalidate clears the flags, the read's miss follows, its fill matches no line and the reader hangs.
     - high
     - A partition reports idle only after it has seen the hold and every stage and buffer is empty. The flags are cleared in one cycle
       once all four are idle and the top is empty.
     - Protocol model (planned). Bench run ``invalidate_mid`` at each offset of a miss in flight (planned).
   * - 7
     - A core reset while a line is allocated leaves its tag valid in the macro. A read in the first cycle after the reset hits and
       returns stale data, and the first lookup after power-up is unknown in four-state simulation.
     - high
     - Valid flags are flops cleared by reset. The macros hold no state that a reset must clear.
     - Bench runs ``reset_core`` and ``reset_lite``, each in mid-traffic with an access in the first cycle after release. Four-state
       simulation (all planned).
   * - 8
     - On misses the line cache's single-port macros are booked every cycle. An interleave of 1.0, 2.0, 3.0, 1.1, 2.1, 3.1 makes beat
       writes collide with read-backs, each costing a slot, and hits get the macros only by stalling RREADY.
     - medium
     - Back-to-back beats of one burst go straight to the fill bus while they are written. Only split bursts are read back.
     - Bench runs ``axi_inorder`` and ``axi_interleave`` checking data and the fill rate (planned).
   * - 9
     - Event counters on ``lite_clk`` sample a one-cycle ``clk`` pulse only every second cycle, so half the events are lost.
     - medium
     - Counters count on ``clk``, and AXI4-Lite reads them as stable values.
     - Bench run ``workload`` comparing every counter with the testbench's own counts (planned).
   * - 10
     - A synchronizer's second stage on a scan chain drives the domain reset, so shifting a 0 through it resets the domain.
     - medium
     - The synchronizer flops are not scanned. In ``test_mode`` the logic's reset comes straight from the port.
     - Scan shift simulation through every chain at both levels. Sign-off crossings check (both planned).
   * - 11
     - A core reset with AXI reads outstanding reuses the IDs at once, so a stale R beat lands in a new entry's line.
     - medium
     - The AXI4 port is reset with ``rst_n``, and the integration notes require the interconnect's read path to be reset with it. A
       beat whose ID has no entry is dropped and counted.
     - Bench run ``reset_core`` mid-burst with the memory model reset alongside. Bench run ``stray_beat`` checking the drop, the count
       and the capture (planned).
   * - 12
     - The 64x256 macros need 50 ps of hold against about 34 ps of flop clock-to-output at FF. About 850 input nets per partition
       would take about 3,300 hold buffers in the channel.
     - medium
     - The macros are clocked about 60 ps ahead of the flops that drive them.
     - First clock-tree run of the partition, macro-input hold slack and hold-buffer count recorded in the runs table (planned).
   * - 13
     - The C stage (240 ps derated macro clock-to-output, 20-bit compare, select fanout to 768 multiplexers, setup) is estimated at
       about 880 ps of the 915 ps left after uncertainty.
     - medium
     - The same 60 ps macro clock advance gives C the time back. The first placement reports this path before any other.
     - Trial placement of the partition, worst path at the slow corner (planned).
   * - 14
     - The revised arbiter rule grants a replay after eight consecutive new-read grants, which needs nine states, more than a 3-bit
       count holds.
     - low
     - A 4-bit count.
     - ECO bench runs ``eco_arb8`` and ``eco_arb9`` with exactly eight and nine new-read grants before a replay (planned).
   * - 15
     - A partition 156 um tall is not a whole number of 0.54 um row pairs, so mirrored instances would not keep their rails.
     - low
     - 155.52 um, 288 row pairs.
     - Floorplan target check in CI (planned).
   * - 16
     - Sixteen readers are parked in one partition and all are woken. A replay needs a free pending-table slot like a new read, but the
       table is full of the replays themselves, so none is granted and the partition deadlocks.
     - high
     - A replay uses its own pending entry as its reservation. The free-slot check of the pending table applies to new reads only. A
       replay that hits frees its entry in C, and one that misses parks again in place with its age.
     - Pipeline model (planned). Bench run ``pend_full`` with 16 readers parked behind a held-off AXI read (planned).
   * - 17
     - A second partition's miss for a node is merged into its tracker entry after beat 0 of the block has left on the fill bus. That
       partition sees only beat 1, or nothing, and its reader hangs.
     - high
     - The entry's mask freezes when beat 0 is committed to the fill bus. A later miss for the node waits until the entry closes and
       then looks up the line cache again, where it hits, or misses again after an error.
     - Protocol model (planned). Bench run ``late_merge`` with a second partition's miss at each offset around the block's beats
       (planned).
   * - 18
     - AXI addresses were formed from the lite-domain base registers. A lite reset alone sets the base to 0 while reads are in flight,
       and a base written in two halves is used half-written, so wrong blocks are read and cached.
     - high
     - AXI addresses use a core-domain copy of the base, loaded only when an invalidate completes and during a core reset. A lite reset
       alone leaves it unchanged.
     - Bench runs ``reset_lite`` in mid-traffic and ``base_write`` writing BASE against traffic in flight (planned).
   * - 19
     - With every flop on the synchronized reset, a core reset cleared the texture stages and the ``clk_lite_en`` register. Texture
       data in flight was replaced by zeros, and with the register at 0 ``lite_clk`` stopped, so the lite domain froze and a lite
       reset during it could not be released.
     - high
     - Neither the texture stages nor the ``clk_lite_en`` register has a functional reset.
     - Bench run ``reset_core`` checking ``tex_out`` every cycle and ``lite_clk`` edges through the reset (planned).
   * - 20
     - An error fill cleared the line's decoding flag but left its decoding-table entry. A later read of the node matched the stale
       entry and parked on a line that no fill would ever write, and stale entries filled the table.
     - high
     - An error fill frees its decoding-table entry in the same cycle as it clears the decoding flag. A reader parking on that line in
       that cycle is woken with the error.
     - Pipeline model (planned). Bench run ``axi_error`` with reads of the node in the cycles around its error fill (planned).
   * - 21
     - ``clk_lite_en`` was described only as the phase of the 530 MHz clock. Driven one cycle off, it puts ``lite_clk`` on the odd
       ``clk`` edges, between the boundary clock's edges. The AXI4-Lite paths at the ports then have 3 ps of the cycle instead of 946 ps.
     - medium
     - ``clk_lite_en`` is high in the ``clk`` cycle that follows each rising edge of the 530 MHz clock. It is registered once and the
       gate passes the next edge, so ``lite_clk`` rises with the boundary clock. The interface gives the waveform.
     - Every bench run drives AXI4-Lite from the testbench's own 530 MHz clock with that phase, and checks that ``lite_clk`` rises
       only with it (planned).
