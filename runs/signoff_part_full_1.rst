First whole sign-off of the partition
=====================================

``signoff run signoff/nds_part.toml -j 4 --out build/signoff/part_full`` on the routed partition of run
``nds_part_final_1`` (RTL and layout scripts of commit 32cf71b, bench of commit 9e1a13e), 35 minutes. Every item of
every check passed except those below; each other check reported FAIL only on its own row in the pending list
("nothing fails under the pending row ... remove the row"), and those rows now name the top alone.

.. code-block:: text

   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 1.2671 % (at most 0.8), 8.87 mV at u_node_cache.g_way[1].u_tag.u_macro (55.507, 137.328)
           fail drop/VSS: 1.5643 % (at most 0.8), 10.9 mV at u_node_cache.g_way[0].u_tag.u_macro (41.011, 137.328)
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL nds_part (not signed off)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, functional, SS / TT / FF
     - +13.8 / +97.0 / +142.7 ps
   * - hold slack, functional, SS / TT / FF
     - +17.2 / +12.7 / +6.5 ps
   * - setup slack, shift, SS
     - +6.22 ns
   * - clock latency, skew, port-register skew, clock-pin slew (TT)
     - 238 ps, 31.9 ps, 14.4 ps, 29.5 ps
   * - synthesized cells, registers, placed cells
     - 31,301, 8,553, 37,918
   * - die, utilisation
     - 177.984 um x 155.52 um, 56.6%
   * - wire, vias, router violations, DRC violations
     - 403,429 um, 406,150, 0, 0
   * - power at the workload (TT), of it macros
     - 48.7 mW, 37.4 mW
   * - line and branch coverage (partition)
     - 99.2%, 98.9%
   * - static drop
     - 1.56% (VSS), limit 0.8%

The drop is worst at the two tag macros, which stand at the north end of the channel between the data columns.
Their fix is the next layout run. The mutant draw over the partition's modules left survivors in the unpacker's
rounding, the fill node register, ``evt_replay`` (which no counter reads at the top) and the held-way lookup; they
need better bench cases. No run has been recorded with ``--record`` yet.
