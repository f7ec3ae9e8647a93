Release 1.1: the ECO revision's bench and cell check completed, both revisions at release
==========================================================================================

Release 1.0 (run signoff_release_3) left the ECO revision open on two counts: its cell check failed on the ECO's 24
patch cells, and mutant 105 of the ECO top's draw survived. Commit f7f7fb9 adds the quiet-set part to the ECO bench
(run quiet_set_1), and commit 49c4d2e gives the ECO patch a class in the cell check (run cell_classes_2) and empties
``signoff/pending``. Neither touches the RTL, the constraints or a layout script.

What ran
--------

The clone of run signoff_release_3 was moved to commit 49c4d2e and its build kept. ``make eco-rtl flow-part
flow-top eco`` then ran every layout stage of both levels and the ECO stage again (29 minutes), since the flows'
common scripts had changed after 18f4280 (the final summary line's slack, commit e2a356c). Synthesis was not run
again: its inputs had not changed. The netlists of both levels and of the ECO partition and the partition's Liberty
views are the same files as in release 1.0's hand-off folders, and each GDS differs from release 1.0's only in the
structures' time stamps (1,500 bytes in the partition's file and 1,746 in the top's, of the same sizes). The ECO
stage reported the same figures: 24 cells added, 0 moved, 5 removed, 8 spares used.

Sign-off runs at commit 49c4d2e on that build, at most three side by side, each release run in a folder of its own:

.. code-block:: text

   SIGNOFF PASS nds_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults        (whole run)
   SIGNOFF PASS nds_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults        (--release)
   SIGNOFF PASS nds_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (--release)
   SIGNOFF FAIL nds_top (not signed off): 28 passed; failed: levels, record; ...                 (--release, first)
   SIGNOFF PASS nds_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults         (--release)
   SIGNOFF PASS nds_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (whole run, again)
   SIGNOFF PASS nds_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults             (--release, again)
   targets: 7 passed, 0 failed                                                                  (make targets)
   targets: 7 passed, 0 failed                                                                  (make targets-eco)
   TARGET cells PASS: 187532 placed cells (4 x 37679 + 36816) ...; every class within 25% of its budget
   PASS nds_part scan shift: 24 chains, longest 357 flops, 970 cycles                           (make scan-sim-eco)
   PASS nds_top scan shift: 104 chains, longest 504 flops, 1264 cycles
   Verdict: EQUIVALENT                                                                          (make equiv-part-eco)
   XCHECK PASS: no control output unknown in 400 cycles after reset                             (make xcheck)
   XCHECK PASS: no control output unknown in 400 cycles after reset                             (make xcheck-eco)

The two four-state checks ran last, with the clone moved to commit a4b831d, which adds ``xcheck-eco``; the RTL is
the same.

What failed on the way
----------------------

The base top's first release run failed its levels check: ``nds_part: no run of its own has judged this GDS``. The
layout stages had written the partition's GDS again (new time stamps), and the partition's whole run in sign-off's
own folder was still release 1.0's, which had judged the earlier file. The partition's release run had judged the new
file, but the top reads the partition's run from sign-off's own folder. The record check then failed on the top's
power, 50.1 mW against 245.2 mW recorded, because the partitions' power is added only when the levels check finds
their runs. The partition's whole run was made again in sign-off's own folder, and the top's release run again beside
it; the top reads the partition's report only at its end.

Results
-------

Slack, power, IR drop, coverage and the ECO's frozen figures are those of run signoff_release_3 to the reports'
resolution (its tables hold them). The mutant draws:

- ECO top (``nds_top_eco``, release run): 30 of 30, and 19 of 20 in control. Mutant 105 is caught now; the one
  survivor is the fill-found flag of ``u_part0`` (93), argued in the Specification, section Verification.
- ECO partition: 28 of 30 and 20 of 20 with the partition bench, 18 of 20 in control at a release, as in
  release 1.0.
- Base top: 30 of 30 and 19 of 20 (release run), as in release 1.0.

The ECO revision's flat timing and window (``make targets-eco``) read the ECO partition's new whole run and the ECO
top's whole run of release 1.0, whose parasitics come from the same layout: functional setup +27.2 ps at SS and
hold +4.9 ps at FF, shift setup +4.17 ns; window +21.3 ps at SS and -18.8 ps at FF over 9,288 registers. The base's
(``make targets``): +29.4 ps and +4.9 ps, window +21.4 ps and -18.8 ps over 9,276 registers.

``make ci`` passed all seven steps in a fresh clone of commit a4b831d with an empty home folder, in 29.5 minutes
beside three sign-off runs. A first try with an emptied environment (``env -i``) failed at synthesis, which reads
the flow installation's path from ``FLOW_HOME``; the machine's environment sets it.

``make handoff`` then wrote both revisions' folders on this build (the top's views were written again, one corner a
session, since the top's layout stamp had changed); the top levels' parasitics and timing reports in them come from
the tops' whole runs in sign-off's own folders, which are release 1.0's.

Not run for release 1.1: a clean ``make signoff`` (so the ECO revision is not yet signed off), the whole runs of both
tops in sign-off's own folders (release 1.0's stand there; their release runs are release 1.1's), and the base
revision's scan shift simulation (``make scan-sim``), whose netlists are release 1.0's, where it passed.
