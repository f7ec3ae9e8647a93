Top clock distribution to the partition pins
============================================

Four runs of the top's clock tree stage, from the placed top of commit bc4dfe6 (the same placement as run signoff_release_1),
aimed at the port-register window across the partition boundary and at the hold cells that the tree's depth brings. The
partition's own latency behind its ports now comes from the session of each of its timing views
(``nds_part_clock_slow.txt``: 2,180 registers, 228.4 ps; ``nds_part_clock_fast.txt``: 143.7 ps), and the top's tree aims each
partition pin at SS and FF from it.

Attempts 1 to 3 took the partitions' clock pins off the clock before the tree was built, so that the builder timed the top's
registers alone (282.7 ps at SS and 175.1 ps at FF as built, against 468.3 and 282.7 ps with the partitions as sinks), and fed
the four pins from a distribution of their own: a root buffer at the clock port, a centre buffer between the four pins, a branch
buffer for each column and a buffer at each pin, with the same stages and wire to every pin.

- Attempt 1 hung the register tree on the port and delayed it by buffer stages at its root until the partitions' registers met
  the top's. It took seven stages.
- Attempt 2 hung the register tree on the centre buffer through a feed buffer and about 180 um of wire back to its root, so that
  both sides share the trunk and have a like mix of cell and wire delay after it. The partitions' side then took two stages.
- Attempt 3 was attempt 2 aimed 10 ps later on the partitions' side, to see whether the output hold cells of the reader ports
  moved with it.
- Attempt 4 went back to the tree of run signoff_release_1, with the partitions as sinks of the builder. Each pin's buffer is now
  aimed at both corners from the partition's own latency, instead of at SS from a fixed 250 ps, and may take its clock from a
  tree net up to 120 um away instead of 60 um.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Pins, SS / FF (ps)
     - Partitions' registers, SS / FF
     - Top's registers, SS / FF
     - Hold cells after the tree stage
     - Global route
   * - signoff_release_1
     - 225.4 to 263.4 / not read
     - not read
     - 468.2 / not read
     - 3,118
     - routed (1 track over, then clear)
   * - 1
     - 223.3 to 223.9 / 148.8 to 149.4
     - 452.1 / 292.8
     - 463.2 / 281.8
     - 2,706
     - failed, 3,925 tracks over (GRT-0232)
   * - 2
     - 258.6 to 258.8 / 168.0 to 168.1
     - 487.1 / 311.8
     - 495.3 / 326.6
     - 3,197
     - failed, 3,925 tracks over
   * - 3
     - same structure
     - 511.5 / 325.9
     - 495.4 / 326.6
     - 3,166
     - failed, 3,925 tracks over
   * - 4
     - 230.8 to 238.8 / 145.0 to 149.8
     - within 10.5 ps of the top's at the worse corner, each pin
     - 468.6 / 282.7 (as built)
     - 3,107
     - routed (1 track over, then clear), 0 violations after detailed routing

The figures are the flow's own estimates at the tree stage (Steiner wires, clock wires at M5's resistance), from the ``TREE`` and
``BLOCK CLOCK`` lines of ``cts.log``.

Why attempts 1 to 3 failed
--------------------------

Global routing overflowed in the band of six rows between the partitions and the north and south edges, where the reader ports'
3,239 port buffers stand. The three runs ended at exactly the same overflow, whatever the gap between the two sides, and in each
the tree stage left 262 hold cells in that band (155 with the partitions as sinks), all on the way to reader output ports. The
partitions' pins reached only about 220 to 260 ps at SS through the distribution (about 370 um of wire from the port to the far
pins), so the register tree had to be delayed back to the depth that it had before, and the hold cells at the ports, which follow
the depth through the 5% derates, did not fall. Attempt 1's 2,706 hold cells at the tree stage were the fewest, but the design
did not route. We did not find why the register-only tree puts more hold cells on the reader outputs at the same depth.

What stays
----------

Attempt 4 is kept. Its four pins arrive within 8 ps of each other at SS and 5 ps at FF (u_part1 had been 38 ps behind the
others), and every partition's registers are within 10.5 ps of the top's at the worse corner by the flow's estimate. The
distribution of attempts 1 to 3 is not kept. A shorter tree still needs a faster way to the far partition pins, or a shorter
partition tree: the partition's 228 ps behind its pin and about 220 ps to reach the pins set a floor near 450 ps at SS.

Attempt 4 through GDS
---------------------

The top of attempt 4 was routed in detail with no violation, and ``make flat-timing`` and ``scripts/check_targets.py`` ran on it
with the flow's own parasitics (sign-off's were not yet extracted): flat setup +19.8 ps at SS, hold +7.1 ps at FF, and every target
passes. The window:

.. code-block:: text

   PORTS slow top       544 registers, mean  448.4 ps (+2.2), 433.8 to 460.4 ps, farthest +14.2 ps (u_fill_bus.fill_data[178]$_DFF_P_)
   PORTS slow u_part1  2183 registers, mean  444.5 ps (-1.7), 433.6 to 460.6 ps, farthest +14.4 ps (u_part1/u_unpack.node_bounds[185]$_DFFE_PP_)
   TARGET port_clock_slow PASS: slow: farthest register +22.4 ps from the mean of 446.2 ps (u_part2/u_unpack.node_bounds[185]$_DFFE_PP_), limit 47.15 ps
   TARGET port_clock_fast PASS: fast: farthest register -18.1 ps from the mean of 278.5 ps (u_miss_arb.miss_ready[3]$_SDFF_PP0_), limit 47.15 ps

Against run port_window_1 on the release layouts (+36.0 ps at SS, -18.9 ps at FF), u_part1's registers moved from 20 ps behind the
other partitions to within 1 ps of them. The top placed 36,786 cells (36,977 before), 4,903 of them hold cells.
