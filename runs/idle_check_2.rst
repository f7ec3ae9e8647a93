Idle check in CI
================

The idle check of each partition (``tb/nds_tb_idle.sv``, see run idle_check_1) is a bound check that sign-off's bench
may not take, so it ran in ``make sim`` alone and no automatic run used it. The new target ``make sim-idle`` builds the
top-level bench with the check bound into every ``nds_part``, runs the invalidate test, and fails when the bench fails
or when the run's summary does not show all four checks with at least one idle edge seen. It is a CI step.

.. code-block:: text

   SUMMARY test invalidate seed 1 edges 13388 reads 2513 responses 2513 errors 0 AR 1380
   IDLE 4 partitions: 3000 idle edges checked, 196 holds met a ready port, 1 requests accepted at the last edge the hold allows
   BENCH PASS

It took 2 min 26 s on a loaded machine (the simulator's build is most of it; the run takes 1 s).

Seen failing
------------

The same target with the check left out of the build (``make sim-idle SIM_CHECKS=``): the bench passes, but no
``IDLE`` line is printed, and the target exits 2 on its last step.

.. code-block:: text

   grep -Eq '^IDLE 4 partitions: [1-9][0-9]* idle edges checked' build/bench/idle/run.log
   make: *** [Makefile:76: sim-idle] Error 1

The check's own teeth on a design fault were shown in run idle_check_1.

Not checked
-----------

- Only the invalidate test runs with the check in CI. The reset tests reach the idle logic too, but add build time
  for no idle edge.
