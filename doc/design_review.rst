Design review
=============

The plan of the streamer was reviewed before design work against the requirements alone. Each case below is a fault shown by working
a concrete case through the plan, with the fix that the plan and the specification now carry. Rows 16 to 21 come from a second review
of the fixed plan. Rows 22 to 29 were found later, by a review of the partition RTL, by the testbench and by the protocol models, and
each was shown by a simulation or a model run.

Bench runs are runs of the self-checking top-level testbench, named by their ``+test`` argument. All twelve (``workload``,
``fill_stream``, ``merge``, ``same_set``, ``axi_order`` with seeds 1 and 2, ``axi_error``, ``reset_core``, ``reset_lite``,
``invalidate``, ``full`` and ``csr``) pass on commit cb7b0e1. The bench has since gained ``arb_base``, and a run may name
several tests, so ``merge`` with ``full`` and ``reset_core`` with ``reset_lite`` now share a run. Every run also checks the texture bus at every edge and compares the
counters with the bench's own counts whenever the block is idle. The models are the message model and the pipeline model of Protocol
models, whose runs of the design end with "No error found" (section Run results). A row that no run covers says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - Reads of X, Y, X in consecutive cycles, X uncached. The first X allocates way 0 in C, but its tag write would come later
       through A and B, so the second X reads the old tags, allocates way 1 and sends a second miss. The top merges the two misses,
       one fill arrives for two decoding lines, and the reader of the second line hangs.
     - high
     - Allocation writes no tag. Valid, decoding and LRU bits are flops, the decoding table is checked first in C, and the fill writes
       tag and data together.
     - Pipeline model, passes. Bench run ``same_set`` (X Y X, X X, X X' in one partition set and X X' in one line-cache set, at gaps
       of 0 to 3 cycles, on one port and on all four, in order and interleaved) passes on commit cb7b0e1.
   * - 2
     - The tracker is full and ``miss_ready`` is low, so the miss buffer fills. Three reads of uncached nodes are granted because the
       pending table has room. The first reaches C, cannot place its miss and cannot stall, so the miss is lost and its readers hang.
     - high
     - A read or replay is granted only with a slot reserved in the miss buffer, the pending table and the response queue for it and
       for every access in B and C. The miss buffer has four entries.
     - Pipeline model, passes. Bench run ``full`` (AR held off under 24 misses on every port until the tracker is full, then 40 misses
       on one port) passes on commit cb7b0e1.
   * - 3
     - A read holds its response slot from A until it leaves the port, four cycles or more. With one register and a one-entry skid
       buffer a port is granted two reads in four cycles, 2 nodes per cycle for the block against 4. Granting without counting loses
       nodes when ``rd_rsp_ready`` falls.
     - high
     - A four-entry response queue sized from its credit loop, with the credit taken at A.
     - Bench run ``workload`` prints ``FIGURE hit_reads_per_kcycle 4000`` and ``FIGURE hit_latency_max_cycles 4``. Random
       ``rd_rsp_ready`` in ``axi_order``, ``axi_error`` and ``invalidate``, and ``rd_rsp_ready`` held low under a stream of hits in
       ``full``. All pass on commit cb7b0e1.
   * - 4
     - A pending entry held only tag, line and ready. A woken reader whose line was reallocated replays and gets the new occupant's
       node. After an AXI error the woken reader misses again and the error repeats without end, so ``rd_rsp_error`` is never sent.
       Readers parked with no line are never woken by error fills.
     - high
     - Entries hold node, tag, line or none, ready and error. A replay is a full lookup of its node. An error fill wakes like a write,
       and its readers get ``rd_rsp_error`` without a bank access.
     - Message model, passes. Bench run ``axi_error`` (SLVERR and DECERR on beat 0, beat 1 and both, merged readers on every port, a
       reader parked with no line while an error fill lands in its set, random errors under interleaved beats) and eviction pressure
       in ``same_set`` (three nodes of one set) and ``full``. All pass on commit cb7b0e1.
   * - 5
     - Two fill credits with a registered return make a loop of five or six cycles, so a partition receives one block every 2.5 to 3
       cycles against one every two.
     - high
     - No flow control on the fill bus. The unpacker never stalls, and the top sends a partition at most one block every two cycles,
       three at two children per cycle.
     - Bench run ``fill_stream`` (16 back-to-back bursts per phase, 32 beats within 46 edges) prints
       ``FIGURE fill_to_wake_max_cycles 12`` against the limit of 12 and passes on commit cb7b0e1.
   * - 6
     - The hold reaches a partition while a read of an uncached node is in B. The pending table and tracker still look empty, the
       invalidate clears the flags, the read's miss follows, its fill matches no line and the reader hangs.
     - high
     - A partition reports idle only after it has seen the hold and every stage and buffer is empty. The flags are cleared in one cycle
       once all four are idle and the top is empty.
     - Message model, passes. Bench run ``invalidate`` (an invalidate at each of 44 offsets of a miss in flight, with traffic on the
       other ports, and one held behind a burst) passes on commit cb7b0e1.
   * - 7
     - A core reset while a line is allocated leaves its tag valid in the macro. A read in the first cycle after the reset hits and
       returns stale data, and the first lookup after power-up is unknown in four-state simulation.
     - high
     - Valid flags are flops cleared by reset. The macros hold no state that a reset must clear.
     - Bench runs ``reset_core`` (mid-burst, requests offered on every port through the reset and from the first cycle after it,
       every node cached before is read again) and ``reset_lite`` pass on commit cb7b0e1. The four-state simulation is not covered yet.
   * - 8
     - On misses the line cache's single-port macros are booked every cycle. An interleave of 1.0, 2.0, 3.0, 1.1, 2.1, 3.1 makes beat
       writes collide with read-backs, each costing a slot, and hits get the macros only by stalling RREADY.
     - medium
     - Back-to-back beats of one burst go straight to the fill bus while they are written. Only split bursts are read back.
     - Bench run ``axi_order`` with seeds 1 and 2 (in order, any order and interleaved, with gaps between beats) checks the data and
       passes on commit cb7b0e1. The fill rate is measured only for in-order beats, in ``fill_stream``.
   * - 9
     - Event counters on ``lite_clk`` sample a one-cycle ``clk`` pulse only every second cycle, so half the events are lost.
     - medium
     - Counters count on ``clk``, and AXI4-Lite reads them as stable values.
     - Every bench run compares all eight counters with the bench's own counts, ``workload`` included. All pass on commit cb7b0e1.
   * - 10
     - A synchronizer's second stage on a scan chain drives the domain reset, so shifting a 0 through it resets the domain.
     - medium
     - The synchronizer flops are not scanned. In ``test_mode`` the logic's reset comes straight from the port.
     - Bench run ``csr`` applies both resets in ``test_mode`` and passes on commit cb7b0e1. The scan shift simulation and the sign-off
       crossings check are not covered yet.
   * - 11
     - A core reset with AXI reads outstanding reuses the IDs at once, so a stale R beat lands in a new entry's line.
     - medium
     - The AXI4 port is reset with ``rst_n``, and the integration notes require the interconnect's read path to be reset with it. A
       beat whose ID has no entry is dropped and counted.
     - Bench run ``reset_core`` resets in mid-burst with the memory model reset alongside. Bench run ``axi_error`` sends a beat with
       no burst in flight and a third beat after a burst, and checks CNT_STRAY and the capture. Both pass on commit cb7b0e1.
   * - 12
     - The 64x256 macros need 50 ps of hold against about 34 ps of flop clock-to-output at FF. About 850 input nets per partition
       would take about 3,300 hold buffers in the channel.
     - medium
     - The macros are clocked about 60 ps ahead of the flops that drive them.
     - Not covered yet. The first clock-tree run of the partition is to record the macro-input hold slack and the hold-buffer count.
   * - 13
     - The C stage (240 ps derated macro clock-to-output, 20-bit compare, select fanout to 768 multiplexers, setup) is estimated at
       about 880 ps of the 915 ps left after uncertainty.
     - medium
     - The same 60 ps macro clock advance gives C the time back. The first placement reports this path before any other.
     - Run record Placement of the partition on the second netlist: the C stage from the tag macros has +23.5 ps after legalization,
       with ideal clocks and no macro clock advance, on a netlist from before ``CHILDREN_PER_CYCLE`` = 2. With the clock tree it is
       not covered yet.
   * - 14
     - The revised arbiter rule grants a replay after eight consecutive new-read grants, which needs nine states, more than a 3-bit
       count holds.
     - low
     - A 4-bit count.
     - Pipeline model with the revised arbiter, scaled to a limit of one grant, passes, also with the count cleared in a cycle with no
       replay ready (``pipeline_revised_final``), and the base arbiter fails the bound (``pipeline_base_starves``). Bench run
       ``arb_base`` holds the base rule against streams of 7, 8, 9 and 40 new reads from the wake. The ECO revision's bench patch
       adds ``arb_revised`` (streams of exactly eight and nine, second replays at 15, 16 and 17, a fill write and a stall during
       the count) and ``arb_bound`` (the model's counterexample scaled to eight). Both pass on the ECO RTL and fail on the base RTL
       (run record Bench of the revised arbiter rule).
   * - 15
     - A partition 156 um tall is not a whole number of 0.54 um row pairs, so mirrored instances would not keep their rails.
     - low
     - 155.52 um, 288 row pairs.
     - Floorplan check in run record Placement of the partition on the second netlist, 25 passed and 0 failed.
   * - 16
     - Sixteen readers are parked in one partition and all are woken. A replay needs a free pending-table slot like a new read, but the
       table is full of the replays themselves, so none is granted and the partition deadlocks.
     - high
     - A replay uses its own pending entry as its reservation. The free-slot check of the pending table applies to new reads only. A
       replay that hits frees its entry in C, and one that misses parks again in place with its age.
     - Pipeline model, passes, and its variant ``pipeline_replay_slot`` fails as expected. Bench run ``full`` (31 reads of one held
       node on one port, 16 parked and 2 buffered, all answered after the release) passes on commit cb7b0e1.
   * - 17
     - A second partition's miss for a node is merged into its tracker entry after beat 0 of the block has left on the fill bus. That
       partition sees only beat 1, or nothing, and its reader hangs. The message model showed that a merge after beat 1 is as harmful.
     - high
     - The entry's mask freezes when beat 0 is committed to the fill bus and stays frozen until the entry closes. A later miss for the
       node waits until then and looks up the line cache again, where it hits, or misses again after an error.
     - Message model, passes, and its variant ``protocol_merge_frozen`` fails as expected. Bench run ``merge`` (misses of two more
       partitions at 25 offsets around the block's release, one AR per node) and the late misses against an error block in
       ``axi_error`` pass on commit cb7b0e1.
   * - 18
     - AXI addresses were formed from the lite-domain base registers. A lite reset alone sets the base to 0 while reads are in flight,
       and a base written in two halves is used half-written, so wrong blocks are read and cached.
     - high
     - AXI addresses use a core-domain copy of the base, loaded only when an invalidate completes and during a core reset. A lite reset
       alone leaves it unchanged.
     - Bench run ``reset_lite`` (lite reset in mid-traffic, cached nodes still hit, an invalidate pending across the reset) and BASE
       written against traffic in flight and during a held invalidate in ``invalidate``. Both pass on commit cb7b0e1.
   * - 19
     - With every flop on the synchronized reset, a core reset cleared the texture stages and the ``clk_lite_en`` register. Texture
       data in flight was replaced by zeros, and with the register at 0 ``lite_clk`` stopped, so the lite domain froze and a lite
       reset during it could not be released.
     - high
     - Neither the texture stages nor the ``clk_lite_en`` register has a functional reset.
     - Bench run ``reset_core`` checks ``tex_out`` at every edge through the reset and reads the registers during it, and passes on
       commit cb7b0e1.
   * - 20
     - An error fill cleared the line's decoding flag but left its decoding-table entry. A later read of the node matched the stale
       entry and parked on a line that no fill would ever write, and stale entries filled the table.
     - high
     - An error fill frees its decoding-table entry in the same cycle as it clears the decoding flag. A reader parking on that line in
       that cycle is woken with the error.
     - Pipeline model, passes, and its variant ``pipeline_error_entry`` fails as expected. Bench run ``axi_error`` reads every failed
       node again and passes on commit cb7b0e1. Since commit a8239ea it also sweeps a read at 17 offsets around the error fill, each
       answered with the error and no second burst or with data after exactly one more burst; no probe confirmed that one offset
       parks in the very cycle of the fill. The pipeline model's variant ``pipeline_late_wake`` fails as expected.
   * - 21
     - ``clk_lite_en`` was described only as the phase of the 530 MHz clock. Driven one cycle off, it puts ``lite_clk`` on the odd
       ``clk`` edges, between the boundary clock's edges. The AXI4-Lite paths at the ports then have 3 ps of the cycle instead of 946 ps.
     - medium
     - ``clk_lite_en`` is high in the ``clk`` cycle that follows each rising edge of the 530 MHz clock. It is registered once and the
       gate passes the next edge, so ``lite_clk`` rises with the boundary clock. The interface gives the waveform.
     - Every bench run drives AXI4-Lite from the bench's own 530 MHz clock with that phase, and ``csr`` checks every register and
       write order. All pass on commit cb7b0e1. No run checks the phase of ``lite_clk`` itself, and the wrong phase is not tried.
   * - 22
     - Seven nodes of one partition set with sixteen readers. Each freshly filled line was allocated again by a replay of another
       node before its own readers had replayed, so the same misses repeated without end (livelock in the partition RTL).
     - high
     - A line with readers woken on it, ready or with their replay in B or C, cannot be allocated. A reader parks with no line when
       both ways are decoding or held, and a replay that responds wakes the readers parked with no line in its set.
     - Bench runs ``same_set`` and ``full`` exercise readers parked with no line (three nodes per set) and pass on commit cb7b0e1. The
       seven-node case is not a bench run yet. The pipeline model holds the rule since commit 5688b7b and passes; its variant
       ``pipeline_livelock`` (the plan without the rule, fixed-timing top) shows the livelock, and ``pipeline_release_wake`` shows the
       deadlock that holding lines without the wake on a responding replay would cause.
   * - 23
     - ``ctl_idle`` could rise while the reader port's ready flop was still high for one cycle after the hold, so a request slipped in
       after the partition reported idle and its miss followed the invalidate.
     - medium
     - Fixed in commit 6047b3b. Idle also waits for ``rd_req_ready`` to fall.
     - The top trusts ``ctl_idle`` only four cycles after it raises the hold, which hides the fault from the top's ports. The idle
       check bound to every partition by ``make sim`` (idle against the ready and the requests in flight) passes ``invalidate``
       and fails it with the fix taken out, 34 errors. The partition bench ``nds_part_tb``, which sign-off runs, makes the same
       check and fails all three runs without the fix (run record Partition idle against its ready port).
   * - 24
     - Three children per cycle with blocks at the highest rate, one every two cycles. The next block's write takes stage A in the
       cycle of the woken replay, so the reader's response comes 12 cycles after beat 0 against the limit of 11.
     - medium
     - None needed at two children per cycle. Blocks to a partition are then three cycles apart, the replay's slot at A is free, and
       the limit is 12.
     - Bench run ``fill_stream`` measures 12 against 12 with blocks at the highest rate and passes on commit cb7b0e1.
   * - 25
     - The rule of row 22 was in the RTL but not in the specification, which let a reader park with no line only when both ways were
       decoding. The models and the bench had been written from that text.
     - low
     - The specification (Pipeline, stage C, and Fill, park and wake) and the Interface of nds_top (Where requests meet) now state the
       rule.
     - As row 22.
   * - 26
     - At two children per cycle the top took R beats faster than one block every three cycles. Bursts that could not be forwarded
       were read back later, half of them, and the fill-to-wake latency reached 24 cycles. ``fill_stream`` failed (32 beats in 50
       edges, 256 of 512 responses above the limit).
     - high
     - ``axi_rready`` is raised for an edge only if a beat 0 taken there can be forwarded at the next edge, so in-order bursts are
       taken two beats in every three cycles and all are forwarded.
     - Bench run ``fill_stream`` (fill-to-wake 12, one block every three cycles) passes on commit cb7b0e1.
   * - 27
     - Split bursts were read back lowest ID first. An error block of a high ID waited behind lower IDs for over 90 edges, and readers
       that asked for its node after the burst had ended were given its error. ``axi_error`` failed on three such responses.
     - high
     - Read-backs leave in the order their bursts completed, and error bursts whose beats come back to back are forwarded at once. The
       wait is bounded at 196 edges (specification, Miss handling).
     - Bench run ``axi_error`` (random errors under interleaved beats) passes on commit cb7b0e1. The bound of 196 edges is derived
       and not measured.
   * - 28
     - A line's valid flag stayed set until the new block was written. Once the first beat of the new node had been written, the line
       was valid while it held a beat of another node, so a hit in that window read a mixed block.
     - high
     - Allocating a tracker entry clears the valid flag of its line at once.
     - Message model, passes, and its variant ``protocol_valid_during_fill`` fails as expected. A directed bench case (a hit while
       the line is refilled) is not covered yet.
   * - 29
     - A line-cache hit waiting for the fill bus did not hold its set. A miss of another node of the set started a burst, whose beats
       overwrote the line before the hit's block was read.
     - high
     - A queued line-cache hit keeps its set busy until its read starts, and a miss for another node of that set waits.
     - Message model, passes, and its variant ``protocol_hit_overwritten`` fails as expected. A directed bench case (a hit waiting
       for the fill bus) is not covered yet.

Review of the plan change after the first full pass
---------------------------------------------------

The plan change for the first full pass's misses (the corrected planned size and the port registers across the partition boundary)
was reviewed against the requirements and the first pass's figures, by working cases through it. No run was made in that review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - P1
     - A cell check that compares the placed total with a plan taken from the same run, within 10%, passes a run whose hold cells
       double: 8,000 more hold cells are 4% of 188,000.
     - high
     - Each class (synthesized logic, port buffers, taps and end caps, ties, spares, clock tree, hold, repair) is counted by cell
       type or by the flow's names and held within 25% of its own budget, which follows from a stated rule (Specification, section
       Area). The total is reported beside the estimate.
     - ``scripts/cell_classes.py`` fails on the top's layout with its hold cells doubled (10,350 against a budget of 4,806) and on
       the partition's with its repair cells doubled (run cell_classes_1). The budgets' rates were set from the first pass's
       layouts, so a pass on those layouts shows only that the rules reproduce them.
   * - P2
     - The clock paths to the two sides of a partition pin differ in wire delay. Cell delay scales by about 1.6 to 2.2 between FF
       and SS and wire delay does not, so equal means at SS would leave about 48 to 53 ps between the sides at FF.
     - high
     - The top's tree was built with a distribution of its own to the four partition pins and the register tree hung on its centre,
       so that both sides share the trunk and have a like mix of cell and wire after it (run nds_top_clock_2, attempts 2 and 3).
       That layout did not route, and the kept tree aims each pin at SS and FF from the partition's own latency. Measured with one
       latency a register (the middle of early and late), the two sides scale alike within a few ps on both trees, and most of the
       first pass's 91.8 and 54.8 ps came from the old check's mix of late launch and early capture latencies (run port_window_1).
     - Flat window at SS and FF on the routed levels: +22.4 and -18.1 ps with the flow's parasitics (run nds_top_clock_2, attempt
       4), and in ``make signoff``.
   * - P3
     - A flat set limited to the ports that sign-off counts at the top would hold only the partitions' registers, and never the top's
       registers behind the partition pins, which gave the -54.8 ps.
     - high
     - The set is taken by timing path, both ends of every path through a partition pin, of the kinds of port that sign-off counts at
       one level (data, reset and scan: 2,183 registers a partition, as sign-off's own count). The check reports each group's count
       and fails on an empty group.
     - ``scripts/check_targets.py`` reports 544 registers at the top and 2,183 in each partition, and fails with u_part2's lines
       taken out (run port_window_1).
   * - P4
     - Judged only at the clock tree stage, the window misses what routing adds to the longest clock branches.
     - medium
     - The flow's estimate at the tree stage is the first judgement (``BLOCK CLOCK`` lines of the tree stage's log), and the flat
       check on the routed, extracted levels in ``make signoff`` is the final one.
     - ``make targets`` in ``make signoff``.
   * - P5
     - Correcting the planned size relaxes the 129,000-cell figure.
     - medium
     - None in the plan's direction. The statement of work gives the cell counts as estimates, ``CHILDREN_PER_CYCLE`` is at its lower
       bound of 2 (trial synthesis: 34,077 cells a partition at three against 31,278 at two, 28,000 planned), and the function is
       not cut. The planned size is corrected class by class and each class is held to its budget (row P1). The README shows the
       estimate beside the measured count with the breakdown.
     - The cell check by class in ``make targets``; the README's target table.

