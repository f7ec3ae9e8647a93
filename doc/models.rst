Protocol models
===============

The miss and fill protocol and the partition pipeline were model-checked
before their RTL, with two Murphi models run by the Rumur checker. A third,
transaction-level model in Python predicts hits, misses, AXI reads and the
counters for a request sequence, for the testbench and for the plan's figures.
Every model is kept at the smallest size at which requests still collide.

``make model`` builds each Murphi model with ``rumur``, compiles the generated
C with ``-O2 -mcx16`` and runs it with two threads and a five-minute limit. A
run passes only when the checker prints ``No error found``. ``make -C
model/murphi counterexamples`` builds the rule variants listed below and
passes only when each one fails with its expected error. Fields that no state
uses (a free tracker entry, an empty stage, a free pending entry) are
undefined, so that they do not multiply the states.

Message model
-------------

``model/murphi/nds_protocol.m`` follows the messages between the
partitions and the top. A partition looks up a node, parks its reader on a
decoding line and sends a miss. The top's miss arbiter takes one miss at a
time from any partition and either finds the block in the line cache, merges
the partition into a tracker entry, or allocates an entry and reads the block
over AXI. R beats of different entries come in any order, and either beat can
carry an error. The fill bus sends a block as two beats to the partitions in
its mask, and the partition writes the line and wakes its parked readers. The
invalidate sequence (hold, idle, clear) runs at any time. A valid line in a
partition can be evicted at any time, which stands for the other traffic of
its set.

A message that the receiving state does not expect stops the run with an
error: beat 1 without beat 0, beat 0 while a block is half received, beat 1
of another node, or a block for a node with no decoding line. The model also
checks these properties:

- Ownership. A partition holds at most one line (decoding or valid) for a
  node, one tracker entry is in flight per compressed line, and every
  partition in a mask has a decoding line for the node until the block is
  sent.
- Data. A reader gets the block of its own node or an error, a valid
  compressed line holds both beats of its own block, and a block read from
  the line cache holds two beats of one node.
- Order. The beats reach a partition in order with the same node and error
  flag, and every decoding line has its miss in the miss buffer, at the
  arbiter, in a mask or on the fill bus.
- Deadlock. The readers can stop at any point, after which no request,
  eviction or invalidate is started. Every state reached after that must
  drain until every reader is answered, and a state with no rule enabled
  short of that is a deadlock.

.. list-table:: Message model sizes
   :header-rows: 1

   * - item
     - design
     - model
   * - partitions
     - 4
     - 2
   * - open requests per reader port
     - many
     - 1
   * - nodes
     - 2\ :sup:`26`
     - 3 (nodes 0 and 1 share a line, node 2 has its own)
   * - node cache
     - 64 sets x 2 ways
     - 2 sets, 2 ways for the shared set, 1 way for node 2
   * - tracker entries
     - 16
     - 2
   * - miss buffer
     - 4
     - 3
   * - line-cache hits waiting for the fill bus
     - not stated
     - 2

The model leaves out timing (the fill bus rate, one block every two cycles,
and latencies), the stray beat, reset, CTRL.ENABLE and the data path of the
unpacker. A block is the node number, so data is checked by node and not by
content. Two readers of one partition on one node are left out of this model
because a second open request per port took the run past five minutes; the
pipeline model covers them.

Pipeline model
--------------

``model/murphi/nds_pipeline.m`` is one partition, one rule firing per clock
cycle. The inputs of a cycle are a new request, ``miss_ready``, a fill from
the top (a node whose miss the top has taken, with or without error) and
``rsp_ready``. The state is the request register, stages A, B and C, the
valid, decoding and LRU flags, the tag and data macros, the decoding table,
the pending table with its age matrix, the miss buffer and the response
queue. Stage B reads the macros and stage C resolves with the flags as they
stand in its cycle, so every hazard between a write in B and a lookup in C is
present. Only the stalls and bypasses of the RTL are modelled: the slot
reservation at A, the decoding-table match in C, the allocation of a line,
parking with no line, and the wake in the cycle that the write is in B, an
entry parking in that cycle included.

The RTL adds one rule to the plan, the held line, which the model follows as
built in the node cache and the pending table. A line is held while a reader
parked on it has been woken and has not yet gone through C, which is while
its entry is ready or its replay is in B or C. An access that misses in C
takes the LRU way, or the other way when the LRU way is decoding or held, and
parks with no line when both ways are decoding or held. An entry parked with
no line is woken by a write to its set or by a replay in its set that
responds, because that replay may have released the last hold. Without the
rule a replay of another node can take a line that was filled a cycle
earlier, before its own readers replay, and with enough readers this repeats
for ever.

