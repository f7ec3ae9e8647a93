CI step times on an idle machine
================================

``.ci/run`` ran in a fresh clone of commit 1e6b7a1 with an empty home folder, with nothing else running on the
machine (15 cores, 47 GB), right after the clean run signoff_release_9 had ended. It started at 17:02:01 and took
710 s (11 min 50 s) with the package step, whose packages were already installed:

.. code-block:: text

   pass model-test (1 s)
   pass signoff-ci (482 s)
   pass sim-idle (75 s)
   pass synth (37 s)
   pass flow-place-part (14 s)
   pass flow-check (6 s)
   pass equiv-place (14 s)
   pass signoff-early (78 s)
   ci: 8 passed, 0 failed

Beside the clean run of release 1.4 the same steps took 719 s in all on this machine, and 20 min 10 s on an earlier
machine beside two top sign-off runs (run ci_timing_2). On an idle machine the steps keep well within the
20-minute aim, and under that load they took just over it. The sign-off step (bench, coverage and the top's mutants) is two thirds of the total.

Not measured: a run on a machine where the packages must first be fetched.
