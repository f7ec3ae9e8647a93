First clock tree of the top
===========================

The top went through its floorplan and placement again with the routed partition's abstract and its three timing
views (``build/flow/nds_part/nds_part.lef`` and ``nds_part_{slow,typical,fast}.lib``), on the top netlist of the
package change, then through the shared clock tree stage. It stopped there: the global-route gate of the next
stage (setup within 20 ps) cannot be met, and detailed routing was not started.

.. code-block:: text

   FLOORPLAN outline 368.496 x 411.480 um, partitions 177.984 x 155.520 um, channel 8.208 um
   LEGALIZED wns -195.2 ps, tns -1496.1 ps
   PLACED wns 38.1 ps, tns 0.0 ps, cells 21783, cell area 3119.0 um2, utilization 79.22% (79.46% with taps), SLVT 3.0% of cells

Partitions on the tree builder's own balance
--------------------------------------------

With the partitions left on the tree as sinks with the insertion delay of their views, the builder delayed the
top's 4,000 registers to 536 ps (a chain of 13 buffer levels) and clocked the partition pins at 130 to 180 ps
at the fast corner. The partitions' own registers, about 250 ps behind their pins at the slow corner, then came
up to 68 ps ahead of the top's. Hold repair put 6,677 cells in, 1,075 of them on the ``rd1_``, ``rd2_`` and
``rd3_rsp_node`` outputs that pass from the partitions to the top's ports. Those cells could only be placed in the
2.16 um margin between each partition and the die edge, or far from it, and each took 35 to 230 ps, so the
reader outputs ended 544 ps short of setup:

.. code-block:: text

   CTS advance 61.4 ps, wns -544.0 ps, tns -57417.6 ps, worst hold 5.6 ps, ... hold cells 6677 (0 at macro inputs)

Partition pins set from the top's registers
-------------------------------------------

The stage now gives each hardened block's clock pin a buffer, and moves its input over the nearby tree nets until
the pin arrives ``block_clock_latency`` (250 ps) ahead of the top's register mean. The four pins came within 22 ps
of the aim, and the hold cells fell to 4,639:

.. code-block:: text

   BLOCK CLOCK u_part0 at 307.5 ps from clknet_6_1_0_clk, aim 285.9 ps
   BLOCK CLOCK u_part3 at 287.9 ps from clknet_6_2_0_clk, aim 285.9 ps
   CTS advance 101.3 ps, wns -129.3 ps, tns -3794.3 ps, worst hold 5.7 ps, C stage 144.6 ps, macro input hold 46.1 ps (fast) 136.4 ps (slow), hold cells 4639 (0 at macro inputs)

The setup repair then moved the top's registers about 40 ps later again (the line-cache macros' advance grew from
61 to 101 ps), and 19 of the 20 worst paths run from the top's ``scan_in`` ports to the partitions' ``scan_in``
pins (worst -129.3 ps), with one from ``rd2_rsp_ready`` (-115.6 ps). The scan paths are timed in the functional
mode because the scan flops' ``SI`` checks do not depend on ``scan_en``. Their budgets cannot both be met: the top's
constraints give ``scan_in`` 470 ps outside the top, and the partition's give the same pins 600 ps outside the
partition, which leaves nothing for the 200 um between the top's west edge and the partitions' scan pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Builder's balance
     - Pins set from the top's registers
   * - worst setup after repair
     - -544.0 ps
     - -129.3 ps
   * - total negative slack
     - -57,418 ps
     - -3,794 ps
   * - hold cells
     - 6,677
     - 4,639
   * - line-cache macro advance
     - 61.4 ps
     - 101.3 ps

Both runs were made by calling the clock tree stage directly, so ``build/flow/nds_top/cts.odb`` is not keyed to
the flow's stamps; ``make flow-top`` will build it again.

Open
----

The functional constraints of the two levels give the scan inputs 1,070 ps between them, more than the period.
The top's timing repair should not move the tree once the partition pins are set. The partitions stand 2.16 um
from the die edge, which leaves no room for port and hold buffers on the pass-through reader ports. None of these
was changed here.
