Clock tree of the partition and the early macro clock
=====================================================

The clock tree stage (``flow/common/cts.tcl``) takes the eight macros' clock pins off the clock before the tree
is built, builds the register tree with M5 clock wires and a 55 ps slew aim at the slow corner, and then hangs the
macros back on the tree so that they are clocked about 60 ps ahead of the registers (``macro_clock_advance``). The
stage then reads the constraints again with the tree built, so that the port budgets count from the registers'
mean arrival, and repairs setup and then hold at the slow and fast corners together, with 6 ps of hold margin.

The way the macros are hung back took five runs, on two netlists (``d2c71e38...`` for the first four, then the
netlist of the package change, ``7c80ec13...``). All figures are from the stage's estimates after placement, and
the advance is that of the latest macro pin against the registers' mean, at the slow corner.

Single buffer at the macros' middle
-----------------------------------

One BUFx12f at the middle of the eight clock pins drove all of them. The net spans about 100 um of the channel,
and its estimated wire delay alone was 264 ps to the farthest tag macro. Hung on the root net, the buffer's stage
took 222 ps, so the earliest tree net left an advance of only 40 ps.

A buffer at each macro on the nearest tree net
----------------------------------------------

Each macro got its own BUFx4 at its pin, fed from the tree net within 40 um whose arrival fitted best. Near the
macros the only tree nets are leaf nets, most of them behind the clock gates of the node cache (nets such as
``clknet_3_5__f__10210_``). Three macros were clocked from gated clocks, and the latest macro came 31 ps after the
registers, so 412 hold cells went onto macro inputs.

Trunk and leaves on the free tree
---------------------------------

The kept arrangement is a BUFx4 leaf at each macro pin and one trunk buffer at the middle of the leaves, so the
macros are balanced among themselves (within 12 ps). The trunk's input is tried on every net of the tree ahead of
the clock gates that arrives early enough, with four trunk sizes. The first version also allowed the clock port's
own net, and chose it: the trunk's wire on the port net delayed the whole tree by 88 ps (registers at 330.8 ps
against 243 ps), which gave the asked advance for the wrong reason. The port net is now left out, and a choice is
charged with any delay that it adds to the registers' mean. The stage's report on the final netlist:

.. code-block:: text

   MACRO CLOCK advance 64.7 ps (latest macro) from clknet_0_clk through BUFx12f_ASAP7_75t_L, 5 tree nets tried, registers at 245.8 ps
   GATED registers 6879 at 244.7 ps mean (235.0 to 260.0), free 1682 at 250.7 ps mean (237.2 to 257.2)
   SCAN ENABLE tree of 476 buffers and inverters, 13 levels, largest fanout 45

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Advance
     - C stage setup
     - Macro input hold (fast)
     - Hold cells (at macro inputs)
   * - one buffer, tree level 1
     - 40.2 ps
     - +58.8 ps
     - +18.0 ps
     - 2,916 (0), 10 ps margin
   * - buffer per macro, nearest net
     - -30.9 ps
     - +57.4 ps
     - +14.5 ps
     - 3,201 (412)
   * - trunk and leaves, port net allowed
     - 61.0 ps, tree 88 ps late
     - not kept
     - not kept
     - not kept
   * - trunk and leaves, free tree (kept)
     - 64.7 ps
     - +100.0 ps
     - +25.2 ps
     - 1,919 (0)

The last row answers the review's question on the macro inputs: no hold cell is on any of the about 850 macro
input nets, and the worst macro input keeps 25.2 ps of hold at the fast corner (30.1 ps after routing). The 1,919
hold cells are on short scan paths between neighbouring flops (``SI`` pins, which are timed in the functional mode
too), on the ``fill_data`` inputs into ``u_fill_rx`` (the port's minimum delay is 0 against registers behind a
clock gate), and in the reader port. The registers behind the 347 clock gates average 244.7 ps against 250.7 ps
for those on the free tree. The scan enable has its own tree, of 476 buffers and inverters before its slew
repair (see the record of the routed partition).

Not checked
-----------

The advance is set at the slow corner; it is smaller at the fast corner (40.6 ps after routing). The trunk's net
is chosen on placement estimates and was not chosen again on the routed wires.
