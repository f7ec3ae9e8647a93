Partition scan chains ordered by clock leaf
===========================================

The partition's 24 chains were stitched at placement, before the clock tree, as a serpentine by location. In
release 1.1 that left 6,191 of the 8,537 hops between flops on different clock leaves, and 1,998 of the 3,008
hold cells of the routed partition stood in front of the SI pin of a chain flop (``make hold-causes`` on release
1.1's layouts, ``make hold-causes FLOW_OUT=/var/cache/coquina-nds/release3_build/flow HOLD_LOG=...``).

The clock tree stage now orders each chain again once the tree, the macro clock and the port buffers are built,
and before any timing repair (``flow/common/restitch.tcl``, settings under SCAN ORDER in
``flow/nds_part/setup.tcl``). Placement and the tree are unchanged: the rerun from the floorplan gave the same
``place.def`` as release 1.1, byte for byte.

Cause
-----

In a session by hand (not kept in the repository) we timed the scan inputs of release 1.1's clock tree database with
its hold cells taken out, and read for each hop
the hold pessimism between the two leaves at the fast corner: late capture arrival less early launch arrival, less
the reconvergence credit of the deepest tree pin that both share. The slack at SI was close to 28 ps less that
pessimism for every hop, so a hop within one leaf never needed a cell and a hop between leaves far apart in the tree
did, even where their mean arrivals matched. The routed netlist's hold cells by the pessimism of their hop:

.. list-table::
   :header-rows: 1

   * - Pessimism
     - Hops between leaves
     - Hold cells a hop
   * - under 8 ps
     - 1,998
     - 0.005
   * - 8 to 12 ps
     - 1,350
     - 0.12
   * - 12 to 16 ps
     - 1,460
     - 0.51
   * - 16 to 20 ps
     - 993
     - 0.71
   * - 20 ps and over
     - 390
     - 1.0

The 2,346 hops within one leaf carried none.

What the restitch does
----------------------

- Each chain keeps its flops, its first and last flop (so the ``scan_in`` and ``scan_out`` paths are those of
  release 1.1) and the place of every spare flop. The eight spare flops are all on chain 22, at places 0 to 2, 176
  to 178, 354 and 355, so that chain is ordered in two parts.
- Between the fixed flops, the flops are grouped by the net on their CLK pin. The groups are ordered by moving
  runs of up to three groups to their cheapest place until nothing gains, starting from both the order by falling
  arrival and the cheapest next group. A hop costs its length in um, plus 10 um for each ps by which its
  pessimism passes 8 ps. Within a group the flops run from the one nearest the previous flop to the one nearest the
  next group, by nearest neighbour and 2-opt.
- SI pins are moved to the new predecessor's QN net. Buffers left driving nothing are removed (47 from the
  placement's repair, none in the ECO region). Every chain is traced again and must match the new order.

The two settings came from a model of the table above applied to the new orders, on release 1.1's clock tree
database. 10 um a ps gave about 100 expected hop cells with 23,137 um of hops, against 2,010 cells and 23,511 um for
the old order on the same database. 20 um a ps gave 84 cells with 26,264 um and a hop of 118.5 um, so we kept 10.

Results
-------

The run is ``make flow-part`` at this commit, followed by ``make hold-causes HOLD_STAGE=cts`` (and ``final``),
``python3 scripts/cell_classes.py`` with the top of release 1.1, ``python3 scripts/scan_shift_sim.py --level nds_part
--threads 2`` and ``make equiv-part EQUIV_PART_NETLIST=build/flow/nds_part/final.v``.

.. code-block:: text

   SCAN INPUT hold at the fast corner, as stitched at placement: hops -6.3 ps, 602 under 6 ps; first flops -21.9 ps, 11 under
   RESTITCH 24 chains: leaf crossings 6191 -> 1495, over 8 ps 4191 -> 420, hops 23497 -> 23172 um, 47 buffers removed
   SCAN INPUT hold at the fast corner, before hold repair: hops -0.7 ps, 11 under 6 ps; first flops -20.4 ps, 9 under
   HOLD CELLS 665: 24 on chain hops, 17 on scan input ports, 624 elsewhere, 0 on both
   HOLD CELLS 1384 in final.odb: 136 on chain hops, 26 on scan input ports, 1220 elsewhere, 2 on both; 1495 leaf crossings
   PASS nds_part scan shift: 24 chains, longest 357 flops, 970 cycles
   Verdict: EQUIVALENT

Leaf crossings per chain after the restitch (``RESTITCH chain`` lines of the stage log): 39, 51, 59, 61, 58, 48,
67, 98, 72, 61, 63, 74, 69, 58, 54, 49, 47, 57, 60, 66, 62, 68, 107 and 47 for chains 0 to 23, against 166 to 295
before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Restitched
   * - hold cells of the tree stage's repair
     - 1,813
     - 665
   * - routed hold cells: chain hops, scan input ports, other, both
     - 1,998, 23, 980, 7 (3,008)
     - 136, 26, 1,220, 2 (1,384)
   * - repair cells
     - 3,327
     - 3,372
   * - synthesized cells still placed
     - 30,313
     - 30,210
   * - placed cells (cell check)
     - 37,660
     - 35,978
   * - setup slack after global routing, hold slack
     - +12.0 ps, +7.2 ps
     - +11.2 ps, +8.8 ps
   * - final setup slack, slow and fast
     - +19.0 ps, +149.4 ps
     - +21.8 ps, +142.2 ps
   * - final hold slack, slow and fast
     - +17.8 ps, +7.1 ps
     - +9.5 ps, +5.2 ps
   * - C stage, macro input hold
     - +57.6 ps, +27.5 ps
     - +80.8 ps, +29.1 ps
   * - global routing wire, overflow left
     - 492,009 um, 2 edges
     - 489,382 um, 1 edge
   * - detailed routing violations
     - 0
     - 0

The final figures are the flow's own, from its extraction. The worst hold path at the fast corner is now
``scan_in[12]`` into chain 12's first flop (+5.2 ps), a port path that the restitch leaves as it was.

ECO provision
-------------

- The spare flops keep their chain, their place on it and their leaves (``clknet_leaf_68_clk`` and
  ``clknet_leaf_69_clk``), as in release 1.1's ``final.v``.
- Of the 57 cells in the ECO region, 54 are as in release 1.1. ``spare_flop_1`` (the last flop of chain 22, on
  ``scan_out[22]``) is ``SDFHx2_ASAP7_75t_SL`` against ``SDFHx1_ASAP7_75t_L``, ``rebuffer939`` has another place and
  size, and one hold cell stands in the place of another. The repairs of the clock tree and global routing stages
  made these changes, and they changed the same two cells in release 1.1 between placement and final. The restitch itself moves,
  resizes and removes no cell in the region.
- Setup slack into the arbiter's three flops at the slow corner, timed with each layout's ``final.spef``: +213.9 ps
  against +252.8 ps, and +251.7 ps against +209.7 ps on paths from them.

Seen failing
------------

The restitch's own checks were run in a separate session on the restitched clock tree database:

.. code-block:: text

   (rewire with two flops of chain 3 swapped)  SCAN chain 3 traces 357 flops after the restitch and leaves the new order at flop 100
   (SI of chain 5's flop 200 disconnected)     SCAN chain 5 ends at net _04334_ after 200 flops, not at scan_out[5]
   make hold-causes HOLD_STAGE=scan            Error: hold_causes.tcl, 23 SCAN chain 0 ends at net scan_in[0] after 0 flops, not at scan_out[0]

Each ended with exit 1 (the last with make's error).

Missed and not checked
----------------------

- The partition holds 1,384 hold cells against the target of 800. Scan hops now take 136 and scan ports 26. The
  rest are outside scan order.
- Hold cells elsewhere rose from 980 to 1,220, all in the global routing stage (663 and 665 after the tree). They
  end on D pins of ``u_fill_rx`` (462 to 585), ``u_node_cache`` (53 to 128) and ``u_unpack`` (10 to 35). One probe
  (``fill_data[242]`` into ``u_fill_rx``) showed the same capture clock arrival in both layouts. Release 1.1 had a
  setup buffer on that input's net and this layout has none. The cause is not found.
- The cell check fails on the partition's hold class (1,384 against a budget of 2,817, 0.49). Its rate of 0.2 hold
  cells a scan hop no longer describes the layout (162 cells on 8,553 hops). The rate is left for the specification
  to set again.
- No sign-off run was made, since release sign-off runs held the machine (load about 20, 12 GB free). The typical
  corner, sign-off's parasitics and the port-register window were not checked.
- The final hold slack at the fast corner (+5.2 ps) is under the 6 ps that the block keeps for flat timing.
- The top was not rebuilt with this partition's views.