Review of the area recovery plan after release 1.1
--------------------------------------------------

The plan to recover the hold and repair cells of release 1.1 (Specification, section Area targets) was reviewed against the
requirements, the release 1.1 figures and the kit's technology LEF and Liberty. The cases were worked by hand and nothing was run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - A top limit of 30,000 placed cells is missed by the plan's own measures. 36,816 less the hold cells above 1,200 (3,703) and
       the texture cells above 3 a bit (2,450) leaves 30,663 before any clock branch for the port registers, since 6,937 of the
       top's repair cells have no measure.
     - medium
     - The top's limit is 31,000 (173,000 over all levels). The top's repair cells are broken down by net group before the limit is
       written, with a measure for each large group (the router's buffering against neighbours' crosstalk, the fill bus broadcast,
       the AXI4 read data into the line cache).
     - The breakdown of run cell_causes_1; the cell check by class on the recovered layouts of commit 681d24b (runs
       area_main_5 and signoff_release_7): 26,742 placed at the top with 982 hold cells (542 behind ``tex_in``),
       35,409 a partition, 168,378 over all levels. The top's repair budget leaves the texture bus out of its long-net
       term and takes the bus's two planned repeaters a bit (run cell_budget_1): 5,112 cells against 6,529 in the
       clean run signoff_release_9.
   * - R2
     - The plan counted 46,393 cells added by the layout, of which 41,214 hold and repair cells, which leaves no room for the clock
       tree and port buffers. That figure is the placed total less the synthesized count, while the layouts keep only 137,035 of
       the synthesized cells and place 50,421 more.
     - low
     - The inventory is restated from the cell check's classes: hold 16,935, repair 24,279, port buffers 6,087, clock tree 2,818, tie
       and spare 302, with taps and end caps outside the placed count.
     - The cell check's class table of release 1.1 (run area_targets_1), and of the recovered layouts of commit 681d24b
       in the clean ``make signoff`` of run signoff_release_7.
   * - R3
     - A texture bus planned on M6 and M7 cannot run west to east on M7, which is vertical in this kit. All 528 bits need M6 tracks
       (about 34 um of the 101.5 um spine), and M7 is needed by the nets that cross the band.
     - medium
     - The bus takes M6 tracks, with M4 where the line-cache macros leave it free, and M7 stays free for the nets that cross it.
       Each repeater column holds all 528 bits.
     - Global route of the top with the planned bus: in run top_area_2 no overflow and 2 repeaters a bit, with the middle
       stretches on M5 and M6. M6 over the line cache is shared with the macros' own data, and 31 stretches still go round.
       In run signoff_release_7 (commit 681d24b) global routing ends with no overflow (M6 at 32% of its tracks) and 1,056
       texture repeaters, 2 a bit; one middle stretch needed its driver sized up from BUFx12f to BUFx16f after routing
       (321.3 ps against the 320 ps slew limit, run area_main_5).
   * - R4
     - A threshold-voltage step buys under 0.1% of the power at TT (leakage is about 0.4 mW of about 250 mW), and a grant path left
       at 0 ps by it fails once the ECO adds its gate level, with only swaps back that count against the 300-cell limit.
     - medium
     - The step is dropped. The arbiter's region and spare cells are kept out of every recovery step, and the grant path keeps the
       margin that the ECO needs.
     - The ECO stage rerun on the recovered base: setup slack of the grant path and the ECO's frozen figures. Run
       eco_restitch_1 found the provision not yet kept: the base's repairs rebuilt the grant logic, and the ECO added 139
       cells (24 in release 1.1), with the grant path at -276 ps before the stage's own repair and +18.4 ps after it.
       With the grant logic kept from the base's repairs (commit 45c767d), the ECO stage of run signoff_release_7 adds 24
       cells, moves none and reroutes 40 nets, as in release 1.1; its worst path, from the new count register, reads
       -100.4 ps at SS before the stage's repair and +15.3 ps after it (three cells of the patch resized), and sign-off
       reads the ECO partition at +22.7 ps.
