Both levels rebuilt from a clean checkout and signed off
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone: synthesis, both levels to GDS with their views, the
whole sign-off run of the partition (commit 3bb93c4) and then of the top (commit fa4a19b, which changed only the
pending list), then the scan shift simulation, the four-state check and the targets. Both runs renewed
``runs/signoff.csv``, since the top's figures had moved with its fixes.

.. code-block:: text

   SIGNOFF PASS nds_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS nds_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  levels       1 of 1 items passed, 0 s
   PASS nds_top scan shift: 104 chains, longest 504 flops, 1264 cycles
   PASS nds_part scan shift: 24 chains, longest 357 flops, 970 cycles
   XCHECK PASS: no control output unknown in 400 cycles after reset
   TARGET slvt PASS: 7.4% of logic cells over all levels (partition 7.7%, top 6.3%; with fill and taps, partition 4.3%, top 4.5%), limit 35%
   TARGET ir_drop PASS: partition 0.484% (limit 0.8), top 1.551% (limit 2.2), sum 2.036% (limit 3)
   targets: 4 passed, 3 failed

The partition's layout came out identical to that of commit 0c4f8eb (37,632 cells in the flow's final stage, the
same slack to the picosecond), and the top's to the build of ``nds_top_scan_out_2`` without the later scan-input
margin (36,977 cells). Runs repeat at a fixed thread count.

Three earlier starts were stopped: the first ran without ``--record`` and would have failed the record check; the
second carried the 22 ps partition hold margin that ``targets_2`` later took back; in the third, the top's run
found two pending rows over items that now pass, because the list had not been committed, and it was restarted on
the committed list.

Slack by level, mode and corner (ns for shift setup, ps otherwise; TNS is 0 everywhere):

.. list-table::
   :header-rows: 1

   * - Level, mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - nds_part, func
     - +28.8
     - +110.5
     - +149.6
     - +18.3
     - +12.8
     - +4.9
   * - nds_part, shift
     - +6.22 ns
     - +6.29 ns
     - +6.33 ns
     - +18.3
     - +12.8
     - +4.9
   * - nds_top, func
     - +62.8
     - +193.3
     - +247.8
     - +24.3
     - +15.4
     - +8.3
   * - nds_top, shift
     - +4.24 ns
     - +4.48 ns
     - +4.61 ns
     - +24.3
     - +15.4
     - +8.3

The targets step failed on the placed-cell count and on the port-register window at both corners, and passed
the utilization, channels, IR split and SLVT share. Flat timing of the two routed levels (sign-off's parasitics,
each partition by ``-path``) gives setup +29.4 ps at
SS and hold +4.9 ps at FF in the functional mode, and setup +4.22 ns and hold +4.9 ps in the shift mode. The
port-register window misses at both corners (+91.8 ps at SS, -54.8 ps at FF against 47.15 ps), for the reasons in
``targets_2``. Placed cells over all levels are 187,647 (4 x 37,660 + 37,007) against about 129,000.

IR drop is 0.48% in the partition and 1.55% in the top, 2.04% together against 3%. Power at the workload is
48.8 mW a partition and 245.4 mW at the top, whose figure takes in the partitions' macros.
