Release 1.5: clean make signoff of commit 1e6b7a1 (cell check's repair budget)
=============================================================================

Commit 1e6b7a1 is release 1.4 (commit 44e4832) with one change to the cell check: the top's repair budget leaves the
texture bus out of its long-net term and takes the bus's two planned repeaters a bit (run cell_budget_1). The RTL,
constraints, layout scripts, outlines, locked limits and port budgets are release 1.4's.

What ran
--------

A fresh clone of the repository at commit 1e6b7a1, an empty build folder, and ``make signoff`` without
``--record``, so that each whole run's record check compares its figures with those that release 1.4 recorded. It
started at 15:18:30 and ended after 102 min 36 s, exit 0, with nothing else running beside it.

.. code-block:: text

   SIGNOFF PASS nds_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults                (whole run)
   SIGNOFF PASS nds_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults                    (whole run)
   SIGNOFF PASS nds_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                         (whole run)
   SIGNOFF PASS nds_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults                     (whole run)
   ECO cells added 24, moved 0, resized 0, removed 5, spares used 8, nets rerouted 40                       (ECO stage)
   Verdict: EQUIVALENT                                                                                       (equiv-part-eco)
   PASS nds_part scan shift: 24 chains, longest 357 flops, 970 cycles                                       (both revisions)
   PASS nds_top scan shift: 104 chains, longest 504 flops, 1264 cycles                                      (both revisions)
   XCHECK PASS: no control output unknown in 400 cycles after reset                                          (both revisions)
   FLAT PASS at SS, TT and FF in both modes                                                                  (both revisions)
   TARGET cells PASS: 168446 placed cells (4 x 35409 + 26810) ...; every class within its budget and every limit met
   TARGET cells PASS: 168522 placed cells (4 x 35428 + 26810) ...; every class within its budget and every limit met
   targets: 8 passed, 0 failed                                                                               (both revisions)

The cell check's top repair class reads ``5112 budget 6529 ( 0.78) PASS`` on both revisions.

Figures
-------

Every figure equals release 1.4's (run signoff_release_8), and the record check of each whole run passed against
``runs/signoff.csv`` (18 or 19 items). In ps at SS / TT / FF, TNS 0 everywhere:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Functional setup
     - Hold, both modes
     - Shift setup (ns)
     - Power at TT (mW)
   * - nds_part
     - +22.4 / +100.5 / +144.1
     - +12.9 / +9.7 / +4.5
     - +6.24 / +6.30 / +6.33
     - 48.55
   * - nds_part_eco
     - +22.7 / +101.5 / +143.1
     - +12.9 / +9.7 / +3.6
     - +6.24 / +6.30 / +6.33
     - 48.55
   * - nds_top
     - +80.6 / +201.8 / +254.3
     - +7.0 / +5.9 / +4.6
     - +3.87 / +3.94 / +3.97
     - 242.29
   * - nds_top_eco
     - +43.4 / +201.8 / +254.3
     - +7.0 / +5.9 / +4.6
     - +3.87 / +3.94 / +3.97
     - 242.31

Flat timing: base functional setup +41.2 / +195.6 (SS / TT), hold +12.5 / +9.7 / +6.3; ECO functional setup +29.9 /
+193.3, hold +12.9 / +9.7 / +6.4. The port-register window is -26.0 / -17.3 / -18.9 ps (limit 47.15). Mutants were
caught at 96.7% (partition) and 100% (top), control mutants at 100% and 95%.

Not changed: the partition's routed repair still reads the port budgets of its stage start (run reset_gates_1), and
the top's other repair groups keep the first-pass long-net rate in the budget (run cell_budget_1).

Release runs
------------

From the same build, after the clean run and beside short bench runs, ``make -k -j 2 signoff-base signoff-eco
SIGNOFF_FLAGS=--release`` (17:14 to 18:31, 76 min 45 s, exit 0). Each whole run is a release run in its own folder,
and each record check compares the figures with ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS nds_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nds_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nds_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS nds_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
