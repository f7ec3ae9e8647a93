Stage 1 branch with a wider limit, to global routing
=====================================================

After ``top_area_2`` the largest cause of hold cells at the top is ``tex_in``: 995 cells, 1.9 a bit, because stage 1
stands about 30 ps ahead of the mean at FF where it needs about 40. Its branch is held to 36 ps from the mean at the
clock tree (``branch_limit``), which keeps 11 ps of the 47.15 ps window for the drift from the tree to the routes.
In ``top_area_1`` and ``top_area_2`` the worst stage 1 register drifted towards the mean by 15.1 and 0.5 ps at SS
from the tree to the extracted routes, so we tried a limit of 42 ps and aims of -40 ps at SS and -46 ps at FF for stage 1.

The trial ran the clock tree stage and global routing from ``top_area_2``'s ``place.odb`` in a folder of its own,
with the committed scripts of ``top_area_2`` and the two settings set in the router's hook there.

.. code-block:: text

   BRANCH texture_west trunk BUFx4_ASAP7_75t_R behind 0 delay cells from clknet_6_2_0_clk of 223 nets: -36.6 ps (-41.5 to -32.5) at slow, -35.8 ps (-39.2 to -32.9) at fast
   BRANCH texture_east trunk BUFx8_ASAP7_75t_L behind 4 delay cells from clknet_leaf_3_clk of 12 nets: 15.0 ps (8.4 to 23.8) at slow, 16.9 ps (12.7 to 22.8) at fast
   HOLD CELLS 1266: 15 on chain hops, 2 on scan input ports, 1249 elsewhere, 0 on both
   GROUTE wns 36.5 ps, tns 0.0 ps, worst hold 7.2 ps

Results on the global routes
----------------------------

Hold cells come from ``scripts/cell_causes.py`` on the trial's ``groute.v``, and the offsets and the bus's worst edge
from ``scripts/texture_window.tcl`` on its ``groute.odb``. ``top_area_2``'s figures are from the same stage.

.. list-table::
   :header-rows: 1

   * - Top, global routes
     - ``top_area_2``
     - Trial
   * - hold cells (limit 1,200)
     - 1,432
     - 1,338
   * - behind ``tex_in``, behind ``axi_rdata``
     - 995, 142
     - 893, 168
   * - stage 1 offset at SS, TT, FF (worst register)
     - -38.2, -37.2, -36.1 (-45.1)
     - -31.3, -32.5, -32.5 (-37.0)
   * - stage 2 offset at SS, TT, FF (worst register)
     - -5.7, +0.6, +3.5 (-13.3)
     - +8.4, +12.7, +14.8 (+20.0)
   * - WNS, worst hold (flow)
     - +43.5, +6.5
     - +36.5, +7.2
   * - bus's worst edge
     - 294.3 ps
     - 210.4 ps

The trial saves 94 hold cells and leaves the top 138 over its limit. Stage 1 stood earlier at the tree than in
``top_area_2`` but later on the global routes, because the mean of all registers moved between the two: the branch's
place at the tree does not hold its place on the routes to a few ps.

Not adopted
-----------

The setting was not taken into the flow. It does not bring the hold cells under 1,200, and it spends 6 ps of the
window's reserve, which sign-off's clocks check and the flat analysis were not run to confirm. The trial did not run
past global routing.
