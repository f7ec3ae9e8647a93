Quiet-set test of the ECO bench
==============================

Sign-off's mutant run of the ECO revision's top (run signoff_release_3) left control mutant 105 alive: in
``nds_pend_table``'s wake match, the term ``free_replay & entry_valid[i] & !entry_ready[i] & !entry_busy[i]`` stuck at
1, in the logic of ``u_part2.u_pend_table.wake_match``. The mutated netlist selects it with ``signoff_mutant=105``;
the cell it forces drives bit 5 of the wake match only, so entry 5 of partition 2 is the one affected. With the
mutant, a reader parked with no line wakes whenever any read of its set passes stage C, and not only when a block is
written in the set or a replay there responds.

What the benches saw
--------------------

Each run below builds the top-level bench in the simulator (Verilator 5.046) from the ECO revision's patched RTL and
bench (``make eco-rtl``), with the simulator's assertions off and random initial values, as in sign-off's mutant
runs (``+verilator+seed+1 +verilator+rand+reset+1``). The mutant is written into a copy of the RTL: a copy of
``nds_pend_table`` with the term replaced by ``(i == 5)`` or'd with it (entry 5 only, as the netlist's mutant) or by
1 (every entry), instantiated in ``u_part2`` alone through a copy of ``nds_part``. The copies stay in the scratch
folder of the run and are not part of the project.

.. list-table::
   :header-rows: 1

   * - Bench and RTL
     - Mutant
     - Result
   * - ECO bench before this change, ECO RTL
     - entry 5 of ``u_part2``
     - all twelve runs pass: the mutant survives, as in sign-off
   * - ECO bench before this change, ECO RTL
     - every entry of ``u_part2``
     - all twelve runs pass
   * - base bench, base RTL
     - entry 5 of ``u_part2``
     - ``same_set`` fails (edge 3581: port 2 answers tag 196, which no request in flight carries); the other ten runs
       pass
   * - ECO bench with ``quiet_no_line``, ECO RTL
     - every entry of ``u_part2``
     - ``same_set`` fails for entries 2 to 7 (CNT_REPLAYS moves by 1 while both bursts are held); the other eleven
       runs pass
   * - ECO bench with ``quiet_no_line``, ECO RTL
     - entry 5 of ``u_part2``
     - ``same_set`` fails at entry 5 (edge 9803, CNT_REPLAYS 766 to 767); ``workload`` passes
   * - ECO bench with ``quiet_no_line``, ECO RTL
     - none, assertions on
     - all twelve runs pass

With all initial values 0 instead of random ones, the every-entry mutant fails all twelve runs of the earlier ECO bench
within 50 edges, since every free entry then holds node 0 with no line (the entry-5 mutant was not run so). Sign-off's
runs start from random values, and so do the runs in the table.

The base bench catches the mutant in its no-line rounds: a reader's own replay hits, its entry is freed with no line,
and a later read of the set brings the freed entry back as a replay with a stale tag. Under the revised rule the
earlier reader's replay is granted within the stream of new reads, before the later reader's read, and with the
mutant's early wakes the entry is last parked on a line, so the ECO bench no longer reached that case.

The new part
------------

``quiet_no_line``, run at the end of ``same_set``'s no-line rounds in the ECO bench: on every port at once, nodes A
and B of one set miss and their bursts are held back 600 edges, so both ways decode; k - 2 more reads of A park on
its line and a read of node C of the same set parks with no line, in entry k; CNT_REPLAYS is read, one more read of
A parks on its decoding line, and CNT_REPLAYS is read again. No block has been written and no replay has responded,
so the count must not move. k runs from 2 to 14 (entries 0 and 1 hold the two misses, and the last read needs a free
entry). The bench fails if the bursts are released before the second read of the counter.

The whole ECO bench with ``quiet_no_line`` runs again in sign-off's ECO runs (run signoff_release_4).
