Balanced branches for the port register groups
==============================================

The texture bus scripts are now part of the flow (``flow/nds_top/texture_bus.tcl``; the early runs' ``texture_clock.tcl``
became ``flow/nds_top/branch_clock.tcl``).

The stage branches of ``top_texture_bus_4`` and ``_5`` drove 24 leaves from one trunk net along the 99 um of each
edge, so the leaves spread over 11 ps, and they were chosen against a mean that later moved. The branch script is
now ``flow/nds_top/branch_clock.tcl``. It takes any group of registers by name pattern with a threshold flavour and
an aim at SS and FF, so the texture stages are two entries of ``branch_groups`` in ``flow/nds_top/setup.tcl``. Each
group is split into leaves of at most 22 registers, and the leaves are gathered under middle buffers that the trunk
drives. The trunk hangs on a tree net within reach, behind up to four delay cells. Every choice of tap, delay count
and trunk cell is first foretold from the arrival at its tap and then the best are timed.

We tried the branch in a session of our own that loads ``place.odb`` and runs the clock tree stage up to the
branches, then prints every branch cell's arrival. These are the steps that decided the form.

.. list-table::
   :header-rows: 1

   * - Form
     - Stage 1 result at SS and FF (ps from the mean)
     - What it showed
   * - six levels of RVT cells, halves by count down to 16 registers
     - +23.1 (4.7 to 47.5), -2.9 (-11.1 to 8.2)
     - differences of wire added up level by level, 43 ps apart at SS
   * - trunk, two BUFx4 middles by count, leaves
     - the two halves 17 ps apart at SS
     - the south half spans 26 um and the north half 68 um
   * - BUFx12f middles, split at the middle of the span
     - leaves 444.3 to 453.1 ps at SS (8.8 ps), 267.8 to 273.7 at FF
     - kept
   * - stage 2 with SLVT cells, four delay cells
     - -22.0 (-26.1 to -14.7), +6.1 (3.2 to 11.1)
     - SLVT made the offset grow less than the tree from FF to SS, so stage 2 became LVT

The forecast of the first round missed by 10 to 99 ps, because it leaves out the wire to the tap and the load
that the branch puts on the tap's driver. A second round is now foretold again with the first round's mean miss,
and timed too:

.. code-block:: text

   BRANCH texture_west try clknet_6_0_0_clk behind 2, BUFx8_ASAP7_75t_%s: foretold 1.3, timed 34.2 (-9.5, -14.3)
   BRANCH texture_west try clknet_7_0_0_clk behind 0, BUFx8_ASAP7_75t_%s: foretold 12.3, timed 10.3 (-27.0, -20.7)

Two more changes went into the same build. Stage 1 registers are ``SDFHx3`` in place of ``SDFHx1``, since the 21
fourth cells of ``top_texture_bus_4`` were ``load_slew`` buffers that the repair put on the stage 1 output (an
``INVx6`` input and a scan input, 108 to 138 ps of edge at SS) in the rows beside ``u_part2``. The middle stretch
of the bus is routed first and gives way last (``route_nets_first``, 200 um).

The build to global routing
---------------------------

``make build/flow/nds_top/groute.odb`` ran the branches with stage 1 aimed at -31 ps at SS and -40 ps at FF, stage 2
at +18 ps, and a second choice of each branch after the setup repair. The second choice came out 10 ps off the end
of the stage:

.. code-block:: text

   BRANCH texture_west trunk BUFx4_ASAP7_75t_R behind 2 delay cells from clknet_leaf_0_clk of 218 nets: -27.8 ps (-32.8 to -23.6) at slow, -29.2 ps (-32.6 to -26.3) at fast
   BRANCH texture_west at slow: mean -18.0 ps (-23.8 to -12.8) from the mean of all registers, 476.7 ps

The mean of the other registers had counted the groups as well, because the database writes the register names
with escaped brackets and the timer does not, so no name matched. The groups are now left out by their database
instance. The parasitics are also estimated again before the second choice, since those left by the setup repair
gave a mean 11.7 ps later at SS than a fresh estimate.

On the global routes (our session, all three corners) this build read:

.. code-block:: text

   STAGE u_tex_west slow offset -21.6 (-28.8 to -13.6)   typical -25.2 (-30.9 to -18.9)   fast -27.5 (-32.4 to -22.1)
   STAGE u_tex_east slow offset 15.6 (8.0 to 23.6)       typical 20.5 (14.7 to 26.9)      fast 22.2 (17.3 to 27.7)

Both stages stood within the window, but ``scripts/cell_causes.py`` (run on ``groute.v``) counted 1,271 hold cells
behind ``tex_in``, 2.4 a bit. Nothing after global routing ran.
