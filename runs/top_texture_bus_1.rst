Texture bus columns under hard blockages
========================================

The texture bus scripts are now part of the flow (``flow/nds_top/texture_bus.tcl``; the early runs' ``texture_clock.tcl``
became ``flow/nds_top/branch_clock.tcl``).

The first placement with the planned texture bus (``flow/nds_top/texture_bus.tcl``) stopped in its own placement
check. Each of the 528 bits got its stage 1 inverter sized up and fixed beside its register, and two repeaters fixed
in columns 2.592 um wide just west and east of the line-cache row (115.272 to 117.864 um and 247.048 to 249.640 um).
The columns were then covered by hard placement blockages over the height of the spine.

.. code-block:: text

   TEXTURE BUS 528 inverters sized INVx6_ASAP7_75t_R, 1056 repeaters in columns 115.272-117.864 and 247.048-249.640 um
   [WARNING DPL-0004] Placed in rows check failed (1540).
   [WARNING DPL-9532] 1540 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_692_1_Right_3260.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The check counts a fixed cell under a hard blockage as misplaced, and the columns hold the 1,056 repeaters and the
row end caps at the macro halo. The blockages are now soft, which keeps global placement out of the columns while
the fixed cells stay legal. Before the stop, the legalized placement read ``LEGALIZED wns -159.7 ps`` on the reset
synchronizer's paths into ``u_csr``, which the setup repair of the same stage mends in the later runs.

Nothing after placement ran.
