Both levels from the main line's area recovery
==============================================

The first build of both levels with every area measure on the main line together: the partition's chains ordered by
clock leaf (part_scan_leaf_1), the router's crosstalk buffering off (top_noise_cures_1), the hold repair kept to the
ends that miss at both levels (part_hold_repair_1, top_area_2), and the top's planned texture bus, its stage branches
and its chains by leaf (top_area_2). ``make flow-top`` ran every stage of both levels at commit 6ebe844 from the netlists
of release 1.1 (build ``area_main_build``; the later commits change documents only). The top was then timed by
sign-off's slack and electrical checks alone.

.. code-block:: text

   CELLS nds_part hold cells             730 budget       800 ( 0.91) PASS
   CELLS nds_part placed cells         35321 budget     35500 ( 0.99) PASS
   CELLS nds_top  hold cells            1759 budget      1200 ( 1.47) FAIL
   CELLS nds_top  repair cells          4810 budget     10004 ( 0.48) FAIL
   CELLS nds_top  placed cells         27293 budget     31000 ( 0.88) PASS
   CELLS nds_top  texture repeaters     1056 budget      1584 ( 0.67) PASS
   CELLS FAIL: 168577 placed over all levels (4 x 35321 + 27293), limit 173000
   FINAL wns 42.8 ps (slow) 251.8 ps (fast), tns 0.0 ps, worst hold 17.2 ps (slow) 0.4 ps (fast), ...   (top, flow)
   PASS  electrical   13 of 13 items passed, 860 s
   FAIL  slack        40 of 42 items passed, 861 s
           fail hold/func/FF: -0.002044 ns (at least 0), axi_rdata[3] to u_axi_rd.beat_data[3]$_DFF_P_/D; 4 of 10037 endpoints miss, by 0.003645 ns in all
   figures: period_ns=0.943 setup_slack_ns=0.057837 hold_slack_ns=-0.002044

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This build
   * - placed cells, partition / top / all levels
     - 37,660 / 36,816 / 187,456
     - 35,321 / 27,293 / 168,577
   * - hold cells, partition / top
     - 3,008 / 4,903
     - 730 / 1,759 (1,064 behind ``tex_in``, 204 at partition pins)
   * - repair cells, partition / top
     - 3,327 / 10,971
     - 3,370 / 4,810
   * - texture cells a bit, most
     - 13
     - 2
   * - setup, sign-off SS: partition / top
     - +28.8 / +67.1 ps
     - +24.3 (part_hold_repair_1) / +57.8 ps
   * - hold, sign-off worst: partition / top
     - +4.9 / +9.7 ps
     - +1.7 (part_hold_repair_1) / -2.0 ps (4 ends behind ``axi_rdata`` at FF)
   * - detailed-routing violations, overflow
     - 0, 0
     - 0, 0

The partition came out byte for byte as in part_hold_repair_1. The top holds more hold cells than in top_area_2 (1,432),
which had the partition of part_scan_leaf_1: with this partition 204 hold cells stand at the partitions' pins. The
twelve pins that the flow's own timing showed over the slew limit in top_area_2 pass sign-off's electrical check here.

What is left
------------

- Four hold misses at the top, 3.6 ps in all, for a scripted hold repair on the routed top.
- The top's hold cells (limit 1,200), most behind ``tex_in``.
- The repair class's budget: its rate was taken from the first-pass layouts and the recovered top is under half of
  it, which the check's 25% rule fails.
- The ECO stage on this base (run eco_restitch_1 showed the arbiter's logic rebuilt by the base's repairs), the whole
  sign-off of both levels, flat timing and the port-register window.
