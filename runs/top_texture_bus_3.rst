Texture stage branches behind delay buffers
===========================================

The texture bus scripts are now part of the flow (``flow/nds_top/texture_bus.tcl``; the early runs' ``texture_clock.tcl``
became ``flow/nds_top/branch_clock.tcl``).

With the tree built on all registers and the stages taken off afterwards, stage 1 came near its aim, while stage 2
had too few tree nets near the east edge to be clocked after the mean. Three runs of the clock tree stage decided
this, each ending in an error before global routing.

.. code-block:: text

   TREE registers at 474.3 ps (slow) 289.9 ps (fast) as built
   TEXTURE CLOCK 1056 registers taken off the tree, 60 tree buffers left without loads removed
   reach 100 um  TEXTURE CLOCK u_tex_west ... trunk BUFx6f_ASAP7_75t_R from clknet_8_1_0_clk of 81 nets, -36.5 ps (slow) -32.2 ps (fast) ...
   reach 100 um  TEXTURE CLOCK u_tex_east ... trunk BUFx4_ASAP7_75t_R from clknet_leaf_3_clk of 4 nets, -50.7 ps (slow) -39.9 ps (fast) ...
   reach 180 um  TEXTURE CLOCK u_tex_east ... of 7 nets, -50.7 ps (slow) -39.9 ps (fast) ...
   one delay     TEXTURE CLOCK u_tex_east 24 leaves, trunk BUFx4_ASAP7_75t_R behind 1 delay buffers from clknet_leaf_3_clk of 7 nets, -19.0 ps (slow) -23.4 ps (fast) ...
                 [ERROR ODB-0373] Attempt to connect iterm to dont_touch net texture_clock_east_delay_0

The stage 1 branch, once its tree nets lay within reach, gave 36.5 ps of advance at SS and 32.2 ps at FF. Its
advance grows by 1.13 times from FF to SS, against 1.62 for the tree's latency as a whole, because the trunk stands
on an upper tree net with long wires and the branch's own cells are RVT.

Stage 2 found three more nets at 180 um and none of them later. The trunk may now wait behind up to three
``BUFx4_ASAP7_75t_R`` delay buffers, one more at a time while that brings the branch nearer its aims. The first run
with them stopped in the macro branch, whose search of tree nets went through the texture delay buffer and tried to
hang the macro trunk on its kept net. The searches of the macro branch and of the partition pins now pass over the
texture branches (``clkbuf_texture_*``).

Nothing after the clock tree ran.
