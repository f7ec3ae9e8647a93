Bench of the revised arbiter rule
=================================

The ECO revision changes the bank arbiter: a 4-bit count rises for each new read granted while a replay is ready,
clears when a replay is granted or none is ready, and at eight the oldest ready replay takes the next grant that is
not a fill write. The base bench keeps the base rule in run ``arb_base``. The ECO revision's bench is the patch
``eco/tb/nds_tb_revised_arbiter.patch`` (``patch -p1`` from the repository root), which adds runs ``arb_revised`` and
``arb_bound`` and expects ``held_line`` of ``same_set`` to see X's replay inside the stream of hits. The ECO
revision runs ``arb_revised`` and ``arb_bound`` in place of ``arb_base``.

How the bench measures
----------------------

Readers park on a late node L. Its burst is taken back to back, so the partitions register beat 0 two edges after
R beat 0 (f0) and the write wakes the readers at f8. A stream of hits starts exactly at f8, one read per edge, and
the reads before the wake stop by f4. Every read of the stream is then granted at or after f8, and responses leave a
port in the order of their grants, so the reads answered ahead of a replay are the new reads granted while it was
ready. A port with no stream answers its replay at f12, which confirms the wake at f8.

.. list-table::
   :header-rows: 1

   * - Round
     - Port 0
     - Port 1
     - Port 2
     - Port 3
   * - stream lengths
     - 7 reads
     - 8 reads
     - 9 reads
     - 40 reads
   * - replays, write and stall
     - 40 reads, two readers on L
     - 40 reads, a reader on M too, whose block follows three edges behind
     - 40 reads, ``rd_rsp_ready`` low for 30 edges after the first response
     - no stream
   * - error replays (L's burst fails)
     - 8 reads
     - 9 reads
     - 40 reads, two readers
     - no stream
   * - second replay (patch only)
     - 15 reads, two readers
     - 16 reads, two readers
     - 17 reads, two readers
     - 40 reads, two readers and M, stall after ten responses

``arb_bound`` replays the pipeline model's counterexample for the revised rule's bound under the base arbiter, scaled
from the model's limit of one grant to eight: one reader parks on X, and from f8 nine reads of X itself follow. The
model's trace is written into the bench case.

Model runs
----------

``make -C model/murphi BUILD=/var/cache/coquina-nds/bench_h/model`` with the targets below. The counterexample
variant already stood in the Makefile as ``pipeline_base_starves`` (``CHECK_REPLAY_WAIT`` true, ``REVISED_ARBITER``
false) with its ``.expect`` line, so no second copy was added. ``pipeline_revised`` clears its count only on a replay
grant, and the new design variant ``pipeline_revised_final`` also clears it in a cycle with no replay ready, as the
Interface of nds_top states. Both reach the same states, because the count can be above zero only while the replay it
counted against is still ready.

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
   * - ``pipeline_base_starves``
     - ``invariant "replay passed over at most the limit" failed``, 10 steps in trace, 11,593 states in 1 s
   * - ``pipeline_revised``
     - No error found, 849,672 states, 6,086,676 rules fired in 255 s
   * - ``pipeline_revised_final``
     - No error found, 849,672 states, 6,086,676 rules fired in 265 s

Bench results
-------------

The ECO RTL was the other engineer's ``eco/rtl/nds_bank_arb.patch`` and ``eco/rtl/nds_part.patch`` as they stood
uncommitted in the working tree (md5 ``ec0d70b4`` and ``79cbf7f4``), applied to a copy of ``rtl/``. Every faulty
arbiter below is a scratch copy. Runs are ``make sim`` with the bench files and RTL files pointed at the copies.

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - Result
   * - base
     - base
     - all eleven runs pass; ``arb_base`` orders ``rrrrrrrrrL`` for a stream of nine
   * - base
     - replay granted ahead of a new read
     - ``arb_base`` fails, every replay first
   * - base
     - ECO
     - ``arb_base`` fails as it should (eight reads, then the replay); ``same_set`` fails in ``held_line``; the other nine
       runs pass
   * - patched
     - ECO
     - all twelve runs of the ECO list pass; ``arb_revised`` orders ``rrrrrrrrLr`` for nine, replays after 8 and 16 reads
       for two readers, 8, 16 and 24 with M and a stall, and ``arb_bound`` gives ``rrrrrrrrLr``
   * - patched
     - base
     - ``arb_revised`` fails (17 errors), ``arb_bound`` fails (``replay 0 granted after 9 new reads of the stream,
       expected 8``), ``same_set`` fails (``held_line``)
   * - patched
     - ECO with the replay due at seven
     - ``arb_revised`` and ``arb_bound`` fail
   * - patched
     - ECO with a 3-bit count
     - ``arb_revised`` and ``arb_bound`` fail
   * - patched
     - ECO with the count cleared by a fill write
     - ``arb_revised`` fails (the replay after 9 reads with M's write in the stream); ``arb_bound`` passes
   * - patched
     - ECO with the count cleared while the replay lacks a response slot
     - ``arb_revised`` fails (14 reads before the replay that met the stall); ``arb_bound`` passes
   * - patched
     - ECO with the count never cleared without a replay
     - ``arb_revised`` fails in the RTL's own count assertion, and with assertions off on its own checks (9 and 15 reads)

.. code-block:: text

   ERROR edge 195: bound port 0: replay 0 granted after 9 new reads of the stream, expected 8 (order rrrrrrrrrL)
   ARB bound port 0: stream of 9, replays after 9 new reads (rrrrrrrrrL)
   BENCH FAIL (1 errors)

The patched bench was also built with sign-off's own bench command (from the partition's bench check) against the
ECO RTL, and ``arb_revised``, ``arb_bound``, ``csr`` and ``same_set`` pass there.

Not covered: under the revised rule ``held_line``'s reader Y comes after X has replayed, so the ECO revision's
bench no longer sees a way held while a replay waits behind new reads; only the base bench does. The gate-level and
layout checks of the ECO revision were not run here.
