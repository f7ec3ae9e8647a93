Release 1.7: clean make signoff of commit dc1fa81 (bench change)
================================================================

Commit dc1fa81 is release 1.6 (commit c5ceda2) with one change to the testbench: the AXI4-Lite master turns a write
channel's payload to its complement once the channel is taken (run lite_payload_1), and the ECO bench patch carries
the new line numbers. The RTL, constraints, layout scripts, outlines, locked limits and port budgets are release
1.6's.

What ran
--------

A fresh clone of the repository at commit dc1fa81, an empty build folder, and ``make signoff`` without
``--record``, so that each whole run's record check compares its figures with those in ``runs/signoff.csv``. It
ended after 7,858 s (2 h 10 min 58 s), exit 0. For its first 15 minutes ``.ci/run`` of the same commit ran beside it.

The clone stood in a folder with no locked limits beside it, so the lock check was not applicable in these runs, and
each configuration counts one check fewer than in release 1.6. ``signoff run --only lock`` of all four
configurations in the working tree, at the same commit, passed (2, 1, 2 and 1 items).

.. code-block:: text

   SIGNOFF PASS nds_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nds_part_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS nds_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS nds_top_eco: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   ECO cells added 24, moved 0, resized 0, removed 5, spares used 8, nets rerouted 40
   Verdict: EQUIVALENT
   PASS nds_part scan shift: 24 chains, longest 357 flops, 970 cycles                                       (both revisions)
   PASS nds_top scan shift: 104 chains, longest 504 flops, 1264 cycles                                      (both revisions)
   XCHECK PASS: no control output unknown in 400 cycles after reset                                          (both revisions)
   FLAT PASS                                                                                                 (12 sessions)
   TARGET cells PASS: 168446 placed cells (4 x 35409 + 26810) ...; every class within its budget and every limit met
   TARGET cells PASS: 168522 placed cells (4 x 35428 + 26810) ...; every class within its budget and every limit met
   targets: 8 passed, 0 failed                                                                               (both revisions)
   PASS  gatesim      24 of 24 items passed                                                                  (nds_top, both revisions)

Figures
-------

Every sign-off figure equals release 1.6's (run signoff_release_10) to the digits that ``runs/signoff.csv`` keeps,
and the record check of each whole run passed. Flat timing gives the same worst paths and slacks as release 1.6. The
cell check reads top repair ``5112 budget 6529 ( 0.78) PASS``. Coverage is 99.24% and 98.93% (partition), 99.29% and
98.51% (top); mutants are caught at 96.7% and 100%, control mutants at 100% and 95%, as before. The gate-level
simulation ran the changed bench on the routed netlists of both revisions.

CI of the same commit (``.ci/run`` in a fresh clone, empty home folder) passed 8 of 8 steps in 900 s beside this run.

Release runs
------------

From the same build, after the clean run, ``make -k -j 2 signoff-base signoff-eco SIGNOFF_FLAGS=--release`` (5,773 s,
96 min 13 s, exit 0). Each whole run is a release run, and each record check compares the figures with
``runs/signoff.csv``. The lock check is not applicable here for the same reason as above.

.. code-block:: text

   SIGNOFF PASS nds_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nds_part_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS nds_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS nds_top_eco: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