Rumur checks a liveness property only in the weak sense that from every
reachable state some path still leads to a state where it holds. With a top
that answers at any time and with either response, such a path always
exists, because the top can wait until one woken reader has replayed or can
fail the fill. The livelock therefore needs a second setting of the top
(``FIXED_TOP``), in which every miss is taken at once, every fill comes
exactly two cycles after its miss without an error and every response is
taken at once. After the reader stops, the model is then deterministic, so a
request that is not answered is not answered on any path.

The model checks that no response is lost or duplicated (a response must
carry an open tag, and once the reader stops every open tag must still be
answered), that a response carries its own node, that no two ways hold one
node, that the decoding flags agree with the decoding table, and that none of
the queues overflows. The revised arbiter is run with a check that a waiting
replay is passed over by at most the limit of new-read grants.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - item
     - design
     - model
   * - sets x ways
     - 64 x 2
     - 1 x 2, three nodes in the set
   * - pending table
     - 16
     - 3
   * - decoding table
     - 16
     - 2 (every way of the set)
   * - miss buffer
     - 4
     - 2
   * - response queue
     - 4 or 5
     - 2
   * - reader tags open at once
     - 256
     - 3
   * - replay limit of the revised rule
     - 8 (4-bit count)
     - 1 (2-bit count)
   * - unpacker
     - 3 or 4 cycles
     - 1 cycle, one block every two cycles
   * - fixed top (``FIXED_TOP`` runs)
     - AXI latency
     - fill two cycles after the miss, four reader tags, pending table 4

The replay limit is scaled to one grant because the pending table of three
entries holds at most two new reads in B and C besides the waiting replay,
so a limit of two could not be reached. The model leaves out the second
request buffer entry of the reader port, the timing of the top (but for the
fixed latency of the ``FIXED_TOP`` runs), the invalidate hold and
CTRL.ENABLE.

Run results
-----------

The figures are from ``make -C model/murphi`` on this checkout with the
held-line rule in the pipeline model, two threads each.

.. list-table:: Runs of the design
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - message model
     - 6,040,820
     - 37,628,244
     - 189 s
   * - pipeline, base arbiter
     - 861,096
     - 6,171,972
     - 282 s
   * - pipeline, revised arbiter
     - 849,672
     - 6,086,676
     - 255 s
   * - pipeline, revised arbiter as the interface states it (``pipeline_revised_final``: the count also clears while no replay
       is ready)
     - 849,672
     - not read
     - 265 s
   * - pipeline, fixed top (``pipeline_fixed_top``)
     - 140,976
     - 306,159
     - 57 s

