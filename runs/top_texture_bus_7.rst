Texture stage branches to the routed top
========================================

The texture bus scripts are now part of the flow (``flow/nds_top/texture_bus.tcl``; the early runs' ``texture_clock.tcl``
became ``flow/nds_top/branch_clock.tcl``).

This run has the branches of ``top_texture_bus_6`` with the other registers' mean counted without the groups and
estimated afresh before each branch is chosen again after the setup repair. Stage 1 aims at -32 ps at SS and -40 ps
at FF, past what the limit of 36 ps allows at SS, so that the search takes all the advance at FF that SS leaves.
Stage 2 aims at +18 ps at both. ``make flow-top`` ran the top from its placement to GDS, with the partition of the
build as it stood (its stamps did not change).

.. code-block:: text

   BRANCH texture_west trunk BUFx4_ASAP7_75t_R behind 1 delay cells from clknet_6_0_0_clk of 218 nets: -29.4 ps (-34.4 to -25.1) at slow, -27.8 ps (-31.2 to -24.9) at fast
   BRANCH texture_east trunk BUFx4_ASAP7_75t_L behind 4 delay cells from clknet_leaf_2_clk of 19 nets: 8.6 ps (1.9 to 17.3) at slow, 13.6 ps (9.5 to 19.6) at fast
   GROUTE wns 15.0 ps, tns 0.0 ps, worst hold 7.8 ps
   DROUTE 0 violations
   FINAL wns 63.7 ps (slow) 238.9 ps (fast), tns 0.0 ps, worst hold 24.1 ps (slow) 2.1 ps (fast), ..., cells 32859

The offsets of all 528 registers of each stage were read on the global routes in a session of our own that loads
``groute.odb`` with the typical views added (the same session as in ``top_texture_bus_4``):

.. code-block:: text

   STAGE u_tex_west slow offset -31.4 (-37.2 to -25.2)   typical -30.0 (-34.5 to -25.2)   fast -29.8 (-33.7 to -25.7)
   STAGE u_tex_east slow offset 8.3 (0.9 to 16.3)        typical 13.6 (8.0 to 20.1)       fast 15.1 (10.4 to 20.7)

Results
-------

Cell counts come from ``python3 scripts/cell_classes.py`` and ``python3 scripts/cell_causes.py --flow build/flow
--level nds_top`` on this run's ``final.v`` and ``final.def``, and the offsets and slews of ``top_texture_bus_4``
from its global routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``release3_build``)
     - ``top_texture_bus_4`` (global routes)
     - This run
   * - placed cells at the top (limit 31,000)
     - 36,816
     - 33,471
     - 32,888
   * - hold cells, repair cells
     - 4,903, 10,971
     - 4,594, 7,246
     - 4,093, 8,117
   * - cells added between the stages, a bit
     - 6 to 14
     - 2 on 507 bits, 3 on 21
     - 2 on every bit (1,056)
   * - hold cells behind ``tex_in``, ahead of ``tex_out``
     - 2,394, 3
     - 592, 1,157
     - 1,062, 162
   * - stage 1 offset at SS, TT, FF, worst register
     - not read
     - -54.2, -44.7, -38.7, -61.4
     - -31.4, -30.0, -29.8, -37.2
   * - stage 2 offset at SS, TT, FF, worst register
     - not read
     - +10.8, -1.4, -7.4, -15.9
     - +8.3, +13.6, +15.1, +20.7
   * - worst edge on the bus's middle stretch at SS
     - not read
     - 515 ps (global routes), 11 over 320 ps
     - 239 ps (global routes), 371 ps after detailed routing
   * - overflow
     - none
     - none
     - none

Other hold cells at the top by cause: 1,479 ahead of the ``rd_rsp_node`` ports from the partition pins, 298 behind
``axi_rdata``, 317 on scan hops across clock leaves, 162 at partition input pins, 99 at macro inputs.

What failed
-----------

- The cell check fails at the top: 4,093 hold cells against 1,200 and 32,888 placed cells against 31,000. The
  texture bus passes with at most 2 added cells a bit.
- Stage 1 still takes 2 hold cells a bit. The clock paths carry derates of 5 % either way and an input port gets no
  credit for the clock path it shares with the capture register, so at FF the latest register needs about 34 ps of
  advance with the repair's 6 ps margin, and the window and the 8 to 12 ps spread of the branch leave about 26.
- The hold repair pads ends that already meet its margin. On the global routes it found 7 ends under the margin and
  added 2,406 hold buffers (``RSZ-0046`` and ``RSZ-0032`` in ``groute.log``). This was not changed.
- After detailed routing the flow's electrical report lists 9 slew violations, all on the bus's middle stretch at the
  east repeaters (``texture_repeater983/A`` 371.1 ps against 320). Those nets run 210 to 230 um, 80 to 100 um of it on
  M4 and M5, where bit 100's runs 145 um, mostly on M6.

Not checked
-----------

- Sign-off and ``make flat-timing`` did not run. The window was read on global routes by our session, not by
  sign-off's clocks check.
- The groups behind ``axi_rdata`` and ``lite_*`` were not set up, so the script ran on the texture stages alone.
- The 871 more repair cells than in ``top_texture_bus_4`` were not traced.
- The header comment of ``flow/nds_top/branch_clock.tcl`` was reworded after this run started, so make will run the
  top again from its clock tree stage.
