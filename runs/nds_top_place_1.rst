First placement of the top
==========================

The top went through floorplan, power grid, scan swap and placement on its first synthesized netlist
(``build/syn/nds_top/synth.v``, sha256 ``1e19567637b96eda...``, 13,752 cells by synthesis, the partitions as black
boxes), with ``constraints/nds_top_func.sdc`` at the slow corner and ideal clocks. The partitions enter as the LEF
abstract of the placed partition (``build/flow/real/nds_part/nds_part.lef``) and have no timing view yet, so no path
into or out of a partition is timed here. Run by ``make flow-top flow-check-top`` with both netlists copied to
``build/flow/real/``.

Floorplan
---------

.. code-block:: text

   FLOORPLAN outline 378.864 x 411.480 um, partitions 183.168 x 155.520 um, channel 8.208 um
   u_part0 (2.160um, 253.800um) R0      u_part1 (193.560um, 253.800um) MY
   u_part2 (2.160um, 2.160um) MX        u_part3 (193.560um, 2.160um) R180

The width is two partitions, the channel and 2.16 um at each side. It fails the check's target of 340 um to 364 um,
because the partition came out 13 um wider than its first cut (see the first placement of the partition); the check
is left failing until the outline is decided again.

The partitions stand 2.16 um inside the north and south edges instead of abutting them. Their abstract closes M1 to M6
over the whole outline, so an abutted partition's M5 reader pins could only be reached from outside its outline, and
there would be no room for the top's port buffers. The spine is 96.12 um (178 row pairs) and the outline 411.48 um
tall.

The line cache stands in the middle of the spine: the tag macro at the west end facing the tracker, data macros 0 and 1
facing each other across a 10.8 um channel, 21.6 um for the fill bus sender, then data macros 2 and 3 likewise. The
528 stage 1 texture registers are fixed within 10 um of the west edge and the 528 stage 2 registers within 10 um of the
east edge, each in the row of its own pin, before global placement.

Timing and congestion
---------------------

In the first run the chains of the top's own flops were cut from rows that cross the spine, so one end of each chain
lay at the east edge, and ``scan_in`` and ``scan_out`` on the west edge were timed across the whole spine in the
functional mode (worst -133.5 ps to ``scan_out[97]`` after legalization). Each chain now starts at its flop nearest its
scan pins and is folded back on itself, so that it also ends there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Chains cut straight
     - Chains folded
   * - worst setup slack after legalization
     - -133.5 ps (``scan_out[97]``)
     - +39.8 ps
   * - total negative slack after legalization
     - -431.7 ps
     - 0
   * - worst setup slack after pre-clock repair
     - +60.0 ps
     - +45.9 ps (``u_miss_arb`` to the tag macro)
   * - cells (no taps)
     - 18,597
     - 19,010

The two runs also differ in the line-cache arrangement and the core inset, so the columns compare the scan fix only
roughly. Global routing on M2 to M7 ends with no overflow; 3.1% of the die is above what detailed routing can fill, the
tightest spot at (176.7, 238.3) um over data macro 1, where only M5 to M7 are free. The floorplan check gives 22 passed
and 1 failed (the outline width). The picture is ``build/flow/real/nds_top/place.png``.

Not checked
-----------

Paths through the partitions, the texture bus from stage 1 to stage 2 against a real tree, hold, and the power grid's
drop. The M6 to M7 and M8 to M9 via pitches follow the kit notes and have not been through the DRC deck.
