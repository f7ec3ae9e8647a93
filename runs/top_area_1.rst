All area measures together, first build
========================================

This is the first build with every area measure on one branch: the partition's chains restitched by clock leaf
(``part_scan_leaf_1``), the router's crosstalk buffering off on both levels (``top_noise_cures_1``), and the texture
bus with its stage branches (``top_texture_bus_7``). ``make flow-top`` rebuilt both levels from synthesis to GDS
(commit 77580fc, build ``area_top3_build``). The partition came out as in ``part_scan_leaf_1``: 35,978 placed cells,
1,384 hold cells, WNS +21.8 ps at SS and worst hold +5.2 ps at FF.

.. code-block:: text

   CTS advance 67.9 ps, wns 50.3 ps, tns 0.0 ps, worst hold 6.2 ps, ..., hold cells 1738 (0 at macro inputs)
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2827 hold buffers.
   GROUTE wns 41.7 ps, tns 0.0 ps, worst hold 6.8 ps
   DROUTE 0 violations
   FINAL wns 46.8 ps (slow) 246.8 ps (fast), tns 0.0 ps, worst hold 21.6 ps (slow) 6.4 ps (fast), ..., cells 30489

Results
-------

Cell counts come from ``python3 scripts/cell_classes.py`` and ``python3 scripts/cell_causes.py --level nds_top`` on
this run's ``final.v`` and ``final.def``. The stage offsets and the bus's worst edge come from ``make texture-window``
on ``final.odb`` with the run's own extraction.

.. list-table::
   :header-rows: 1

   * - Top
     - ``top_texture_bus_7``
     - This run
   * - placed cells (limit 31,000)
     - 32,888
     - 30,518
   * - hold cells (limit 1,200), repair cells
     - 4,093, 8,117
     - 4,627, 5,155
   * - texture repeaters a bit
     - 2
     - 2
   * - WNS SS, TNS, worst hold SS and FF (flow, final)
     - +63.7, 0, +24.1, +2.1
     - +46.8, 0, +21.6, +6.4
   * - overflow, detailed-routing violations
     - 0, 0
     - 0, 0
   * - slew violations after routing
     - 9, all on the bus
     - 9, none on the bus
   * - stage 1 offset at SS, TT, FF (worst register)
     - not read on extraction
     - -9.9, -15.4, -18.3 (-22.8)
   * - stage 2 offset at SS, TT, FF (worst register)
     - not read on extraction
     - -10.3, -6.6, -5.1 (-17.5)

The texture bus kept its two repeaters a bit and its worst edge fell to 281.2 ps (``texture_repeater1021/A``), but
the cause of ``top_texture_bus_7``'s violations is still there. The middle stretches carry 21.4 mm of M4 (315 nets
with more than 20 um of it) and run up to 235 um, against 21.7 mm and 232 um in ``top_texture_bus_7``. This run's 9
slew violations are on ``port_buffer9344/Y`` (348.0 ps) and on the four copies of ``rd_rsp_node[238]`` (322 ps).

Hold cells by cause
-------------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Cells
   * - output port through its port buffer, from the partitions' ``rd_rsp_node`` pins
     - 1,366
   * - output port through its port buffer, from ``u_tex_east`` (``tex_out``)
     - 926
   * - register D behind ``tex_in``
     - 1,274
   * - register D behind ``axi_rdata``
     - 294
   * - scan hops across clock leaves
     - 304
   * - other (``lite_*``, ``u_csr``, macro inputs, partition pins)
     - 463

The scan hops that stay on one leaf (2,143) carry no hold cell. Of the 1,867 hops across leaves, 164 do.

Comparing the hold cells of ``cts.v`` and ``groute.v`` shows that 1,790 came from the clock tree stage and 2,837 from
global routing. Those of global routing are 1,366 ahead of ``rd_rsp_node``, 926 ahead of ``tex_out`` and 236 on scan
hops. We timed every hold end of ``cts.odb`` at FF (placement parasitics, before any of these cells): the 3,072
``rd_rsp_node`` ports had 19.2 ps at least and 3,003 of them 30 ps or more, and the ``tex_out`` ports 12.5 ps at
least. The repair at global routing found only 6 ends under its 6 ps margin, and padded the others.

On the routed top the worst ``rd_rsp_node`` path at FF reads:

.. code-block:: text

   119.4 ^ u_part0/clk (nds_part)
   298.5 ^ u_part0/rd_rsp_node[671] (nds_part)
   322.8 ^ hold14963/Y (BUFx2_ASAP7_75t_R)        two hold cells, 24.4 ps
   337.9 ^ rd0_rsp_node[671] (out)
   282.3 ^ u_fill_tracker.entry_beats[14]$_SDFFE_PP0P_/CLK   the port's reference register
   276.2   data required time (8.0 uncertainty, -14.1 reconvergence)
    61.7   slack (MET)

The launch register's data leaves the partition pin 16 ps after the mean register's clock, so without its hold
cells this end keeps about 37 ps. The partition's launch timing is not the cause. These cells are padding.

Trials on the same clock tree
-----------------------------

Each trial ran one stage from this run's databases in a folder of its own, with the change in the router's hook:

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold cells added
     - Result
   * - global routing from ``cts.odb``, hold repair on the ends under the margin only
     - 15 (2,837 in this run)
     - WNS +41.8 ps, worst hold +6.1 ps
   * - clock tree stage from ``place.odb``, the same
     - 1,604 (1,738)
     - WNS +50.3 ps, worst hold +6.2 ps
   * - clock tree stage, the same with a margin of 0
     - 1,528
     - worst hold +0.4 ps

The margin itself costs 76 cells at the clock tree stage, so it stays. The padding beyond it cost 2,822 at global
routing and 134 at the clock tree stage.

What failed
-----------

- The cell check fails at the top: 4,627 hold cells against 1,200. Placed cells (30,518) are within 31,000. The
  repair cells (5,155) are far under the check's budget of 10,042, which its ratio band marks as a failure too.
- The partition still misses its targets (1,384 hold cells against 800, 35,978 placed against 35,500), as in
  ``part_scan_leaf_1``. No partition measure was part of this run.
- Stage 2 ended 10.3 ps before the mean at SS on the extracted routes, where its branch was chosen for +16.7 ps. The
  branch was chosen again after the setup repair and came out at -15.1 ps. The ``tex_out`` ports then drew 926
  padding cells.
- 9 slew violations after routing, at ``port_buffer9344/Y`` and ``rd_rsp_node[238]``. They were not traced.

Not checked
-----------

- Sign-off, ``make flat-timing`` and scan shift did not run. The offsets were read by ``make texture-window``,
  not by sign-off's clocks check.
- The trials did not run past global routing.
