Release 1.6: clean make signoff of commit c5ceda2 (bench changes)
================================================================

Commit c5ceda2 is release 1.5 (commit 1e6b7a1) with changes to the testbench only: the first edge after every reset
assertion is checked in every run, ERROR is cleared against a new error (run bench_reset_clear_1), and the quiet-set
part of the same-set test stands in the base bench instead of the ECO bench patch (run quiet_set_2). The RTL,
constraints, layout scripts, outlines, locked limits and port budgets are release 1.5's.

What ran
--------

A fresh clone of the repository at commit c5ceda2, an empty build folder, and ``make signoff`` without
``--record``, so that each whole run's record check compares its figures with those in ``runs/signoff.csv``. It
started at 19:45:44 and ended after 3 h 36 min 25 s, exit 0. For its first 21 minutes ``.ci/run`` of the same
commit ran beside it. Release 1.5's run took 102 min 36 s. The stage times of the two runs were not compared,
except that the mutant checks here took 2,997 to 3,865 s at the four configurations.

.. code-block:: text

   SIGNOFF PASS nds_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nds_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nds_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS nds_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ECO cells added 24, moved 0, resized 0, removed 5, spares used 8, nets rerouted 40
   Verdict: EQUIVALENT
   PASS nds_part scan shift: 24 chains, longest 357 flops, 970 cycles                                       (both revisions)
   PASS nds_top scan shift: 104 chains, longest 504 flops, 1264 cycles                                      (both revisions)
   XCHECK PASS: no control output unknown in 400 cycles after reset                                          (both revisions)
   FLAT PASS                                                                                                 (12 sessions)
   TARGET cells PASS: 168446 placed cells (4 x 35409 + 26810) ...; every class within its budget and every limit met
   TARGET cells PASS: 168522 placed cells (4 x 35428 + 26810) ...; every class within its budget and every limit met
   targets: 8 passed, 0 failed                                                                               (both revisions)
   PASS  gatesim      24 of 24 items passed                                                                  (nds_top)

Figures
-------

Every sign-off figure equals release 1.5's (run signoff_release_9) to the digits that ``runs/signoff.csv`` keeps,
and the record check of each whole run passed. Flat timing gives the same worst paths and slacks: base functional
setup +41.2 / +195.6 ps (SS / TT), hold +12.5 / +9.7 / +6.3 ps; ECO functional setup +29.9 / +193.3 ps, hold +12.9 /
+9.7 / +6.4 ps; the port-register window -26.0 / -17.3 / -18.9 ps. The cell check reads top repair ``5112 budget
6529 ( 0.78) PASS``. Coverage is 99.24% and 98.93% (partition), 99.29% and 98.51% (top); mutants are caught at 96.7%
and 100%, control mutants at 100% and 95%, as before.

Not run: a release run (``signoff run --release``) of this commit. CI of the same commit (``.ci/run`` in a fresh
clone, empty home folder) passed 8 of 8 steps in 21 min 0 s beside this run, against 710 s on an idle machine (run
ci_timing_3).
