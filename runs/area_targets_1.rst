Area targets in the cell check
==============================

The hold class, the placed counts and the cells between the texture stages are now held to the fixed limits of the
specification's Area targets, in place of rates taken from the first-pass layouts: hold cells at most 800 in the partition and
1,200 at the top, placed cells at most 35,500 and 31,000 (173,000 over all levels), and at most 3 cells a bit between the texture
stages. The texture count follows each stage-2 register's D back through cells of one input to the stage-1 register of the same
bit, and counts the cells that the frozen netlist does not hold. A path through a gate, a bit that meets another bit's register,
or a count of stage-2 registers other than 528 stops the check as unreadable.

Run
---

The cell check on the routed layouts of release 1.1 (build of run signoff_release_4, commit 49c4d2e):

.. code-block:: text

   CELLS nds_part hold cells            3008 budget       800 ( 3.76) FAIL
   CELLS nds_part placed cells         37660 budget     35500 ( 1.06) FAIL
   CELLS nds_top  hold cells            4903 budget      1200 ( 4.09) FAIL
   CELLS nds_top  placed cells         36816 budget     31000 ( 1.19) FAIL
   CELLS nds_top  texture repeaters     4034 budget      1584 ( 2.55) FAIL
   CELLS FAIL: 187456 placed over all levels (4 x 37660 + 36816), limit 173000

The texture count, 4,034 with up to 13 on one bit, equals the count of run cell_causes_1, which follows the same cells from
the other end. Every other class passes as before.

Seen failing
------------

The same check on a copy of the routed top with one stage-2 register renamed:

.. code-block:: text

   CELLS FAIL cannot read: .../bad_tex/flow/nds_top/final.v: 527 texture stage-2 registers, not 528

Not checked
-----------

- The limits hold the ECO revision's partition to the base's, which leaves the ECO's 28 cells no room of their own.
