ECO of the revised arbiter rule on the routed partition
=======================================================

The revised arbiter rule was laid into the base revision's routed partition by ``make eco`` and signed off with the
partition's locked limits. The base layout was the routed partition of ``build/flow/nds_part`` (commit of
``signoff_release_1``'s flow, stamps unchanged), copied into a folder of its own and never rebuilt. From the
patch to the top's GDS the run took 4 min 20 s, the layout on 8 threads: the patch search 93 s, the ECO stage 16 s
(each detailed route about 1 s), the partition's GDS and views 53 s and the top's GDS 96 s.

How the patch was made
----------------------

The patched RTL (``eco/rtl``) was synthesized by the base script following the base build's choices (255 to 262 of
265 operators as before). ``eco/cone_patch.py`` then compared the routed base netlist with the new netlist by
patterns simulated on both, found the 136 points (register inputs, macro pins, clock-gate enables) that read the
four added count registers, and searched forward from those registers for the first net whose function equals a
routed net once the count is at 0. That is the arbiter's read request, which the new RTL keeps as a net of its own
(``read_allowed``). The patch is the count's logic and a new driver for that routed net (``_13305_``, the read
request's complement), 24 cells, checked against the new netlist at all 11,381 points before it was written.

``flow/nds_part/eco.tcl`` laid it in: the four count registers on spare flops (three on the arbiter's own clock leaf
``clknet_leaf_69_clk``, one on the neighbouring leaf ``clknet_leaf_68_clk``), four patch cells on spare gates of
their kind, 20 new cells at the middle of what they connect to, the new driver of the read request in place of its
old driver, which the sweep removed. Every start cell stayed locked while the new cells were legalized and while
timing was repaired; only the nets whose pins changed lost their wires (40 in the flow's count) and were routed
again incrementally.

.. code-block:: text

   ECO 24 patch cells: 4 on spare gates, 20 new
   ECO swept 1 cells: _35854_
   ECO routed: wns -107.5 ps (slow) 147.9 ps (fast), worst hold 20.4 ps (slow) 7.1 ps (fast)
   ECO repair round 1: 0 added, 2 resized; wns 12.0 ps (slow) 147.9 ps (fast), worst hold 20.4 ps (slow) 7.1 ps (fast)
   ECO cells added 24, moved 0, resized 0, removed 5, spares used 8, nets rerouted 40

The miss after routing lay on the read request's new path from the count flops, whose leaf reaches them 49 ps later
than the pending table's flops at the slow corner (271.3 against 222.7 ps), through a spare inverter, the count's
AND4 and the new OR5 into the base's grant logic. Sizing two of the new cells closed it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - setup slack, SS (sign-off)
     - +28.8 ps (``signoff_release_1``)
     - +25.6 ps
   * - hold slack, FF (sign-off)
     - +4.9 ps (``signoff_release_1``)
     - +4.9 ps
   * - setup slack, slow corner (flow's extraction)
     - +19.0 ps
     - +12.0 ps
   * - cells added, moved, resized, removed (sign-off)
     - 
     - 24, 0, 0, 5
   * - nets rerouted (sign-off)
     - 
     - 61
   * - placed cells
     - 37,660
     - 37,679
   * - registers
     - 8,553
     - 8,557
   * - arbiter's clock leaf
     - 6 sinks
     - 6 sinks, arrivals 251.8 to 252.1 ps (slow)

The 24 added cells are the 20 new ones and the four spare flops under their registers' names, and the five removed
are the old driver and the spares' four old names; sign-off's nets rerouted also counts the neighbours whose wires the
router moved. Sign-off's whole run (``signoff run signoff/nds_part_eco.toml -j 4 -D flow=... -D syn=...``) passed every
check but ``record``, which had no row for the new configuration yet. The same run with ``--record`` wrote the 17
rows of ``nds_part_eco`` into ``runs/signoff.csv`` and ended in SIGNOFF PASS (29 checks passed; antenna, rebuilt,
levels, faults and record not applicable), with the bench's twelve ECO runs and the partition's own three, DRC with
no violation, and mutants at 93.3% of all and 100% in control.

One mutant of the new logic survives: bit 3 of the count's increment stuck at 1. The count then runs 9 to 15 and
wraps to 8 after the same eight grants, so the grants do not change; only the RTL's assertion ``a_count_bound`` can
see it, and the mutant runs did not fail on it. No test can show it: the specification gives the argument (section Verification).

Equivalence and scan: ``make equiv-part-eco`` proved the ECO netlist equal to the patched RTL (EQUIVALENT, 16 s).
``scripts/scan_shift_sim.py --level nds_part --netlist .../nds_part_eco/final.v`` passed all 24 chains, the longest
357 flops, with every chain's length as the flow stitched it.

What failed on the way
----------------------

- Synthesized on its own, the patched RTL differed from the base netlist in logic far from the arbiter, and the
  checker found no relation between the registers of the patched layout and the RTL (INCONCLUSIVE, with and without
  hints, and after 22 minutes with a named reset). Synthesis now follows the base build's choices.
- With the read request held back by ``replay_due & replay_request``, the patch put the pending table's ready tree
  on the read grant's path: 486 ps missing after routing, and repair needed 65 resized and 5 moved start cells. At
  eight a replay is always ready and a read request implies the replay request's slots, so the RTL now holds the read
  back on ``replay_due`` alone, with two assertions for both facts.
- The first sign-off run failed three checks: the renamed flops carried unescaped brackets, so 12 nets read from the
  DEF were open to the extractor; moving a spare flop to the arbiter's leaf delayed its clock and broke hold at its
  scan input by 4.7 ps at FF (it heads chain 22); and repair had moved four start cells. The names are escaped now,
  spare flops keep their leaf, and repair locks every start cell.

Not checked here: the top's whole sign-off run on the ECO partition (see the run table), and a bench run of the
routed ECO netlist beyond sign-off's gate-level simulation.
