Quiet-set test in the base bench
================================

The quiet-set part of the same-set test (``quiet_no_line``, run quiet_set_1) was added to the ECO bench only, as part
of the ECO bench patch. Nothing in the base bench checked directly that a read of a set leaves a reader parked there
with no line asleep. The rule is the same under both arbiter rules, so the part now stands in the base bench
(``tb/nds_tb.sv``), unchanged, and the ECO bench patch no longer adds it. The ECO bench inherits it from the base.

Bad inputs
----------

The mutant of run quiet_set_1 was written into scratch worktrees of the base RTL: in ``nds_pend_table``'s wake match
the term ``free_replay & entry_valid[i] & !entry_ready[i] & !entry_busy[i] & ...`` has ``free_replay`` replaced by
``free_replay | (i == 5)`` (entry 5) or by ``1'b1`` (every entry), in all four partitions. Each run is ``make sim``
of ``same_set`` with ``+verilator+seed+1 +verilator+rand+reset+1``, as in sign-off's mutant runs.

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - Result
   * - base bench before this change
     - entry 5 mutant
     - ``BENCH PASS``: the mutant survives
   * - base bench with the quiet-set part
     - entry 5 mutant
     - ``BENCH FAIL (1 errors)`` at entry 5
   * - base bench with the quiet-set part
     - every-entry mutant
     - ``BENCH FAIL (13 errors)``, entries 2 to 14
   * - base bench with the quiet-set part
     - design
     - ``BENCH PASS``

.. code-block:: text

   ERROR edge 9803: quiet set, entry 5: CNT_REPLAYS went from 752 to 756 with no block written and no replay answered
   SUMMARY test same_set seed 1 edges 17849 reads 2731 responses 2731 errors 4 AR 672
   BENCH FAIL (1 errors)

Run quiet_set_1 saw the base bench catch the mutant of ``u_part2`` alone in its no-line rounds. With the mutant in
all four partitions and this seed, those rounds did not catch it, and only the quiet-set part did.

Results on the committed design
-------------------------------

- ``make signoff-ci``: partition bench 14 of 14 items, coverage 99.24% of lines and 98.93% of branches; top bench 14
  of 14, coverage 99.29% and 98.51%, mutants 100% and 95% in control (survivor 94, as before).
- ``make eco-rtl`` applies the shortened ECO bench patch, whose bench calls the part once, and
  ``signoff run --only lock,design,bench,coverage`` of ``nds_part_eco`` and ``nds_top_eco`` passes: bench 15 of 15
  items at each, coverage 99.25% and 98.95% for the partition, 99.30% and 98.53% for the top.
- Gate-level simulation of the changed bench was not run here.
