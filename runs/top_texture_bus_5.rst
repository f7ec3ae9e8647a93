Stage branches held within the window at every leaf
===================================================

The texture bus scripts are now part of the flow (``flow/nds_top/texture_bus.tcl``; the early runs' ``texture_clock.tcl``
became ``flow/nds_top/branch_clock.tcl``).

After ``top_texture_bus_4`` the branch search holds the earliest and latest leaf of a branch within 32 ps of the
other registers' mean at SS and FF, which keeps 15 ps of the 47.15 ps window for the drift of that mean from the
clock tree to the global routes (8 ps at SS in ``top_texture_bus_4``). The aims became 26 ps ahead for stage 1 and
20 ps behind for stage 2, and stage 2's leaves and delay buffers became LVT. The run stopped in the clock tree stage.

.. code-block:: text

   TEXTURE CLOCK u_tex_west 24 leaves, trunk BUFx8_ASAP7_75t_L behind 2 delay buffers from clknet_6_1_0_clk of 172 nets, -23.9 ps (slow) -24.6 ps (fast) from the other registers
   TEXTURE CLOCK u_tex_east 24 leaves, trunk BUFx12f_ASAP7_75t_L behind 0 delay buffers from clknet_12_1_0_clk of 7 nets, 76.0 ps (slow) 58.7 ps (fast) from the other registers
   Error: stage.tcl, 43 TEXTURE CLOCK no branch of u_tex_east within 32.0 ps of the mean

Stage 1 met its new aim at both corners, 23.9 ps ahead at SS and 24.6 ps at FF. At FF that is about 9 ps short of
the advance that covers hold behind ``tex_in`` with the repair's 6 ps margin, so about one hold cell a bit is to be
expected there. Its leaves were not timed one by one in this run.

Stage 2 has seven tree nets within 180 um of its trunk. With LVT leaves none of them, behind none to three delay
buffers and any of the seven trunk cells, came within the limit: the steps between these choices are wider than the
64 ps that the limit leaves. The search then reports the least bad choice and stops the stage, as it is meant to.

What is left
------------

- Stage 2 needs a finer step than one tree net or one delay buffer, for example a trunk placed further from its tap,
  or a choice of leaf cell in the search as well as the trunk cell.
- The stages after the clock tree did not run, so this run gives no figures for hold cells, overflow or slack. The
  figures of the bus itself are those of ``top_texture_bus_4``, whose placement stage is the same.
- The 515 ps slew on one middle stretch of ``top_texture_bus_4`` was not looked into.
- The build's ``cts.odb`` and ``groute.odb`` are still those of ``top_texture_bus_4``. A comment of
  ``flow/nds_top/setup.tcl`` was reworded after this run's stamps were written, so make will run the top again from
  its floorplan.
