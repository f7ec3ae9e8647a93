Main line with the routed hold repair (area_main_2)
===================================================

Both levels were built again from an empty build folder on a new machine at commit ccf25a0, which adds a hold repair
on the routed database of each level (``flow/common/final.tcl``): the routed block is extracted, only ends under 6 ps
get hold cells with every other cell locked, and only the nets of the new cells are rerouted. It answers the top's
hold miss of run area_main_1 (-2.0 ps at FF on four ends behind ``axi_rdata``). Sign-off ran only its slack and
electrical checks on each level (``signoff run ... --only slack,electrical``), so this is no sign-off.

.. code-block:: text

   nds_part  ROUTED HOLD before: ... worst hold 6.7 ps (slow) 2.9 ps (fast)
             ROUTED HOLD round 1: 2 cells added or resized, 4 nets rerouted; ... worst hold 11.4 ps (slow) 6.3 ps (fast)
   nds_top   ROUTED HOLD before: ... worst hold 21.1 ps (slow) 1.7 ps (fast)
             ROUTED HOLD round 1: 8 cells added or resized, 16 nets rerouted; ... worst hold 22.5 ps (slow) 7.2 ps (fast)

   nds_part  PASS slack; setup_slack_ns=0.024288 hold_slack_ns=0.005104
   nds_top   PASS slack; setup_slack_ns=0.0952 hold_slack_ns=0.000616
             FAIL electrical: slew/func/SS: 1 pins over; worst port_buffer9626/Y 0.3324 ns (at most 0.32)

The partition's sign-off hold rose from +1.7 to +5.1 ps, and the top's from -2.0 to +0.6 ps. The top's
flow read +3.6 ps at FF after fill, so sign-off's extraction is still about 3 ps less generous there than the flow's.

The new build did not repeat area_main_1's top: on this machine the top placed 27,875 cells with 2,168 hold cells
(area_main_1: 27,293 and 1,759) and closed setup at +95.2 ps (+57.8). The partition came out within a few cells of
area_main_1 (35,323 placed, 732 hold cells). The clean build of release 1.1's scripts on the same machine (run
signoff_release_6) did repeat release 1.1's figures, so the top's change is the main line's own sensitivity, not yet
explained.

Cells (``scripts/cell_classes.py``):

.. list-table::
   :header-rows: 1

   * - Class
     - Partition
     - Top
   * - Placed (limit 35,500 / 31,000)
     - 35,323
     - 27,875
   * - Hold cells (limit 800 / 1,200)
     - 732
     - 2,168 (FAIL)
   * - Repair cells
     - 3,370
     - 4,844
   * - Texture repeaters, most on one bit (limit 3)
     - 
     - 1,056, 2

All levels place 169,167 cells against 173,000.

Port buffer slew
----------------

The two buffers were placed by the tree stage's port buffering and drive a long wire to their pins. The routed repair
now also sizes up each port buffer whose output misses the slew limit on the extracted wire (to BUFx4, past its
dont_touch mark) and fails the stage if one still misses (commit 2c3afcc). Only the top's final stage ran again:

.. code-block:: text

   ROUTED HOLD before: ... worst hold 21.1 ps (slow) 1.7 ps (fast), 2 port buffers over the slew limit
   ROUTED HOLD round 1: 10 cells added or resized, 20 nets rerouted; ... worst hold 22.5 ps (slow) 7.2 ps (fast)
   PASS  electrical ... PASS  slack 42 of 42 items passed
   figures: period_ns=0.943 setup_slack_ns=0.0952 hold_slack_ns=0.000616

The top now passes sign-off's slack and electrical checks, with 0.6 ps of hold at FF.

Open
----

- The top's hold cells, 2,168 against 1,200.
- No whole sign-off run, flat timing or ECO stage on these layouts.
- The top's hold at FF is +0.6 ps in sign-off against +3.6 ps in the flow's final report: the routed margin of 6 ps
  leaves little once sign-off's extraction is applied.
