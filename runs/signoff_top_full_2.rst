Whole sign-off of both levels after the top's fixes
====================================================

Two whole runs in sign-off's default folders: ``nds_part`` on commit e0cc441 (the partition's layout of commit
0c4f8eb, with the replay counter in the bench and the new decode vectors) and ``nds_top`` on the layouts of commit
3e4b446 (``nds_top_scan_out_2``).

.. code-block:: text

   SIGNOFF PASS nds_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL nds_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
   fail nds_part: build/signoff/part_full3/report.json says PASS, but changed since: rtl/nds_sync.sv, rtl/nds_clk_rst.sv, rtl/nds_csr.sv, rtl/nds_top.sv
   fail excepted_endpoints: 2198, recorded as 3718 (within 0.02)
   fail exceptions: 10, recorded as 9 (within 0.02)
   fail power_mw: 245.82, recorded as 50.802 (within 1.02)

The four items that failed in ``top_full`` (structure, crossings, electrical, levels) are closed except levels,
and DRC, LVS, slack in both modes, IR drop, coverage and mutants pass.

- Levels: the top's run started while the partition's run was still writing its folder, so it found only the
  older run ``part_full3``, which judged the same GDS before the top's RTL changed. A top run must start after
  the partition's run has ended.
- Record: the main figures moved with the changes (the scan output false path, the port buffers, and a power
  figure that now includes the partitions' macros: 218.7 mW of the 245.8). After such a change the first whole run
  renews ``runs/signoff.csv`` with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``part_full3`` / ``top_full`` (commit 0c4f8eb)
     - ``nds_part`` / ``nds_top`` (this run)
   * - partition setup SS, hold FF (func)
     - +28.8 ps, +4.9 ps
     - +28.8 ps, +4.9 ps (same layout)
   * - partition mutants, all and control
     - 26 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - top setup SS, hold FF (func)
     - +62.5 ps, +9.9 ps
     - +64.5 ps, +6.9 ps
   * - top hold FF (shift)
     - +9.9 ps
     - +6.9 ps
   * - top IR drop
     - 1.53%
     - 1.49%
   * - top line and branch coverage
     - not read
     - 99.3%, 98.5%
   * - top mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - failing checks at the top
     - structure, crossings, electrical, levels
     - levels, record

The partition's survivors are 8 (``node_q`` bit 20 inverted after the beat-0 load, which beat 1 puts right in
every legal stream, so no stimulus at the ports can show it), 93 and 109 (the fill-found flags stuck at 1, which
change only a fill that matches no decoding entry; the top sends a partition a fill only for an entry that it
holds, and a reset or invalidate clears both levels together). The top's one control survivor is the same flag
(``u_part0.u_node_cache.fill_found`` stuck at 1). They are listed in the README as survivors with these reasons,
which come from reading the RTL and the bench, not from a proof.
