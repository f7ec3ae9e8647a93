Whole sign-off of the partition after the grid fix
==================================================

``signoff run signoff/nds_part.toml -j 4 --record --out build/signoff/part_full3`` on the partition rebuilt at
commit 0c4f8eb (the tag macros' own grid of commit d3955ca and outputs sized for 6 fF), bench of commit ad55647,
31 minutes. It gave SIGNOFF PASS. The run before it (``part_full2``, same layout) failed only on the pending rows
for ``ir`` and ``record``, which were still listed; they were removed and the whole run repeated.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  lvs          7 of 7 items passed, 202 s
   PASS  crossings    2 of 2 items passed, 238 s
   PASS  grid         7 of 7 items passed, 304 s
   PASS  electrical   13 of 13 items passed, 450 s
   PASS  parasitics   3 of 3 items passed, 450 s
   PASS  slack        36 of 36 items passed, 451 s
   PASS  corners      11 of 11 items passed, 451 s
   PASS  placement    4 of 4 items passed, 785 s
   PASS  rtl          6 of 6 items passed, 917 s
   PASS  power        3 of 3 items passed, 1122 s
   PASS  exceptions   3 of 3 items passed, 1161 s
   PASS  clocks       10 of 10 items passed, 1161 s
   PASS  constrained  19 of 19 items passed, 1161 s
   PASS  sdc          20 of 20 items passed, 1162 s
   PASS  routing      6 of 6 items passed, 1234 s
   PASS  bench        15 of 15 items passed, 1238 s
   PASS  macros       11 of 11 items passed, 1242 s
   PASS  ir           2 of 2 items passed, 1305 s
   PASS  coverage     3 of 3 items passed, 1328 s
   PASS  gatesim      24 of 24 items passed, 1530 s
   PASS  drc          3 of 3 items passed, 1772 s
   PASS  mutants      2 of 2 items passed, 1868 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nds_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``part_full`` (commit 32cf71b)
     - ``part_full3``
   * - static drop
     - 1.56%
     - 0.48%
   * - setup slack, functional, SS
     - +13.8 ps
     - +28.8 ps
   * - hold slack, functional, FF
     - +6.5 ps
     - +4.9 ps
   * - mutants, all and control
     - 25 of 30, 16 of 20
     - 26 of 30, 18 of 20
   * - die
     - 177.984 um x 155.52 um
     - 176.256 um x 155.52 um
   * - placed cells, utilisation
     - 37,918, 56.6%
     - 37,660, 57.0%
   * - power at the workload (TT)
     - 48.7 mW
     - 48.8 mW

``runs/signoff.csv`` holds the run's main figures, written by the sign-off command with ``--record``.
