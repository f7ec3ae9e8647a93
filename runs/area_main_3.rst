Top hold: the port budgets read again before the clock tree stage's repairs (area_main_3)
=========================================================================================

Three builds on the machine of area_main_2, each from an empty or partly reused build folder of the main line.

Repeat of area_main_2
---------------------

``make flow-part flow-top`` at commit e8698a5 from an empty build folder gave area_main_2's figures to the cell: 35,323
placed and 732 hold cells in the partition, 27,875 placed and 2,168 hold cells at the top, flow hold +3.6 ps at FF on
the top. On this machine the flow repeats itself, so the difference to area_main_1 is the machine's.

``scripts/cell_causes.py`` on that top gives the hold cells by cause:

.. code-block:: text

   CAUSES nds_top     hold   all                                    2168
   CAUSES nds_top     hold   register D                             1869
   CAUSES nds_top     hold     from port tex_in                     1547
   CAUSES nds_top     hold   partition pin                           217
   CAUSES nds_top     hold   logic input                              39
   CAUSES nds_top     hold   scan input                               27
   CAUSES nds_top     hold   macro input                              13
   CAUSES nds_top     hold   output port                               3

Cause: a stale reference register
---------------------------------

``tex_in`` takes about three hold cells a bit. The clock tree stage's hold repair started from a worst hold of
-61.2 ps at FF, at ``u_tex_west.data_out[166]``. The same path on the stage's own database, timed after a fresh reading
of the constraints, reads +24.3 ps with its three BUFx4 hold cells (16.0 to 16.5 ps each at FF), so it needed about
25 ps, not 61:

.. code-block:: text

   252.3 ^ u_fill_bus.fill_data[222]$_DFF_P_/CLK  (reference register, final stage)
   264.4 v port_buffer9704/Y
   313.4 v u_tex_west.data_out[166]$_DFF_P_/D      after three hold cells
   268.2 ^ u_tex_west.data_out[166]$_DFF_P_/CLK    + 8.0 uncertainty + 6.5 hold time
   30.7   slack (MET), final stage, extracted

The port budgets count from the register whose clock arrival lies nearest the mean (``at_mean_arrival``), and that
register is chosen when the constraints are read. The top's clock tree stage read them after building the port-register
branches, then moved the tree (the hardened blocks' clock pins, the scan restitch, the branches tuned again) and
repaired setup and hold against the old reference.

Trial A: constraints read again at both levels, grant logic kept after global placement
-------------------------------------------------------------------------------------

The constraints were read again before the timing repairs of the clock tree stage, at the top and in the partition's
common stage, and the partition marked the arbiter's grant logic as kept from the repairs (for the ECO provision, see
area_main_4) after its global placement.

.. code-block:: text

   nds_part  HOLD CELLS 746 at the tree stage; 847 in all (limit 800)
   nds_part  GRANT LOGIC 71 cells kept: the timing-driven global placement had already buffered and sized the cone
   nds_top   HOLD CELLS 1650 at the tree stage; 4,228 in all, 2,251 of them behind u_tex_east.data_out to tex_out
   nds_top   BRANCH texture_west at fast: mean -29.4 ps; texture_east at fast: mean -16.3 ps (aim +18)
   nds_top   FINAL ... worst hold 14.1 ps (slow) -2.1 ps (fast), 30,135 placed

Stage 1 stood where it was aimed, and ``tex_in`` fell from 1,547 to 1,052 hold cells. But the partition's new views
moved the top's tree, and the stage 2 branch, which launches ``tex_out`` and must stand behind the mean, found no tap
late enough: its search stopped at four delay cells, and stage 2 came out 16 ps before the mean at FF. The global route
stage then gave ``tex_out`` 2,520 hold cells. In the partition the hold cells rose from 732 to 847, over the limit,
with both of its changes in; the build does not tell them apart.

Not adopted as it stood: the partition keeps its single reading, and the next build (area_main_4) lets stage 2's
branch take up to eight delay cells.
