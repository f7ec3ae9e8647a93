Static IR drop at the tag macros
===============================

The whole sign-off of the routed partition (``build/signoff/part_full``) failed the static drop check, with
1.27% on VDD and 1.56% on VSS against the limit of 0.8%. Both worst points were the two tag macros
(``fakeram7_64x21``) that close the north end of the channel. The data macros dropped about 0.2% at 5 mW each,
while the tag macros, at 3.5 mW each by the same power figures, dropped six times as much.

.. code-block:: text

   fail drop/VDD: 1.2671 % (at most 0.8), 8.87 mV at u_node_cache.g_way[1].u_tag.u_macro (55.507, 137.328)
   fail drop/VSS: 1.5643 % (at most 0.8), 10.9 mV at u_node_cache.g_way[0].u_tag.u_macro (41.011, 137.328)

Cause
-----

A tag macro is 5.51 um wide, and the core grid's M5 straps (0.12 um, one VDD and one VSS strap every 5.4 um)
cross it only once per net, except VDD over way 0, which gets two. Sign-off's ``ir/VDD.current.csv`` shows the
whole 5 mA of way 1's tag macro entering through the one VDD strap at x = 54.49 um, from three M6 crossings
(2.29, 1.79 and 0.78 mA). Each of its M4 supply pins (0.096 um wide) is tapped by that strap alone. Way 0's only
VSS strap runs at x = 43.5 um along the macro's east edge, 2.5 um from its middle, so its current also runs along
the thin M4 pins. The data macros are 33 um wide and have six straps of each net over them.

The grid stage alone, with the two macro powers that sign-off used (5.07 mW for a 64x256 macro and 3.5 mW for a
64x21 macro), gave the same 1.27% and 1.56% in ``analyze_power_grid`` (scratch runs in ``build/flow_ir/scratch``),
so the standard cells add nothing at these points. With the resistance of one layer at a time set to zero, the
drop fell by these amounts:

.. list-table::
   :header-rows: 1

   * - Layer taken out
     - VDD (points of %)
     - VSS (points of %)
   * - M5 straps
     - 0.61
     - 0.66
   * - V4 (M4 pin to M5)
     - 0.37
     - 0.30
   * - M4 supply pins of the macro
     - 0.32
     - 0.66
   * - V5 (M5 to M6)
     - 0.18
     - 0.19

Fix
---

``flow/nds_part/pdn.tcl`` gives the tag macros a grid of their own: four pairs of M5 straps (0.12 um wide, 1.2 um
pitch, first strap 0.768 um from the macro's origin), joined down to the M4 pins and up to the core's M6 straps.
The straps stay at least 0.7 um from the pin edge on either flip. The data macros keep their grid. This grid has
its 2 um halo at the sides only, because with a halo above and below the macro the core's straps stopped short of
the rail of the row under it, which then had no via over 13 um (PDN-0257). The outline, the pins, the supply pins
and the macro places are unchanged. The partition's final DEF has the same die area, the same PINS section and
the same macro placements as ``build/flow/nds_part/final.def``.

The partition was rebuilt in ``build/flow_ir`` with ``make FLOW_OUT=build/flow_ir PNR_THREADS=4
build/flow_ir/nds_part/final.def build/flow_ir/nds_part/final.gds`` (3 min, from the netlist
``build/syn/nds_part/synth.v``), and judged with ``signoff run signoff/nds_part.toml -D flow=build/flow_ir -j 4
--only ir,power,grid,routing,slack --out build/signoff/part_ir``. A rebuild after the last edit to the script's
comments gave a byte-identical ``final.def``.

.. code-block:: text

   FINAL wns 16.0 ps (slow) 144.0 ps (fast), tns 0.0 ps, worst hold 14.0 ps (slow) 7.2 ps (fast), cells 37813, cell area 5942.5 um2
   PASS  grid         7 of 7 items passed, 279 s
   PASS  slack        36 of 36 items passed, 366 s
   PASS  routing      6 of 6 items passed, 499 s
   PASS  power        3 of 3 items passed, 616 s
   FAIL  ir           2 of 3 items passed, 735 s
           fail pending/*: nothing fails under the pending row nds_part:ir: remove the row
   pass drop/VDD: 0.56143 % (at most 0.8), 3.93 mV at clkbuf_leaf_8_clk (99.738, 62.91)
   pass drop/VSS: 0.52829 % (at most 0.8), 3.7 mV at port_buffer4782 (98.793, 1.62)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``part_full``)
     - After (``part_ir``)
   * - static drop, VDD
     - 1.27% (8.87 mV)
     - 0.56% (3.93 mV), at a clock buffer
   * - static drop, VSS
     - 1.56% (10.95 mV)
     - 0.53% (3.70 mV), at a port buffer
   * - drop of the grid stage with macro power only (VDD, VSS)
     - 1.27%, 1.56%
     - 0.43%, 0.40%
   * - power at the workload
     - 48.66 mW
     - 48.41 mW
   * - setup slack, sign-off
     - +13.8 ps
     - +23.4 ps
   * - hold slack, sign-off
     - +6.5 ps
     - +7.1 ps
   * - setup and hold slack, flow (final stage)
     - +11.9 ps, +7.0 ps
     - +16.0 ps, +7.2 ps
   * - global routing overflow after repair, detailed route violations
     - 0, 0
     - 0, 0
   * - M5 resource in global routing
     - 919,592
     - 918,936
   * - router violations, sign-off
     - 0
     - 0

The tag macros themselves now read 0.43% on VDD and 0.40% on VSS in sign-off's ``ir/`` files. The worst points
are standard cells between the M5 straps, in the middle of the partition. Those cells were already at 0.65% on
VDD in the run before (a clock buffer and fill at (99, 87) um), so 0.56% is the grid's level away from the macros,
and the margin to the limit is 0.24 points. The only failure left in the check is its row in
``signoff/pending``, which is to be removed.

The partition was placed and routed again, on 4 threads where the last run had 8, so the slack differs from that
run by the rerun as well as by the grid. The two were not separated.

Not checked
-----------

The sign-off run took only the five checks above, so DRC, LVS and the rest of the whole sign-off were not run on
this layout, and the spacing between the new straps and their neighbours is left to the DRC deck. The abstract and
timing views of the partition were not written in ``build/flow_ir``, and the top was not built on it. The tag
macros' power is Liberty's and the locked figure, so the drop is only as good as those estimates.