Most of each pipeline run is the check that every open tag is answered,
which Rumur does on one thread after the states are explored (the base
arbiter's states are explored in 74 s). The base-arbiter run is within 20 s
of the five-minute limit, so any growth of the pipeline model will need a
smaller size or a longer limit.

Findings
--------

We first ran both models on the plan without its last fixes, and then the
pipeline model without each half of the held-line rule. Each counterexample
is kept as a rule switch in the model, and the counterexample target runs
it.

.. list-table:: Counterexamples
   :header-rows: 1

   * - variant
     - rule changed
     - what the checker reports
   * - ``protocol_merge_frozen``
     - a miss merges into any entry in flight
     - a decoding line with no miss anywhere: the merge came after the
       block was sent
   * - ``protocol_hit_overwritten``
     - a queued line-cache hit does not hold its set
     - the fill bus reads a line holding beats of two nodes
   * - ``protocol_valid_during_fill``
     - the line's valid flag stays set until the new block is written
     - a valid line holding a beat of another node
   * - ``pipeline_replay_slot``
     - a replay needs a free pending entry
     - open requests never answered with the pending table full
   * - ``pipeline_error_entry``
     - an error fill keeps its decoding-table entry
     - the decoding table fills up with entries of lines that are no longer
       decoding (at full size a later read of the node parks on the stale
       entry and sends no miss)
   * - ``pipeline_late_wake``
     - a write does not wake an entry parking in its cycle
     - with two reader tags, a read that parks on the line in the cycle of
       its error fill is never woken and never answered
   * - ``pipeline_base_starves``
     - base arbiter held to the revised bound
     - a replay passed over by more new reads than the limit
   * - ``pipeline_livelock``
     - no held lines (fixed top, four reader tags)
     - four reads of three nodes never answered: each filled line is taken
       by a replay of another node before its own readers replay
   * - ``pipeline_release_wake``
     - held lines, but a responding replay wakes nobody (fixed top)
     - a read that found both ways held parks with no line, both replays
       respond, and no write is left to wake it

The figures below are from ``make -C model/murphi counterexamples`` on
this checkout, which passed. Every variant failed with its expected error.
The trace length counts the start state.

.. list-table:: Counterexample runs
   :header-rows: 1

   * - variant
     - states
     - time
     - trace steps
   * - ``protocol_merge_frozen``
     - 1,519
     - 0 s
     - 12
   * - ``protocol_hit_overwritten``
     - 10,765
     - 0 s
     - 18
   * - ``protocol_valid_during_fill``
     - 2,894
     - 0 s
     - 14
   * - ``pipeline_replay_slot``
     - 487,356
     - 208 s
     - 29
   * - ``pipeline_error_entry``
     - 7,104
     - 0 s
     - 12
   * - ``pipeline_late_wake``
     - 79,236
     - 19 s
     - 42
   * - ``pipeline_base_starves``
     - 4,171
     - 0 s
     - 10
   * - ``pipeline_livelock``
     - 244,968
     - 131 s
     - 14
   * - ``pipeline_release_wake``
     - 36,718
     - 11 s
     - 30

A liveness trace ends at the first state from which no path answers every
request, so it does not show the loop itself. We followed the livelock
state forward by hand with a copy of the model started in it, which is not
kept in the repository.

The late-wake variant is the plan's own bypass switched off to show that it
is needed. At the size of the design runs (three reader tags) it found no
verdict within five minutes, so it is run with two reader tags, which is
enough for one read to be parked on a line while a second read of the node
arrives in the write's cycle. At this size a lost wake can also be rescued by
a later write to the same way, so the trace ends with the reader stopped.

The livelock variant is the plan without held lines. In trial runs outside
the counterexample target, three reader tags gave no counterexample at fixed
fill latencies of one to four cycles, and four nodes with four tags did not
finish within five minutes. The livelock needs a fourth tag, so that two reads of one node and one read of each of two
other nodes are parked at once, and a pending table of four. The trace ends
in a loop of 22 cycles in which the lines of all three nodes are filled in
turn, and in each turn a replay of another node, granted ahead of the
woken readers, takes the way just written. The design at the same size
(``pipeline_fixed_top``) has no such loop. The release-wake variant shows
that holding lines alone would turn the livelock into a deadlock.

The ``pipeline_base_starves`` row is the base rule's documented behaviour
and not a fault. It
shows that the bound check can fail, and it gives the sequence for the ECO
testbench.

Decisions
---------

The models needed these rules, which the specification must state:

- The tracker mask freezes when beat 0 is committed and stays frozen until
  the entry closes, which is after beat 1 and after the line is written. A
  miss for that node waits at the arbiter and then looks up the line cache
  again. A merge after beat 1 is as harmful as one between the beats,
  because the partition would never get the block.
- A burst's beat 0 goes onto the fill bus only once both beats and their
  responses are known, so that ``fill_error`` is the same on both beats. On
  the forwarded path this means the sender must have seen beat 1's response
  when it registers beat 0.
- Allocating a tracker entry clears the valid flag of its compressed line at
  once, before the first beat is written.
- A line-cache hit that waits for the fill bus keeps its set busy: a miss for
  another node of that set waits as it does for a node in flight, because
  the hit's block is read from the macros only when it is sent.
- An error replay is granted at A like any replay, takes a response-queue
  credit and no bank access, and counts as ``evt_replay``. It frees its
  pending entry in C.
- The response-queue credit taken at A is returned in C when the access
  parks. A miss-buffer slot is reserved for replays as for new reads,
  because a replay can miss again.
- The revised rule counts new-read grants made while a replay is ready. A
  replay grant resets the count, and write grants and idle cycles do not.
  The replay wins when the count has reached the limit.
- With the base rule a replay waits only as long as the pending table lets
  new reads in: the reservation at A counts new reads in B and C, so a small
  table throttles new reads and the replay gets the bank.
- The victim is the LRU way (or the other way when it is decoding or held),
  even when the other way is invalid. The Python model follows the LRU part
  of this rule. It has no decoding or held lines, because each group of reads
  completes before the next starts.
- A line is held from the wake of a reader parked on it until that reader's
  replay leaves C. A read that finds both ways decoding or held parks with no
  line, and a replay that responds wakes the readers parked with no line in
  its set.

Testbench cases
---------------

Each counterexample becomes a testbench case at the top ports. X and Y are
nodes of one compressed line (Y = X + 256, so also one node-cache set), and
the AXI memory model answers with a chosen delay unless stated.

.. list-table::
   :header-rows: 1

   * - case
     - sequence at the ports
     - expected
   * - merge into a frozen entry
     - ``rd0`` reads X. ``rd1`` reads X at every offset from the cycle of
       X's AR to ten cycles after its last R beat, one run per offset, and
       again with SLVERR on X's first beat.
     - Both ports get X (or ``rsp_error`` in the SLVERR runs). Without an
       error there is one AR for X and ``CNT_LINE_HITS`` is 1 when ``rd1``
       came after beat 0 reached the fill bus. With SLVERR a late ``rd1``
       causes a second AR for X.
   * - hit waiting for the fill bus
     - ``rd1`` reads X and gets it. Then ``rd2`` reads X and ``rd0`` reads Y
       in one cycle, while ``rd3`` keeps the fill bus busy with misses on
       other lines, and the memory returns Y's beat 0 at once.
     - ``rd2`` gets X and ``rd0`` gets Y. Two ARs in all and
       ``CNT_LINE_HITS`` is 1.
   * - hit while the line is refilled
     - ``rd1`` reads X and gets it. ``rd0`` reads Y, and Y's two beats are
       split by a beat of another ID. ``rd2`` reads X between Y's beats.
     - ``rd2`` gets X through a new AR (three in all) and
       ``CNT_LINE_HITS`` is 0.
   * - replays with a full pending table
     - ARREADY low. ``rd0`` reads 16 uncached nodes of 16 sets and then a
       17th. ARREADY high.
     - All 17 get their nodes, and ``CNT_MISSES`` is 17.
   * - read after an error fill
     - ``rd0`` reads X with SLVERR on both beats and gets ``rsp_error``.
       ``rd0`` reads X again and the memory answers OKAY.
     - A second AR for X and ``rd0`` gets X.
   * - parking in the wake cycle
     - ``rd0`` reads X. A second read of X on ``rd0`` at every offset from
       X's first R beat to twelve cycles later, one run per offset, and
       again with SLVERR on both of X's beats.
     - Both reads get X (or ``rsp_error`` in the SLVERR runs), one AR in
       all.
   * - refills in one set
     - J, K and L are nodes of one node-cache set in three different
       compressed lines. ``rd0`` reads L, K, J and J back to back, and the
       memory answers every AR after one fixed delay. The run is repeated
       for a sweep of delays and of gaps between the reads, and with seven
       nodes of one set and sixteen reads.
     - Every read gets its node and the partition reports idle at the end.
   * - read while both ways are held
     - J, K and L as above. ``rd0`` reads J and K, and then L at every
       offset from J's first R beat to twenty cycles after K's last, one run
       per offset.
     - All three get their nodes, three ARs in all.
   * - replay against a stream of hits
     - ``rd0`` reads X, then reads cached nodes every cycle with
       ``rsp_ready`` high until X's response arrives.
     - Base: X returns only after the stream stops. Revised: X returns
       after at most eight new-read grants (runs with eight and nine).

Python model
------------

``model/nds_cache.py`` models four node caches of 64 sets and two ways with
one LRU bit per set, the 256-line direct-mapped line cache, the tracker merge
and the AXI addresses from the active base. Reads are given in groups: the
reads of one group meet in the partitions and the tracker, so misses for one
node from several ports merge and a second read on one port parks and
replays. Each group completes before the next starts, so there is no other
contention. It predicts the responses, the AXI addresses, the fill masks and
the counters (``CNT_HITS`` counts the hits of replays as well).

``python3 -m unittest test_nds_cache`` in ``model/`` runs six checks: miss
then hit, LRU replacement, the line cache shared by the partitions and
replaced by a node of the same line, a tracker merge, an error fill and an
invalidate that takes the new base. All six pass. With the LRU update on a
hit inverted (the hit way stays the victim) the replacement check fails
(``AssertionError: 4 != 3``), so the model's LRU rule is tested.
