Routed partition and its hand-off views
=======================================

The partition was built from synthesis to GDS and views by one call, ``make flow-part flow-check``, on the netlist
of the package change (``build/syn/nds_part/synth.v``, sha256 ``7c80ec13a4fc0730...``, 31,309 cells by synthesis).
The run took 3 min 20 s on 8 threads. It leaves in ``build/flow/nds_part/``: ``final.odb``, ``final.def``,
``final.v`` and ``final.spef``, ``final.gds``, the abstract ``nds_part.lef`` and ``nds_part_slow.lib``,
``nds_part_typical.lib`` and ``nds_part_fast.lib``, each view from a session of its own with one corner loaded and
the constraints without their driving cells. ``flow/nds_part/pin_order.txt`` is rewritten from ``final.def`` by
``flow/common/pin_order.py`` (815 pins on the north edge, 373 on the south edge).

Two faults that the first sign-off run found were mended before the figures below:

- Five inputs (``fill_beat``, ``fill_error``, ``fill_valid``, ``miss_ready``, ``rd_req_valid``) met logic with no
  buffer, because the repairs before the tree had taken their buffers out. The clock tree stage now gives each such
  input a buffer of its own and keeps it from later repairs.
- 152 scan enable pins had up to 413 ps of slew at the slow corner against the 320 ps limit. The functional mode
  holds ``scan_en`` by case analysis, and the repair leaves such nets as they are. The case is now lifted while the
  scan enable's tree is repaired, after the clock tree and again on the global routes.

The trunk buffer of the macro clock and its net also had one name, which the sign-off's parasitics reader took for a
pin of the instance (STA-1652 on 708 nodes), so the net is now ``macro_clock_branch``.

Flow figures
------------

.. code-block:: text

   CTS advance 64.7 ps, wns 2.3 ps, tns 0.0 ps, worst hold 6.4 ps, C stage 100.0 ps, macro input hold 25.2 ps (fast) 111.6 ps (slow), hold cells 1919 (0 at macro inputs)
   GROUTE wns 11.9 ps, tns 0.0 ps, worst hold 8.5 ps
   DROUTE 0 violations
   FINAL wns 11.9 ps (slow) 141.8 ps (fast), tns 0.0 ps, worst hold 16.2 ps (slow) 7.0 ps (fast), C stage 117.5 ps, macro input hold 30.1 ps, advance 66.2 ps (slow) 40.6 ps (fast), cells 37890, cell area 5982.4 um2, utilization 56.18%

Global routing ended with 1 overflowed gcell edge after its first pass and none after the repair; 3.0% of the die
is above what detailed routing can fill, tightest at (91.2, 41.0) um. Detailed routing closed in 6.5 s.

Sign-off
--------

``signoff run signoff/nds_part.toml --only routing,placement,macros,grid --out build/signoff/part_layout``: every item
of the four checks passed, and each check fails only on its row in ``signoff/pending`` ("nothing fails under the
pending row ... remove the row").

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 177.984 um x 155.52 um
   * - placed cells, cell area
     - 37,918, 5,983.6 um2
   * - utilisation (cells, taps and macros over the core)
     - 56.57%
   * - signal wire, vias
     - 403,429 um, 406,150
   * - router violations
     - 0

``signoff run signoff/nds_part.toml --only slack,electrical,clocks --out build/signoff/part_timing`` (18 min, most
of it in the clocks check): every item of the three checks passed on the same database, and each check fails only
on its pending row.

.. code-block:: text

   FAIL  clocks       10 of 11 items passed, 1083 s
           fail pending/*: nothing fails under the pending row nds_*:clocks: remove the row
   figures: period_ns=0.943 setup_slack_ns=0.013835 hold_slack_ns=0.006517

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (final stage)
     - Sign-off
   * - setup slack, functional, slow
     - +11.9 ps
     - +13.8 ps
   * - setup slack, functional, fast
     - +141.8 ps
     - +142.7 ps
   * - hold slack, functional, fast
     - +7.0 ps
     - +6.5 ps
   * - hold slack, functional, slow
     - +16.2 ps
     - +17.2 ps
   * - setup slack, shift, slow
     - not run
     - +6,221 ps
   * - clock latency (slow), skew
     - 245.8 ps (after the tree)
     - 238.1 ps, 31.9 ps
   * - port register skew
     - not run
     - 14.4 ps
   * - clock-pin slew, typical
     - not run
     - 29.5 ps (limit 60)

Before the port buffers and the scan enable repair, the same checks on the previous database gave +32.7 ps of
setup and +6.6 ps of hold, with 152 slew failures on the scan enable and 5 unbuffered ports.

Not checked
-----------

The fakeram views are typical only, so every path through a macro is an estimate under the SDC's 10% derates. The
fast corner's Liberty has no arcs from A to Y for the RVT XOR2 and XNOR2 cells (STA-1122), so hold paths through
them are not timed at that corner, in the flow or in sign-off. The macros are clocked 66 ps ahead of the registers
at the slow corner and 41 ps ahead at the fast corner, against the 60 ps that the floorplan asks for. The views were
not read back against the routed block, and the flow was not run in the open tool after these stages were added.
Antenna, power, IR drop, DRC and LVS were not run.
