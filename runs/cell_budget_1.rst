Repair budget of the top with the texture bus planned (cell_budget_1)
=====================================================================

The clean ``make signoff`` of release 1.4 (run signoff_release_8) exited 2 on one check only, the cell check's repair
class at the top:

.. code-block:: text

   CELLS nds_top  repair cells          5112 budget     10047 ( 0.51) FAIL
   CELLS nds_top  figures: logic 16391, ..., long nets 1502, long-net repeaters 8736, ...

The budget was 8% of the top's 16,391 synthesized cells (1,311) and one repeater for every 40 um of each net longer
than 100 um (8,736 on 1,502 nets). Those rates come from the first-pass layouts, where the texture bus was repaired as an
unplanned net. Since the area recovery the bus is a planned band with two repeaters a bit, placed by script (the
Specification, section Area targets), yet the long-net term still counted each bit's 340 um stretch between the stages
as about nine repeaters.

Fix
---

``scripts/cell_classes.py`` follows each bit of the frozen netlist back from its stage-2 register to its stage-1
register, as it already did on the routed netlist to count the texture repeaters, and leaves those nets out of the
long-net term. The top's budget takes the two planned repeaters a bit (1,056) in their place. Every other term, and the
partition's budget, is unchanged. The walk fails the check when it does not find exactly 528 bits.

Before and after
----------------

On the layouts of run signoff_release_8 (commit 44e4832, build of the clean run), read by the changed script:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - top long nets
     - 1,502
     - 974 (528 texture bus nets left out)
   * - top long-net repeaters
     - 8,736
     - 4,162
   * - planned texture repeaters
     - none
     - 1,056
   * - top repair budget
     - 10,047
     - 6,529
   * - top repair cells, ratio
     - 5,112, 0.51 FAIL
     - 5,112, 0.78 PASS
   * - partition repair budget (base and ECO)
     - 3,400
     - 3,400

.. code-block:: text

   CELLS nds_top  repair cells          5112 budget      6529 ( 0.78) PASS
   CELLS nds_top  figures: logic 16391, ..., long nets 974, long-net repeaters 4162, macros 9, texture bus nets 1056,
     planned texture repeaters 1056, most texture repeaters on one bit 2
   CELLS PASS: 168446 placed over all levels (4 x 35409 + 26810), limit 173000

The ECO revision (``--part-layout nds_part_eco``) also passes, 168,522 over all levels.

Bad inputs
----------

Each was run on a scratch folder of links to the same build, and each fails with exit 1:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the top's DEF with every repair cell doubled (the ``double.py`` of run cell_classes_1)
     - ``CELLS nds_top  repair cells 10224 budget 6529 ( 1.57) FAIL``, and the placed count 31,922 over its limit
   * - the frozen netlist with one stage-2 register renamed (``u_tex_east.held_out[7]``)
     - ``CELLS FAIL cannot read: frozen netlist: 527 texture stage-2 registers, not 528``

Not checked
-----------

The ratio 0.78 leaves 3 points to the rule's lower bound. The other groups of the top's repair (fill bus broadcast, AXI4
read data, beat data to the line cache, scan enable, scan inputs) are still budgeted by the first-pass long-net rate,
and none of their planned measures is taken. The check ran on one build; the clean run that follows it is
signoff_release_9.
