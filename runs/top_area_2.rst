Straight texture bus, top chains by leaf, hold repair without padding
=====================================================================

This run takes three changes into the top after ``top_area_1``. ``make flow-top`` built it (commit 6d35c08 less a
rewording of two comments in ``flow/nds_top/setup.tcl``), with the partition rebuilt from its clock tree stage
because ``flow/common/restitch.tcl`` changed. The partition came out as in ``top_area_1``. A second ``make flow-top``
after the rewording ran the top again from its floorplan and wrote the same ``final.v``, byte for byte.

- Texture bus. Both repeaters of a bit now share one row, so the middle stretch over the line cache has no turn,
  and the rows keep within the cache's height with at most two bits a row (272 rows from 167.67 to 251.10 um). The
  middle stretch is kept to M5 and M6 and routed first up to 150 um. In ``top_area_1`` these nets took the M4
  strips above and below the macros, which carry the fill bus.
- Scan chains. The top's chains are restitched by clock leaf after the tree and the port buffers, with the
  partition's settings. The chains also hold flops of the AXI4-Lite clock, so ``clock_window`` in
  ``flow/common/restitch.tcl`` now reads the first rising clock at a pin, not only ``clk``. The first try stopped
  on ``no rising clock arrival at u_csr.awaddr_in\[8\]$_DFF_P_/CLK``.
- Hold repair. At the clock tree stage and at global routing the top's hold repair leaves alone the ends that meet
  the 6 ps margin. The router's hook sets that option (``tools/router_parts.tcl``).

.. code-block:: text

   TEXTURE BUS 528 inverters sized INVx6_ASAP7_75t_R, 1056 repeaters in columns ..., 272 rows from 167.67 to 251.10 um
   RESTITCH 8 chains: leaf crossings 1840 -> 401, over 8 ps 366 -> 60, hops 24346 -> 11212 um, 98 buffers removed
   HOLD CELLS 1356: 14 on chain hops, 4 on scan input ports, 1338 elsewhere, 0 on both
   CTS advance 64.1 ps, wns 30.4 ps, tns 0.0 ps, worst hold 6.1 ps, ..., hold cells 1356 (0 at macro inputs)
   GROUTE wns 43.5 ps, tns 0.0 ps, worst hold 6.5 ps
   DROUTE 0 violations
   FINAL wns 70.7 ps (slow) 258.5 ps (fast), tns 0.0 ps, worst hold 4.4 ps (slow) -5.5 ps (fast), ..., cells 27135

Results
-------

Counts come from ``python3 scripts/cell_classes.py`` and ``python3 scripts/cell_causes.py --level nds_top`` on this
run's ``final.v`` and ``final.def``, the offsets and the bus's worst edge from ``make texture-window``, and the
stretch lengths from the routed nets of ``final.def``.

.. list-table::
   :header-rows: 1

   * - Top
     - ``top_area_1``
     - This run
   * - placed cells (limit 31,000)
     - 30,518
     - 27,164
   * - hold cells (limit 1,200), repair cells
     - 4,627, 5,155
     - 1,432, 5,010
   * - texture repeaters a bit (limit 3)
     - 2
     - 2
   * - WNS SS, TNS, worst hold SS and FF (flow, final)
     - +46.8, 0, +21.6, +6.4
     - +70.7, 0, +4.4, -5.5
   * - overflow, detailed-routing violations
     - 0, 0
     - 0, 0
   * - pins over the slew limit after routing
     - 9, none on the bus
     - 12, none on the bus
   * - bus's worst edge (limit 320 ps)
     - 281.2 ps
     - 305.5 ps (``texture_repeater269/A``)
   * - middle stretches: M4, longest, median, over 180 um
     - 21.4 mm, 235 um, 155 um, 61
     - 0.1 mm, 245 um, 142 um, 31
   * - stage 1 offset at SS, TT, FF (worst register)
     - -9.9, -15.4, -18.3 (-22.8)
     - -28.6, -29.4, -29.9 (-35.4)
   * - stage 2 offset at SS, TT, FF (worst register)
     - -10.3, -6.6, -5.1 (-17.5)
     - -16.2, -8.5, -5.0 (-23.3)
   * - scan hops on one leaf, across leaves (with hold cells)
     - 2,143, 1,867 (164)
     - 3,610, 394 (10)

The placed count is under the top's limit and the partition's is unchanged, so all levels place 171,076 cells
(4 x 35,978 + 27,164) against 173,000. Every stage register stands within 35.4 ps of the mean at SS, TT and FF on
the extracted routes, against the window of 47.15 ps.

Hold cells by cause
-------------------

