Texture bus and stage branches to global routing
================================================

The texture bus scripts are now part of the flow (``flow/nds_top/texture_bus.tcl``; the early runs' ``texture_clock.tcl``
became ``flow/nds_top/branch_clock.tcl``).

The first run that reached global routing had the texture bus of ``top_texture_bus_1`` (soft blockages) and the
stage branches of ``top_texture_bus_3`` with the searches of the macro branch and partition pins passing over them.
Stage 2's trunk and delay buffers were RVT, and the branch aims were 40 ps ahead of the other registers' mean for
stage 1 and 25 ps behind it for stage 2, with the mean of the leaves held within 42 ps.

.. code-block:: text

   TEXTURE CLOCK u_tex_west 24 leaves, trunk BUFx8_ASAP7_75t_R behind 1 delay buffers from clknet_6_1_0_clk of 172 nets, -39.2 ps (slow) -36.5 ps (fast) from the other registers
   TEXTURE CLOCK u_tex_east 24 leaves, trunk BUFx4_ASAP7_75t_R behind 3 delay buffers from clknet_leaf_2_clk of 7 nets, 27.4 ps (slow) -3.6 ps (fast) from the other registers
   CTS advance 61.1 ps, wns 43.6 ps, tns 0.0 ps, worst hold 6.1 ps, ... hold cells 1817 (2 at macro inputs)
   [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw wires with edges over 71.263. 6134 pin(s) have such: texture_repeater591/A has 495.721.
   GROUTE wns 69.0 ps, tns 0.0 ps, worst hold 7.0 ps

Results
-------

Cell counts are read from each ``groute.v`` by instance name. The texture bus counts are the cells on the data
path from each stage 1 register's QN back from its stage 2 register's D.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``release3_build``)
     - This run
   * - placed cells at the top
     - 36,816
     - 33,471
   * - hold cells, repair cells
     - 4,903, 10,971
     - 4,594, 7,246
   * - cells between the stages, a bit
     - 6 to 14 (4,034 repair)
     - 3 (inverter and 2 planned repeaters) on 507 bits, 4 on 21
   * - hold cells behind ``tex_in``, ahead of ``tex_out``
     - 2,394, 3
     - 592, 1,157
   * - global route overflow, wire
     - none, 769,182 um
     - none, 755,764 um
   * - WNS, TNS, worst hold (flow, global routes)
     - +32.7 ps, 0, +8.1 ps
     - +69.0 ps, 0, +7.0 ps

The 21 fourth cells are repair buffers on the stage 1 register's QN net, ahead of the inverter, where the net also
feeds a scan input. The bus nets themselves kept their cells.

What failed
-----------

The stage offsets were timed on the global routes at all three corners (a session of our own that loads the
database as the stages do, with the typical views added):

.. code-block:: text

   STAGE u_tex_west slow offset mean -54.2 (-61.4 to -50.4)
   STAGE u_tex_west typical offset mean -44.7 (-52.3 to -40.9)
   STAGE u_tex_west fast offset mean -38.7 (-46.5 to -34.9)
   STAGE u_tex_east slow offset mean 10.8 (4.0 to 13.9)
   STAGE u_tex_east fast offset mean -7.4 (-15.9 to -4.7)
   TEX_IN hold fast worst 17.1
   TEX_OUT hold fast worst 36.8
   BUS slew worst 515.294739 at texture_repeater591/A

- Stage 1 stands outside the 47.15 ps window at SS and TT. The branch was chosen on the mean of its leaves, while
  the leaves spread over 11 ps along the 101 um trunk net, and the other registers' mean rose by 8 ps at SS from the
  clock tree to the global routes. The limit now holds the earliest and latest leaf, and the aims are smaller.
- Stage 2 came 3.6 ps ahead of the mean at FF, because its RVT delay buffers slow down from FF to SS more than the
  tree does, and hold repair put 1,157 cells ahead of ``tex_out``. Its branch is now LVT, as the tree is.
- One bit's middle stretch (``texture_repeater591/A``) reached 515 ps of slew at SS, over the kit's 320 ps limit.
  Its route was not read, and nothing was changed for it.

Detailed routing was not run.
