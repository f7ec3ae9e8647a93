Partition flow in the open tool
===============================

The layout scripts keep to OpenROAD's commands, so the partition flow was also run in OpenROAD 26Q2 itself
(``make flow-part flow-check PNR=openroad``, 8 threads) as a check of that. The first attempt stopped in the power grid
stage. The core was then equal to the outline, so the bottom VSS rail lay on the outline, half outside it, and the open
grid builder removed every via that touched the outline:

.. code-block:: text

   [WARNING PDN-0195] Removing 721 via(s) between M1 and M2 at (48.2490 um, 0.0010 um) for VSS
   [WARNING PSM-0038] Unconnected shape on net VSS at (98.550um, -0.009um) - (181.440um, 0.009um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

The router's own grid builder had accepted the same floorplan. Both levels' cores now stop one row pair (0.54 um)
short of the north and south edges, and the partition's macro columns stand on the core's bottom edge (0.576 um, the
next M4 track). The outline stays 288 row pairs, so mirrored copies keep their rails, and utilization is taken over
the smaller core. On the first netlist the outline went from 181.440 um to 183.168 um (51.66% to 51.53%).

The same runs showed two more differences, both mended in the scripts:

- The open timer's ``get_cells -filter "is_memory == true"`` finds no fakeram, so the report of the C stage failed on an
  empty list. Macro pins are now found by the masters that the block's setup names.
- The open tool's ``global_connect`` skips cells that are already kept (ODB-0383), which left the spare gates and tie
  cells without supplies. The spares are now connected before they are kept.

The full run then passed, on the second netlist (sha256 ``9e6eccac8ffb5762...``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Open tool
     - Team router
   * - run time, floorplan to placement
     - 16 min 25 s
     - about 35 s
   * - worst slack after legalization
     - -204.9 ps
     - -25.0 ps
   * - worst slack after pre-clock repair
     - -69.1 ps (TNS -15.3 ns)
     - +38.5 ps
   * - cells (no taps)
     - 42,034
     - 36,078
   * - floorplan check
     - 25 passed, 0 failed
     - 25 passed, 0 failed

The open tool's timing-driven placement and repair are far weaker on this block, so the flow's figures are the team
router's, and CI must run the flow with it to stay within its time.
