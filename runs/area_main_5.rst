Delay cells for the top's hold repair (area_main_5)
===================================================

The build after area_main_4, from that build folder, with one change at the top: its hold repairs (clock tree stage,
global routing and the routed repair) may use the kit's delay cells HB1xp67 to HB4xp67, which the platform's bar on
fractional drive strengths keeps from every repair (``hold_delay_cells`` in the top's setup). The partition's stages
ran again because the common global-route and final scripts changed, and came out as in area_main_4. Committed as
41f9e30 with the changes of area_main_3 and area_main_4.

Cause
-----

After area_main_4 the top's hold cells were 1,978, 1,260 of them behind ``tex_in``. Each stage 1 register needs about
25 ps at FF beyond what its port buffer and wire give (area_main_3). The buffers that the repair could use give 12 to
18 ps each at FF, so most bits took two or three. At FF the delay cells give 12 (HB1) to 34 ps (HB4) at a light load,
for the area of a BUFx2 to a BUFx4, so one serves a bit.

Result
------

.. code-block:: text

   nds_top   HOLD CELLS 846 at the clock tree stage (1,814 in area_main_4)
   nds_top   GROUTE wns 21.4 ps, tns 0.0 ps, worst hold 7.0 ps
   nds_top   ROUTED HOLD before: wns 51.6 ps (slow) 239.3 ps (fast), worst hold 7.5 ps (slow) -5.0 ps (fast)
   nds_top   ROUTED HOLD round 1: 40 cells added or resized, 80 nets rerouted; ... worst hold 7.5 ps (slow) 7.1 ps (fast)
   nds_top   FINAL wns 51.6 ps (slow) 240.3 ps (fast), tns 0.0 ps, worst hold 7.7 ps (slow) 5.9 ps (fast)
   delay cells in the routed top: 129 HB1xp67, 137 HB2xp67, 374 HB3xp67, 244 HB4xp67

``scripts/cell_classes.py`` and ``scripts/cell_causes.py``:

.. code-block:: text

   CELLS nds_part hold cells       750 budget   800 ( 0.94) PASS
   CELLS nds_part repair cells    3632 budget  3400 ( 1.07) PASS
   CELLS nds_part placed cells   35409 budget 35500 ( 1.00) PASS
   CELLS nds_top  hold cells       982 budget  1200 ( 0.82) PASS
   CELLS nds_top  repair cells    4841 budget  9988 ( 0.48) FAIL
   CELLS nds_top  placed cells   26742 budget 31000 ( 0.86) PASS
   CELLS nds_top  texture repeaters 1056 budget 1584 ( 0.67) PASS, at most 2 on a bit
   all levels: 4 x 35,409 + 26,742 = 168,378 (limit 173,000)
   CAUSES nds_top hold: tex_in 542, other register D 280, partition pins 139, scan inputs 18, logic 3

Every area limit is met. The repair class's budget is still the rate taken from the first-pass layouts (8% of the logic
and a repeater every 40 um of long net), and the recovered top needs under half of it, which the check's 25% rule
fails.