.. list-table::
   :header-rows: 1

   * - Cause
     - ``top_area_1``
     - This run
   * - register D behind ``tex_in``
     - 1,274
     - 995
   * - register D behind ``axi_rdata``
     - 294
     - 142
   * - register D behind ``lite_*``
     - 186
     - 184
   * - output ports from the ``rd_rsp_node`` pins and from ``tex_out``
     - 2,292
     - 0
   * - scan hops across clock leaves
     - 304
     - 16
   * - other
     - 277
     - 95

Global routing added 52 hold cells (2,837 in ``top_area_1``). The ``rd_rsp_node`` ports take none. Their cause
was the padding of ends that met the margin (``top_area_1``), and the partitions' launch registers need no change.

The texture bus
---------------

The middle stretches left M4 and 89 % of their wire is on M6, but 31 still run over 180 um and the worst edge rose
to 305.5 ps. The global routes show why. The first routes overflowed by 41,609 tracks, and
``texture_bus_middle_134`` (row 186) was led up to 210 um, down to the strip at 160 um and back, on M5 and M6. The
line-cache macros have their 534 pins each along a whole 84 um edge, so their read and write data cross the cache on
M6 too, and the bus takes about half of the M6 tracks over its rows. The global routes of this run gave these
edges (global-route estimates, our session on ``groute.odb``):

.. code-block:: text

   SLEW 294.263489 texture_repeater269/A texture_bus_middle_134
   SLEW 198.967621 texture_repeater571/A texture_bus_middle_285

Scan shift
----------

``python3 scripts/scan_shift_sim.py --level nds_top`` on this run's ``final.v`` first failed on chains 72, 74, 75 and
81 (``trace 0 chain elements after net scan_in[72]``), while the simulation measured each at its full 357 flops. The
repair had put a ``CKINVDCx20`` on those ``scan_in`` nets, and the script's trace followed only cells named ``BUF``
and ``INV``. ``top_area_1``'s netlist has 8 such cells too. The trace now follows them as inverters, and the second
run passed:

.. code-block:: text

   TRACE nds_top: 104 chains, 38276 scan flops (16 s)
   PASS nds_top scan shift: 104 chains, longest 504 flops, 1264 cycles

A copy of the netlist with the input of that cell on ``scan_in[72]`` (``rebuffer843``) tied to 0 fails on chain 72
alone (``FAIL nds_top scan shift: 1 of 104 chains mismatch``). The script's swap mutant takes flops of chains 0 and 1,
which at the top run through the partitions, and stopped on an ``IndexError`` there.

Hold at FF after routing
------------------------

13 ends behind ``axi_rdata`` miss hold at FF in the flow's final timing, by up to 5.5 ps. They met the margin on
the global routes, where ``top_area_1`` had padded them. The worst, timed as the final stage does (``read_sdc``
after the parasitics):

.. code-block:: text

                         global routes    extracted
   port_buffer5663/Y     22.2 (13.2 fF)   20.1 (9.0 fF)
   rebuffer639/Y         33.7             16.3
   rebuffer640/Y         11.8              9.4
   reference register    271.3            246.5   (u_fill_tracker.entry_node[218], u_axi_rd.beat_data[227])
   slack                 +18.7            -5.5

On the extracted routes the data path from the port is 22 ps shorter, most of it on the wire from the port buffer,
which the global routes had taken 4 fF longer. The port budget's reference register, chosen again on each timing,
arrives 25 ps earlier, and the capture register 22 ps earlier. The margin of 6 ps does not cover the 24 ps that the
end lost. These ends need a hold repair on the routed top.

What failed
-----------

- Hold at FF: 13 ends behind ``axi_rdata`` at -5.5 to -0.4 ps in the flow's final timing.
- The cell check fails on hold cells at the top, 1,432 against 1,200. 995 of them are behind ``tex_in``, 1.9 a
  bit. The repair cells (5,010) are under half of the check's budget, which its ratio band marks as a failure too.
- The partition still misses its targets (1,384 hold cells against 800, 35,978 placed against 35,500).
- 12 pins over the slew limit after routing, none on the bus: four port buffers (``port_buffer9185/Y`` at 389.1 ps
  the worst), and ``rd_rsp_node[238]`` of all four partitions with the wire buffers they drive (321 to 323 ps). They
  were not traced.
- The bus's worst edge is 305.5 ps against 320, and 31 middle stretches still go round. M6 over the line cache is
  short of tracks for the bus and the macros' data together.

Not checked
-----------

- Sign-off, ``make flat-timing`` and the port window of sign-off's clocks check did not run. The offsets were read
  by ``make texture-window``.
- The slews on the global routes were read in a session of our own, not by the flow.
