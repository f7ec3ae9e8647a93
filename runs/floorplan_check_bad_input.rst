Floorplan check on bad layouts
==============================

``scripts/check_floorplan.tcl`` holds a placed block and the flow's settings to the floorplan and scan targets. It
passed on the first placement of the partition (``build/flow/real/nds_part/place.def``, 25 passed, 0 failed). To see
it fail, two copies of that DEF were changed by hand, one fault each, and checked with the same floorplan DEF:

.. code-block:: text

   CHECK_BLOCK=nds_part CHECK_FLOORPLAN=build/flow/real/nds_part/floorplan.def \
     CHECK_PLACED=build/flow/badinput/NAME.def openroad -no_splash -exit scripts/check_floorplan.tcl

.. list-table::
   :header-rows: 1

   * - Copy
     - Fault put in
     - Result
   * - ``macro_flipped.def``
     - way 0 macro 1 turned from FN to N, way 1 macro 1 moved up 0.54 um
     - exit 1: ``FAIL macros:data_columns: pair 1 orientations R0 R0; pair 1 at heights 47.376 and 47.916``
   * - ``pin_moved.def``
     - ``rd_req_valid`` moved from the north edge to the south edge
     - exit 1: ``FAIL pins:north: 815 pins of rd_*, 1 elsewhere {rd_req_valid south}``

Each copy failed on its own fault alone (24 passed, 1 failed), and the script exited 1, which fails ``make flow-check``.

Not tried on a bad input: the keep-out, ECO region, supply pin and scan chain checks, and the settings checks, which
read ``flow/nds_part/setup.tcl`` itself. An earlier version of the chain check stopped at the buffers that the
electrical repair puts into long chain wires and reported 20 of 24 chains broken on a good layout; it now follows
chains through buffers and inverters.
