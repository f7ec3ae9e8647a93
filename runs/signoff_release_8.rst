Release 1.4: clean make signoff of commit 44e4832 (error capture and reset gates)
=================================================================================

Commit 44e4832 is release 1.3 with these changes: the fill tracker raises an error event only at the first bad beat
of a burst; every ready and valid output of ``nds_top`` is its register ANDed with its domain's synchronized reset;
the flat timing check times hold at SS and applies the partitions' macro derate; the routed repair takes scan enable
nets over the slew limit and, at the top, reads the port budgets again on the extracted wires (run reset_gates_1).
The partition's RTL, every constraint file, the outlines, locked limits and port budgets are release 1.3's.

What ran
--------

A fresh clone of the repository at commit 44e4832, an empty build folder, and ``make signoff SIGNOFF_FLAGS=--record``,
since the top's figures move. It started at 09:35:51 and ended after 93 min 48 s. Beside it ran one CI run of commit
44e4832 at a lower priority (719 s, 8 of 8 steps passed).

.. code-block:: text

   SIGNOFF PASS nds_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record        (whole run)
   SIGNOFF PASS nds_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record            (whole run)
   SIGNOFF PASS nds_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record                 (whole run)
   SIGNOFF PASS nds_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record             (whole run)
   ECO cells added 24, moved 0, resized 0, removed 5, spares used 8, nets rerouted 40                       (ECO stage)
   Verdict: EQUIVALENT                                                                                       (equiv-part-eco)
   PASS nds_part scan shift: 24 chains, longest 357 flops, 970 cycles                                       (both revisions)
   PASS nds_top scan shift: 104 chains, longest 504 flops, 1264 cycles                                      (both revisions)
   XCHECK PASS: no control output unknown in 400 cycles after reset                                          (both revisions)
   FLAT PASS at SS, TT and FF in both modes                                                                  (both revisions)
   targets: 7 passed, 1 failed                                                                               (both revisions)
   make: *** [Makefile:112: signoff] Error 2

The one failing target on each revision is the cell check's repair class at the top, as in release 1.3:

.. code-block:: text

   CELLS nds_top  repair cells          5112 budget     10047 ( 0.51) FAIL
   TARGET cells FAIL: 168446 placed cells (4 x 35409 + 26810) beside the estimate of about 129000; off budget: nds_top repair cells 5112 against 10047

The partition's routed database and its four sign-off figures are release 1.3's. The mutants of the top's bench, with
the new parts of ``axi_error``, ``reset_core`` and ``reset_lite``, were caught at 100% and 95% in control, as before.

Timing and power, before and after
----------------------------------

WNS and worst hold slack in ps at SS / TT / FF (shift setup in ns), from the four reports of this run and of release
1.3's (run signoff_release_7). No end has negative slack in either, so TNS is 0 at every level, mode and corner.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Functional setup
     - Hold, both modes
     - Shift setup (ns)
     - Power at TT (mW)
   * - nds_part, releases 1.3 and 1.4
     - +22.4 / +100.5 / +144.1
     - +12.9 / +9.7 / +4.5
     - +6.24 / +6.30 / +6.33
     - 48.55
   * - nds_part_eco, releases 1.3 and 1.4
     - +22.7 / +101.5 / +143.1
     - +12.9 / +9.7 / +3.6
     - +6.24 / +6.30 / +6.33
     - 48.55
   * - nds_top, release 1.3
     - +65.3 / +182.1 / +241.8
     - +1.5 / +9.3 / +2.6
     - +4.29 / +4.51 / +4.63
     - 242.16
   * - nds_top, release 1.4
     - +80.6 / +201.8 / +254.3
     - +7.0 / +5.9 / +4.6
     - +3.87 / +3.94 / +3.97
     - 242.29
   * - nds_top_eco, release 1.3
     - +41.4 / +182.1 / +241.8
     - +1.5 / +9.3 / +2.6
     - +4.29 / +4.51 / +4.63
     - 242.18
   * - nds_top_eco, release 1.4
     - +43.4 / +201.8 / +254.3
     - +7.0 / +5.9 / +4.6
     - +3.87 / +3.94 / +3.97
     - 242.31

Flat timing of the routed levels with sign-off's parasitics (``make targets``, ``make targets-eco``), worst slack in ps;
hold at SS is new in this release, and the partitions' macros now take their 10% derate:

.. list-table::
   :header-rows: 1

   * - Revision, mode
     - Setup SS / TT
     - Hold SS / TT / FF
   * - base, functional
     - +41.2 / +195.6
     - +12.5 / +9.7 / +6.3
   * - base, shift
     - +3,871.7 / +3,935.3
     - +12.9 / +9.7 / +6.3
   * - ECO, functional
     - +29.9 / +193.3
     - +12.9 / +9.7 / +6.4
   * - ECO, shift
     - +3,871.7 / +3,935.3
     - +12.9 / +9.7 / +6.4

The port-register window over 9,272 registers (9,284 in the ECO revision) is -26.0 ps at SS, -17.3 ps at TT and -18.9
ps at FF from the mean (limit 47.15 ps).

Cells
-----

.. list-table::
   :header-rows: 1

   * - Class
     - Top, release 1.3
     - Top, release 1.4
   * - synthesized logic (kept)
     - 15,662
     - 15,524
   * - port buffers
     - 4,852
     - 4,801
   * - clock tree
     - 376
     - 366
   * - hold cells
     - 982
     - 976
   * - repair cells
     - 4,841
     - 5,112
   * - placed
     - 26,742
     - 26,810

Synthesis gives the top 16,393 cells (15,951 in release 1.3). The partition places 35,409 cells (35,428 in the ECO
revision), as in release 1.3, and all levels 168,446 (limit 173,000).

Release runs
------------

From the same build, after the clean run, ``make -k -j 2 signoff-base signoff-eco SIGNOFF_FLAGS=--release`` (12:36 to
13:42, 65 min 21 s, exit 0). Each whole run is a release run in its own folder, and each record check compares the
figures with the renewed ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS nds_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nds_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nds_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS nds_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not changed: the partition's routed repair still reads the port budgets of its stage start (run reset_gates_1).
