Second clean rebuild, cut short with the machine
================================================

``make signoff`` ran in a fresh clone in two parts: the base revision on commit 1f31e09 (both levels to GDS, the
whole sign-off run of each level with ``--record``, the scan shift simulation, the four-state check and flat
timing), then the ECO revision after the clone was brought to commit 55ee3c5. The machine was replaced while the
ECO partition's second sign-off run was at its mutant and DRC checks, so the ECO top's run, the targets of the ECO
revision and the hand-off views never ran. The figures below were read from the run's logs before they were lost
with the machine, and nothing of this run is kept but this record.

.. code-block:: text

   SIGNOFF PASS nds_part: 28 passed
   SIGNOFF PASS nds_top: 29 passed (levels among them, on the partition's run in the default folder)
   PASS nds_part scan shift: 24 chains, longest 357 flops
   PASS nds_top scan shift: 104 chains, longest 504 flops
   XCHECK PASS: no control output unknown in 400 cycles after reset

The base figures (ps; TNS 0 at every level, mode and corner):

.. list-table::
   :header-rows: 1

   * - Level, mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - nds_part, func
     - +28.8
     - +110.5
     - +149.6
     - +18.3
     - +12.8
     - +4.9
   * - nds_top, func
     - +67.1
     - +181.6
     - +240.2
     - +18.8
     - +13.2
     - +9.7
   * - nds_top, shift
     - +4.22 ns
     - +4.46 ns
     - +4.59 ns
     - not kept
     - not kept
     - not kept

The partition's shift setup was +6.22 ns at SS. Its layout was the same as in ``signoff_release_1``, to the picosecond. The top, with its partition pins
aimed at both corners (``nds_top_clock_2``, attempt 4), placed 36,816 cells, drew 1.41% of IR drop and 245.2 mW at
the workload, and clocked its port registers at a mean of 440.6 ps at SS and 266.3 ps at FF. Flat timing gave
+29.4 ps of setup at SS and +4.9 ps of hold at FF in functional mode.

What failed: the ECO partition's first sign-off run failed its bench and gate-level checks, because the patched
bench copy that its configuration reads had not been built (``make eco`` writes only the patched RTL). The
sign-off target of the ECO revision now builds both copies first (``signoff-eco`` depends on ``eco-rtl``), and the
second run had passed every check up to gate-level simulation when the machine was replaced.

Not run: the ECO top's sign-off, ``make targets`` and ``make targets-eco``, ``make handoff`` and the release runs.
