Reset gates and error capture: layout of both levels (reset_gates_1)
====================================================================

The RTL of commit b227a34 (the fill tracker's error event and the top's reset gates on every ready and valid output)
was laid out in the main build folder by ``make flow-part flow-top eco`` with the layout scripts of release 1.3. The
partition's RTL did not change, and its routed database came out as release 1.3's (35,409 placed cells, sign-off
slack and electrical PASS at +22.4 ps setup and +4.5 ps hold). Then ``signoff run signoff/nds_top.toml --only
slack,electrical`` judged the new top.

First layout of the top
-----------------------

.. code-block:: text

   FINAL wns 54.9 ps (slow) 243.1 ps (fast), tns 0.0 ps, worst hold 5.0 ps (slow) 0.4 ps (fast), ..., cells 26728
   fail slew/func/SS: 101 pins over; worst u_tex_west.data_out[375]$_DFF_P_/SE 0.4225 ns (at most 0.32)
   fail slew/func/TT: 96 pins over; ...   fail slew/func/FF: 96 pins over; ... (the same in the shift mode)
   fail hold/func/FF: -1.1e-05 ns (at least 0), axi_rdata[113] to u_axi_rd.beat_data[113]$_DFF_P_/D

The reset gates themselves timed without trouble: each sits beside its port buffer (``rd0_req_ready`` at 118.0,
416.9 um, under its pin at the north edge), and the top's setup slack at SS rose from +65.3 to +80.6 ps.

Cause of the slew misses. All 101 pins hang on one net, driven by a BUFx12f (``rebuffer301``) with 158 scan enable
loads. After placement the same buffer had 42. The timing repairs of the clock tree stage take buffers out of the scan
enable's tree, which both modes hold constant, and the repair on the global routes, which lifts the case, estimated
the merged net within the limit. The extracted wire gives 175 ps at the buffer's output and up to 422 ps at the far
pins (362 ps in the flow's own extraction).

Cause of the hold miss. The routed repair judged hold with the port budgets that the stage read at its start. Those
count from the register whose clock arrival lies nearest the mean, chosen when the constraints are read, and on the
extracted wires another register is nearest. The round read +1.8 ps at FF before its repair and +6.2 ps after it, where
the final report, which reads the constraints again, read +0.4 ps and sign-off -0.01 ps.

Fix
---

In the routed repair (``flow/common/final.tcl``, commit 44e4832):

- the round also runs while pins are over the slew limit, lifts the case on ``scan_en`` and repairs them, and the stage
  stops if any remain;
- at a level that sets ``routed_read_budgets`` (the top), each extraction is followed by a fresh reading of the
  constraints.

.. code-block:: text

   ROUTED HOLD before: wns 54.9 ps (slow) 243.1 ps (fast), worst hold 4.9 ps (slow) -4.1 ps (fast), 0 planned buffers
     driving pins over the slew limit, 61 pins over the slew limit
   ROUTED HOLD round 1: 55 cells added or resized, 106 nets rerouted; ... worst hold 11.5 ps (slow) 6.1 ps (fast),
     0 pins over the slew limit
   FINAL wns 54.9 ps (slow) 243.1 ps (fast), tns 0.0 ps, worst hold 11.5 ps (slow) 6.1 ps (fast), ..., cells 26779

The same layout came out of a second build from the partition's final stage on, with every top stage run again.

.. list-table:: Top, sign-off slack and electrical (ps at SS / TT / FF)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - First layout
     - With the fix
   * - setup, functional
     - +65.3 / +182.1 / +241.8
     - +80.6 / not read / not read
     - +80.6 / +201.8 / +254.3
   * - hold, functional
     - +1.5 / +9.3 / +2.6
     - not read / not read / -0.01
     - +7.0 / +5.9 / +4.6
   * - pins over the slew limit at SS
     - 0
     - 101
     - 0
   * - setup, shift, at SS (ns)
     - +4.29
     - not read
     - +3.87

Not adopted: the budgets read again in the partition
----------------------------------------------------

With ``routed_read_budgets`` set in the partition too, its round read +3.4 ps at FF before repair (+4.9 ps with the
budgets of the stage start), added 4 cells where it had added 3, and the final report read +6.5 ps at FF. The top,
placed against the partition views that changed with that one cell, met its global routing without overflow (2,393
before the last reroute, 1,903 in the layout above, 141% of what detailed routing can fill in its tightest spot, as
above), and left 3,488 violations after detailed routing, in two runs alike:

.. code-block:: text

   2077 Short, 582 Lef58EolKeepOut, 349 Cut Spacing, 249 Lef58SpacingEndOfLine, 131 Metal Spacing, ...
   1,632 in the 20 um square at (160, 180) um and 532 at (160, 160) um, on M6
   DRT-9984 ... most over u_line_cache.g_data\[1\].u_data.u_macro

That square is the middle of the spine, where the texture bus's M6 band crosses it. The top's detailed routing there
depends on small changes of placement, which is open. The partition keeps the budgets of its stage start, and its
sign-off hold at FF stays +4.5 ps.

Flat timing
-----------

``make flat-func`` with the changes of commit 27b1a18, on the first layout and the flow's parasitics (sign-off's were not
yet there):

.. code-block:: text

   FLAT slow partition macro derate: 2 lines from constraints/nds_part_func.sdc
   FLAT slow worst setup 35.8 ps at u_part0/u_unpack.node_bounds[314]$_DFFE_PP_/D, ...
   FLAT slow worst hold 12.4 ps at u_tex_west.data_out[99]$_DFF_P_/SI, worst crossing hold 63.6 ps at ...
   FLAT typical worst setup 195.2 ps ..., FLAT typical worst hold 9.7 ps ...
   FLAT fast worst hold 6.5 ps at u_part0/u_unpack.g_axis[2].u_axis.r_grid_minus[3]$_DFF_P_/SI, ...

With a copy of the partition's constraints without its two macro derate lines (``FLAT_PART_SDC``) the session stopped
with ``FLAT FAIL no macro derate in /tmp/nds_part_no_macro_derate.sdc``.

Cell check
----------

``scripts/cell_classes.py`` on the first layout: the top places 26,759 cells (hold 930, repair 5,107, texture
repeaters 1,056, at most 2 a bit), all levels 168,395. The repair class still fails its first-pass budget (5,107 against
10,047, 0.51), as in release 1.3.
