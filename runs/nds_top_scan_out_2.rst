The top with the partitions' chains, port buffers and the reset select
=======================================================================

The top's whole sign-off run ``top_full`` (commit 0c4f8eb) failed on structure, crossings, electrical and levels, and
the scan shift simulation lost 96 of 104 chains at the top's pins. This run series (commit 35c7e53 for the RTL, then
3e4b446 for the flow) took the top from synthesis to GDS again with three fixes, each from those reports.

Causes and fixes
----------------

- Structure and scan: ``nds_top`` tied ``scan_out[95:0]`` low. The RTL now drives them from the partitions'
  ``scan_out`` pins. The first attempt (``nds_top_scan_out_1``) timed them in the functional mode at the 470 ps
  budget of the west edge, missed setup by 61.9 ps after the tree and overflowed global routing. The pins are
  defined only in shift, so their functional setup is now a false path with that reason, and the shift mode times
  them.
- Crossings: synthesis had built the core reset's test-mode select as an OA222 that also held the term
  (``rst_n`` or synchronized reset), so with ``test_mode`` held at 0 the raw reset still reached the partitions'
  ``rst_n`` pins and 843 registers. The select is now an instantiated AO22 and inverter inside ``nds_sync``.
- Electrical: ``rd2_req_ready`` is read back by the top, and its net met logic with no port buffer. The tree stage
  now gives every output that the top reads back (98 of them) a buffer beside its pin, and the pin's net keeps the
  port's name.
- Detailed routing left one short between ``scan_out[86]`` and a neighbour at the west pins (6.6 um, 165.4 um on M6).
  The stage now makes a second call from the wires of the first, which closed it.
- Flat timing of the first routed result read hold -24.4 ps at the fast corner from ``scan_in`` into the
  partitions' first scan flops, and the tree stage was given 40 ps of margin on those inputs (commit 3e4b446, 88
  more hold cells). That reading came from a flat analysis that left its parasitics out (``targets_2``), so the
  margin was taken back in commit 3bb93c4. The figures below are those of the build with the margin, which the
  whole sign-off runs judged; the build without it (3,118 hold cells, 36,977 cells) routed with the same result.

.. code-block:: text

   CTS advance 58.0 ps, wns 27.0 ps, tns 0.0 ps, worst hold 6.8 ps, C stage 120.0 ps, macro input hold 25.3 ps (fast) 115.0 ps (slow), hold cells 3206 (4 at macro inputs)
   GROUTE wns 37.5 ps, tns 0.0 ps, worst hold 6.8 ps
   DROUTE 1 violations after the first call
   DROUTE 0 violations
   FINAL wns 821.8 ps (slow) 883.0 ps (fast), tns 0.0 ps, worst hold 14.1 ps (slow) 6.9 ps (fast), ... cells 36938, cell area 4462.1 um2

The final stage's setup figure counts from the flow's own extraction and is not the sign-off figure; the whole
sign-off run ``nds_top`` of these layouts is in ``signoff_top_full_2``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_full`` (commit 0c4f8eb)
     - this run
   * - chains that reach the top's pins (scan shift simulation)
     - 8 of 104
     - 104 of 104
   * - constant outputs not allowed (structure)
     - 96 scan outputs
     - none
   * - raw ``rst_n`` reaching logic (crossings)
     - 4 partition pins and 843 registers
     - none (sign-off ``--only structure,crossings``)
   * - tree stage: setup, hold cells
     - +8.3 ps, 3,676
     - +27.0 ps, 3,206
   * - global routing overflow
     - 0
     - 0 (tightest gcell 143%, at the spine's middle)
   * - detailed routing violations
     - 0
     - 0 after the second call
   * - placed cells in the top
     - 37,441
     - 36,938

Not checked here: the port-register window across the partition boundary, which flat timing reads and which this
run did not change (``targets_2``).
