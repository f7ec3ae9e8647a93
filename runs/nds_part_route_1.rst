First routing of the partition
==============================

The partition went on from the clock tree through global routing (``flow/common/groute.tcl``: route, repair of
setup and hold on the global routes, antenna check, and a gate that stops the flow on overflow or on setup worse
than -20 ps), detailed routing on M2 to M6 with pin access on M1 (``flow/common/droute.tcl``, which fails on any
violation left), fill and extraction (``flow/common/final.tcl`` and ``report_final.tcl``), then the GDS merge, the
abstract and one timing view a corner. The first two attempts stopped in detailed routing, each time at macro
pins that the floorplan had closed off.

Tag macros against the data columns
-----------------------------------

The tag macros stood flush against the top data macro of each column (0.014 um apart), on the column's pin edge.
The data macro's pins along its top 11.2 um were then reachable only through the gap, and the router gave up
after four rounds:

.. code-block:: text

   [WARNING DRT-9910] 176 violations are left after 4 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks (most over u_node_cache.g_way\[0\].g_third\[2\].u_data.u_macro) ...

Every marker lay within x 33 to 35 um or 63 to 65 um and y 133 to 141 um: shorts, cut spacing and end-of-line
rules on M4, M5, V4 and V5. The tag macros now stand 5 um off the columns (``tag_gap``), which leaves about 100
M5 tracks for the pins behind them. They still close the channel's north end, and the floorplan check passes.

Stacked data macros
-------------------

The next route left 8 violations, all on M4 at y 47.4 um and 94.2 um, where the macros of a column abutted.
The pins at the end of one macro were reached by M4 stubs that touched the next macro's obstruction:

.. code-block:: text

   violation type: Short
     srcs: net:_08810_ inst:u_node_cache.g_way\[0\].g_third\[1\].u_data.u_macro
     bbox = (33.2050, 47.4240) - (33.2500, 47.4480) on Layer M4

The macros of a column now stand 1.08 um apart (``macro_row_gap``). The columns grow by 2.16 um, and the ECO
region above the channel moves up with them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Macros abutting
     - Tag gap 5 um
     - Tag gap and row gap
   * - setup after global-route repair
     - +16.7 ps
     - +15.0 ps
     - +12.2 ps
   * - detailed-route violations left
     - 176
     - 8
     - 0
   * - detailed route time (8 threads)
     - 20 s
     - about 40 s
     - 6.5 s

The first column is on the netlist ``d2c71e38...``, the others on the netlist of the package change; the macros
were still clocked from a single buffer in the first.

Not checked
-----------

The 58 markers among cells and at the supply straps that the router does not count (DRT-9916) were not listed in
the first attempt; the sign-off routing check reads every marker. ASAP7 has no antenna rules, so the antenna check
after global routing found nothing and no repair was made.
