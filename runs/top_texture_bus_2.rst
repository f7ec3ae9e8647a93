Texture stage branches on a tree built without them
===================================================

The texture bus scripts are now part of the flow (``flow/nds_top/texture_bus.tcl``; the early runs' ``texture_clock.tcl``
became ``flow/nds_top/branch_clock.tcl``).

The clock tree stage took the 1,056 texture stage registers off the clock before the tree was built, and then gave
each stage a branch of its own (``flow/nds_top/texture_clock.tcl``): 24 leaf buffers (``BUFx8_ASAP7_75t_R``) of
22 registers in order along the edge, and a trunk at their middle whose input net and cell were chosen against the
other registers' mean. The aims were 40 ps ahead of the mean at SS and 36 ps at FF for stage 1, and 36 and 24 ps
behind it for stage 2, within a limit of 42 ps.

.. code-block:: text

   TREE registers at 505.3 ps (slow) 311.9 ps (fast) as built
   TEXTURE CLOCK u_tex_west 24 leaves, trunk BUFx12f_ASAP7_75t_R from clknet_8_0_0_clk of 74 nets, -21.4 ps (slow) -12.3 ps (fast) from the other registers
   TEXTURE CLOCK u_tex_east 24 leaves, trunk BUFx8_ASAP7_75t_R from clknet_leaf_3_clk of 4 nets, -123.0 ps (slow) -82.0 ps (fast) from the other registers
   Error: stage.tcl, 43 TEXTURE CLOCK no branch of u_tex_east within 42.0 ps of the mean

Without the stages the tree reaches neither edge of the spine. Within 100 um of stage 2's trunk it left four nets,
all upper levels, so the branch came 123 ps early at SS. Stage 1 found 74 nets, but none gave the advance asked
for. The tree is now built with the stages on it, so that it reaches both edges, and the stages are taken off
afterwards, with the tree buffers that are left without loads.

Nothing after the clock tree ran.
