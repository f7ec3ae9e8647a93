CI step times after the area recovery
=====================================

``.ci/run`` ran in a fresh clone of commit 7e728b2 with an empty home folder, at a lower priority (``nice -n 10``), while
two top sign-off runs (``-j 4`` each) of a clean ``make signoff`` went on beside it. It started at 22:43:43 and ended at
23:03:53, 20 min 10 s with the package step:

.. code-block:: text

   pass model-test (2 s)
   pass signoff-ci (812 s)
   pass sim-idle (131 s)
   pass synth (61 s)
   pass flow-place-part (23 s)
   pass flow-check (9 s)
   pass equiv-place (22 s)
   pass signoff-early (142 s)
   ci: 8 passed, 0 failed

The sign-off step (bench, coverage and the top's mutants) is two thirds of the total. CI's own run of commit e8698a5
passed in 1,093 s (18 min 13 s).

Not done
--------

- Step times on an otherwise idle machine of this project: the machine ran sign-off beside every CI run made here.
