Placement of the partition on the second netlist
================================================

The second synthesized netlist (``build/syn/nds_part/synth.v``, sha256 ``9e6eccac8ffb5762...``, 33,608 cells and 8,631
registers by synthesis) went through the same flow unchanged, with the top's netlist of the same hour (sha256
``a2cb440ff8370d69...``), by ``make flow-part flow-check flow-top flow-check-top flow-pictures`` with both netlists
copied to ``build/flow/netlists/``. The outputs are the flow's default ones in ``build/flow/nds_part/`` and
``build/flow/nds_top/``.

The response queue's paths from ``rd_rsp_ready`` that led the first placement are gone from the report. The worst path
after legalization is now inside the unpacker, from its block register to a child bound, and the aim of -47 ps for
the placed partition is met before the pre-clock repair.

.. code-block:: text

   FLOORPLAN outline 181.440 x 155.520 um, cells 4982.4 um2, macros 9460.0 um2, utilization 51.54%
   LEGALIZED wns -25.0 ps, tns -42.3 ps
   PLACED wns 38.5 ps, tns 0.0 ps, cells 36078, cell area 5841.6 um2, utilization 54.61% (54.96% with taps), SLVT 11.0% of cells

.. list-table::
   :header-rows: 1

   * - Figure
     - First netlist
     - Second netlist
   * - outline
     - 183.168 um x 155.52 um
     - 181.440 um x 155.52 um
   * - worst slack after legalization
     - -83.3 ps (``rd_rsp_ready``)
     - -25.0 ps (``u_unpack``)
   * - C stage from the tag macros, after legalization
     - -0.6 ps
     - +23.5 ps
   * - worst slack after pre-clock repair
     - +27.2 ps
     - +38.5 ps
   * - worst hold slack (ideal clocks)
     - -3.2 ps
     - -3.4 ps (``fill_data`` into ``u_fill_rx``)
   * - die above detailed-routing capacity
     - 3.6%
     - 3.7%, tightest at (65.0, 127.7) um on the way 1 pin edge

Global routing ends without overflow (19.5% of the M2 to M6 tracks used). The floorplan check gives 25 passed and 0
failed; the picture is ``build/flow/nds_part/place.png``. The top on the same pair of netlists is 375.408 um x 411.48 um,
+43.1 ps after legalization and +66.9 ps after repair, and its floorplan check still fails on the outline width alone.
The clock tree, the early macro clock and hold are not in these figures.
