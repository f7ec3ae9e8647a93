Placed cells by class, ECO revision
===================================

The ECO revision's cell check had failed in run signoff_release_3: its partition held 24 cells in no class (20 new
gates named ``eco*`` and 4 spare flops renamed to the added registers ``u_bank_arb.passed_count_q[0..3]``). The counter
``scripts/cell_classes.py`` (commit 49c4d2e) now gives the ECO patch a class of its own when it reads the ECO
partition's layout: a cell whose name neither the frozen netlist nor the base revision's layout holds, and that no
named class takes, is an ECO patch cell. The budget is the patch's own size, gates and registers, from the patch
report's summary line (``patch: 24 cells, 4 registers``), which the patch script finds from the two netlists before any
spare cell is used. Patch gates that take a spare gate keep the spare's name and stay in the spare class.

Layouts of run signoff_release_3 (commit 18f4280):

.. code-block:: text

   python3 scripts/cell_classes.py --flow /var/cache/coquina-nds/release3_build/flow \
     --syn /var/cache/coquina-nds/release3_build/syn --part-layout nds_part_eco

   CELLS nds_part spare cells             46 budget        50 ( 0.92) PASS
   CELLS nds_part ECO patch cells         24 budget        28 ( 0.86) PASS
   CELLS nds_part placed 37679 (taps and end caps, 362302 fill and 8 macros apart)
   CELLS PASS: 187532 placed over all levels (4 x 37679 + 36816)

The partition's placed count is the ECO's 37,655 cells in the other classes and its 24 patch cells; over all levels,
187,532 as sign-off counts them. Four spare gates took patch cells, so 24 of the 28 planned patch cells are new names.
The base revision's count is unchanged (187,456, every class within its budget).

Bad inputs
----------

Each was run on a scratch folder of links to the same layouts, and each fails:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - no patch report in the ECO's layout folder
     - ``CELLS FAIL cannot read: .../nds_part_eco/patch.rpt: No such file or directory``
   * - a patch report of 10 gates and 4 registers
     - ``ECO patch cells 24 budget 14 (1.71) FAIL``
   * - the ECO's own layout given as the base layout
     - ``ECO patch cells 0 budget 28 (0.00) FAIL`` and ``24 cells in no class``
