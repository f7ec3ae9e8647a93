Mutant draws with the partition bench
=====================================

Sign-off's mutant check left three survivors in the partition's draw and one in the top's. Two of the partition's
were the fill-found flags of the node cache stuck at 1, which change only a fill that matches no decoding entry. The
top never sends one, but the Partition interface allows it, so the partition bench ``nds_part_tb`` sends them, after
an invalidate and while the set's lines are decoding, and its checker takes data only from a block sent for the node's
own miss since the last invalidate. Sign-off runs it as an extra bench of the partition (``signoff/nds_part.toml``).

Before the bench, scratch copies of ``rtl/`` with each fault in by hand showed what it catches. The two flags fail
all three of its runs, on its own checks, with the RTL's assertions off (``verilator --no-assert``):

.. code-block:: text

   ERROR edge 206: node 0011441 answered with data, but no block was sent for a miss of it since the last invalidate or reset
   ERROR edge 847: node 231ca8a: error response, expected data

Draw 8, ``node_q`` bit 20 inverted in its next value, passes all three, as it must under the interface (Specification,
section Verification).

Commands, each with its own ``--out`` under ``/var/cache/coquina-nds/bench_h``:

.. code-block:: text

   signoff run signoff/nds_part.toml --only mutants -j 2 --out .../part_mut0                       (before)
   signoff run signoff/nds_top.toml --only mutants -j 2 --out .../top_mut0                         (before)
   signoff run signoff/nds_part.toml --only design,bench,coverage,mutants -j 2 --out .../part_mut3 (after)
   signoff run signoff/nds_top.toml --only design,bench,coverage,mutants -j 2 --out .../top_mut3   (after)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit bc4dfe6)
     - After (commit 1ac3667)
   * - Partition mutants, all
     - 29 of 30, survivor 8
     - 29 of 30, survivor 8 (``nds_fill_rx`` ``node_q`` bit 20)
   * - Partition mutants, control
     - 18 of 20, survivors 93 and 109
     - 20 of 20, 93 and 109 caught by ``nds_part_tb.test=dropped_fill``
   * - Top mutants, all
     - 30 of 30
     - 30 of 30
   * - Top mutants, control
     - 19 of 20, survivor 93
     - 19 of 20, survivor 93 (``u_part0`` ``fill_found`` stuck at 1)
   * - Partition lines and branches
     - 99.2% and 98.9%
     - 99.2% (520 of 524) and 98.9% (185 of 187)
   * - Top lines and branches
     - 99.3% and 98.5%
     - 99.3% (985 of 992) and 98.5% (398 of 404)

At a release only the design's own bench counts, and sign-off notes the partition's control draw at 90.0% (18 of 20)
by that bench alone. Both remaining survivors change no output under the interfaces as specified; the reasons are in
the Specification, section Verification. The before runs predate the bench changes of this work (exit status, run
list and ``arb_base``), and the first after run failed to build the bench (a fork split from its join by the
simulator's coverage build), which commit 1ac3667 fixed.

The partition's gate-level check with the new run list (``signoff run signoff/nds_part.toml --only gatesim -j 2``,
folder ``part_gatesim``) passes all eleven runs on the synthesized and the final netlist from four starts each, 22 of
22 items. The top's gate-level check was not run with it.
