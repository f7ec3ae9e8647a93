Partition hold repair kept to the ends that miss
================================================

After the scan restitch (run part_scan_leaf_1) the partition still placed 1,384 hold cells, 1,220 of them away from the
scan chains, and three attempts at clocking the port registers in time did not lower that (runs part_port_clocks_1 to 3).
The stage logs show where the cells come from: the tree stage's hold repair inserted 665 and global routing's about 720,
while only a few dozen ends missed hold before each repair. The router's hold repair pads every end that already meets the
margin as well, unless it is told to keep to the ends that miss. The same was seen at the top's global routing, where six
ends that missed drew 2,827 hold cells.

The router's setting (``tools/router_parts.tcl``) now keeps the hold repair to the ends that miss the margin of 6 ps, and the
tree stage and global routing pass it on. The margin itself is unchanged. The partition was rebuilt from the netlists of
release 1.1 with the main line's scripts (restitched chains, crosstalk buffering off) and this setting (build
``area_part_hold_build``), then timed by sign-off's slack and electrical checks alone (``--only slack,electrical``).

.. code-block:: text

   [INFO RSZ-0032] Inserted 43 hold buffers.       (tree stage, setup repair's pass)
   [INFO RSZ-0032] Inserted 619 hold buffers.      (tree stage)
   [INFO RSZ-0032] Inserted 24 hold buffers.       (global routing)
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [INFO RSZ-0032] Inserted 38 hold buffers.
   FINAL wns 15.4 ps (slow) 142.7 ps (fast), tns 0.0 ps, worst hold 2.3 ps (slow) -0.3 ps (fast), ...
   PASS  electrical   13 of 13 items passed, 815 s
   PASS  slack        36 of 36 items passed, 816 s
   figures: period_ns=0.943 setup_slack_ns=0.024288 hold_slack_ns=0.00172

.. list-table::
   :header-rows: 1

   * - Partition
     - Release 1.1
     - part_scan_leaf_1
     - This run
   * - hold cells (limit 800)
     - 3,008
     - 1,384
     - 730 (557 behind ``fill_data``, 34 on scan inputs)
   * - repair cells
     - 3,327
     - 3,372
     - 3,370
   * - placed cells (limit 35,500)
     - 37,660
     - 35,978
     - 35,321
   * - setup, sign-off SS
     - +28.8 ps
     - not run
     - +24.3 ps
   * - hold, sign-off (worst corner)
     - +4.9 ps (FF)
     - not run
     - +1.7 ps
   * - hold, flow's final FF
     - +7.1 ps
     - +5.2 ps
     - -0.3 ps
   * - detailed-routing violations, scan shift
     - 0, pass
     - 0, pass
     - 0, pass (24 chains, longest 357)

The partition meets its hold and placed limits on this layout. The price is hold margin: the flow's own timing after
detailed routing reads -0.3 ps at FF and sign-off +1.7 ps, where release 1.1 kept +4.9 ps. Hold inside a partition has read
up to 6 ps worse in flat timing than in the partition alone, so this layout needs either the flat check or a scripted hold
repair on the routed database before it can be signed off.

Not checked
-----------

- The whole sign-off, the flat timing and window, the ECO stage on this base, and the top on this partition.
