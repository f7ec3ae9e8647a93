First placement of the partition
================================

The partition went through floorplan, power grid, scan swap and placement on the first complete synthesized netlist
(``build/syn/nds_part/synth.v``, sha256 ``525ed81cda9eab7c...``, 35,297 cells and 8,578 registers by synthesis), with
``constraints/nds_part_func.sdc`` at the slow corner (SS, 0.63 V, 100 C, 5% derates from the SDC, ideal clocks). The
layout was placed and timed by the router, ``make flow-part flow-check flow-pictures`` with the netlist copied to
``build/flow/real/`` so that it could not change under the run. The figures below are from the run with the core inset
that the open-tool run led to, before the scan chains were folded; the run after the fold gave -83.3 ps after
legalization and +27.2 ps after repair.

Floorplan
---------

At 52% of the core (cells plus macros at the floorplan), the outline came out at 183.168 um x 155.52 um, against the
first cut of 170 um. The netlist holds 5,117.5 um2 of cells against the 4,288 um2 that the first cut allowed, so the
width follows the netlist. The top grows by the same amount on each partition column.

.. code-block:: text

   FLOORPLAN outline 183.168 x 155.520 um, cells 5117.5 um2, macros 9460.0 um2, utilization 51.53%
   ECO region 31.104 143.100 63.936 155.520, 3 arbiter cells

Worst paths
-----------

The C stage from the macros was read first. With ideal clocks and the macros not yet clocked early, the worst path from a tag
macro (239.8 ps derated clock-to-output, tag compare, select fanout) reached the response queue at -0.6 ps after
legalization and at +75.3 ps after the repair that follows it. The 60 ps by which the macros are to be clocked early
is not in these figures.

The worst paths of the block after legalization all start at ``rd_rsp_ready``. The port arrives at 480 ps and steers
the load enables of every response queue entry (about 3,100 flops):

.. code-block:: text

   480.0  480.0 v input external delay
    39.9  519.9 v rd_rsp_ready (in)
   ...
   111.7  882.4 v load_slew5176/Y (BUFx3_ASAP7_75t_R)     fanout 33
    63.5  946.0 v _43568_/Y (AO32x1_ASAP7_75t_L)
                -82.4   slack (VIOLATED)

One setup repair before the clock tree (``repair_timing -setup`` in ``flow/nds_part/place.tcl``) closes them, with
buffering and sizing only where paths fail. SLVT stays at 12.2% of the cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - After legalization
     - After pre-clock repair
   * - worst setup slack
     - -82.4 ps
     - +40.3 ps
   * - total negative slack
     - -5,056 ps
     - 0
   * - C stage from the tag macros
     - -0.6 ps
     - +75.3 ps
   * - worst hold slack (ideal clocks)
     -
     - -3.2 ps (``fill_data`` inputs into ``u_fill_rx``)
   * - cells (no taps)
     -
     - 38,108
   * - cell area
     -
     - 6,002.7 um2
   * - utilization, cells and macros over the core
     - 51.53% (netlist)
     - 54.66% (55.01% with taps)

Congestion
----------

Global routing on M2 to M6 ends with no overflow. The first routes were short of tracks on 2,569 gcell edges, and 3.7%
of the die is above what detailed routing can fill, the tightest spot at (63.8, 104.9) um, on the pin edge of the way 1
column, as the plan expected for the pin edges of the 64x256 macros. The picture is
``build/flow/real/nds_part/place.png``.

Placement density
-----------------

Three target densities were run on the same netlist, before the core inset. 0.55 was kept: it gave
the least congestion, and the pre-clock repair closed every one of them.

.. list-table::
   :header-rows: 1

   * - Density
     - Slack after legalization
     - After repair
     - Die above detailed-routing capacity
   * - 0.55
     - -85.4 ps
     - +41.3 ps
     - 3.1%
   * - 0.62
     - -104.5 ps
     - +23.8 ps
     - 4.0%
   * - 0.70
     - -46.2 ps
     - +43.5 ps
     - 7.2%

Not checked
-----------

Hold is read with ideal clocks, the macros without their early clock, and the partition's own port budgets as the SDC
gives them. The ``rd_rsp_ready`` paths close only through repair; the response queue's load enables are a matter for the
reader port's RTL if they come back after the clock tree. Each density was run once, with one placement seed.
