Grant logic kept and a longer stage 2 branch (area_main_4)
=========================================================

The build after area_main_3's trial A, on the same machine, from that build folder (stages rerun where their inputs
changed):

- The partition reads its constraints once in the clock tree stage again, as in area_main_2.
- The partition marks the arbiter's grant logic as kept before its timing-driven global placement
  (``flow/nds_part/grant_logic.tcl``): the combinational fan-in cone of the arbiter's registers, back to registers,
  macros and ports, 18 cells as synthesis wrote them. The ECO stage lifts the mark before it lays in the patch.
- The top reads its constraints again before its setup repairs and before the hold repair of the clock tree stage.
- The top's stage 2 branch may take up to eight delay cells (``branch_delay_limit``).

ECO provision
-------------

``make eco-part`` on this partition:

.. code-block:: text

   GRANT LOGIC 18 cells kept from the repairs                                              (place stage)
   ECO grant logic: 18 of 65 cells kept by the base
   ECO 24 patch cells: 4 on spare gates, 20 new
   ECO swept 1 cells: _35854_
   ECO routed: wns -100.4 ps (slow) 142.0 ps (fast), worst hold 12.6 ps (slow) 6.5 ps (fast)
   ECO repair round 2: 0 added, 1 resized; wns 15.3 ps (slow) 142.0 ps (fast), worst hold 12.6 ps (slow) 6.5 ps (fast)
   ECO cells added 24, moved 0, resized 0, removed 5, spares used 8, nets rerouted 40

The patch is again release 1.1's: 24 cells, one swept gate, 40 nets rerouted, against 62 cells and 139 added on the
partition of run eco_restitch_1. Of the 65 cells in the routed cone, the 47 unmarked ones are repair buffers on the
cone's nets, which the patch does not need to meet.

Cells and the flow's timing
---------------------------

.. code-block:: text

   nds_part  FINAL wns 21.4 ps (slow) 144.0 ps (fast), worst hold 12.6 ps (slow) 6.0 ps (fast)
   nds_top   BRANCH texture_west at slow: mean -9.8 ps, at fast: mean -24.0 ps
   nds_top   BRANCH texture_east at slow: mean 0.6 ps, at fast: mean 5.6 ps
   nds_top   ROUTED HOLD before: ... worst hold -4.9 ps (slow) -7.9 ps (fast)
   nds_top   ROUTED HOLD round 1: 53 cells added or resized ... worst hold 7.3 ps (slow) 6.2 ps (fast)
   nds_top   FINAL wns 55.2 ps (slow) 255.7 ps (fast), worst hold 8.3 ps (slow) 7.9 ps (fast)

   CELLS nds_part hold cells      750 budget   800 PASS;  placed 35,409 budget 35,500 PASS
   CELLS nds_top  hold cells     1978 budget  1200 FAIL;  placed 27,736 budget 31,000 PASS
   CELLS all levels 169,372 (limit 173,000)
   CAUSES nds_top hold: tex_in 1,260, axi_rdata 241, other register D 241, partition pins 204, scan inputs 25

Stage 2 now stands behind the mean at FF (+5.6 ps) and ``tex_out`` needs no hold cells. Stage 1 lost ground in the
tuning after the block clocks (-24.0 ps at FF, against -29.4 in trial A), and ``tex_in`` keeps 1,260 hold cells, 2.4 a
bit, from buffers of 12 to 18 ps at FF where each bit needs about 25 ps. That is the next measure (area_main_5).
