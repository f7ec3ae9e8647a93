Port-register window at the typical corner
==========================================

Sign-off judges the port-register window at SS, TT and FF, while the flat analysis of ``make targets`` timed SS
and FF only. ``scripts/flat_timing.tcl`` now times the typical corner as well, in a session of its own like the
other two, with the kit's TT Liberty and sign-off's TT parasitics, and checks both setup and hold there.
``scripts/check_targets.py`` judges the window at all three corners (target ``port_clock_typical``).

Run
---

Flat analysis of the functional mode on the routed layouts of release 1.1 (build of run signoff_release_4,
commit 49c4d2e), with the scripts of this change:

.. code-block:: text

   FLAT typical worst setup 171.1 ps at u_fill_bus.fill_valid[2]$_SDFF_PP0_/D, worst crossing setup 203.6 ps at u_part3/u_reader_port.u_icg_head.u_cell/ENA
   FLAT typical worst hold 12.8 ps at u_part0/u_unpack.g_axis[1].u_axis.r_lz_frac0[1]$_DFF_P_/SI, worst crossing hold 36.8 ps at u_part2/spare_flop_2/SI
   TARGET port_clock_slow PASS: slow: farthest register +21.4 ps from the mean of 446.1 ps (u_part2/u_unpack.node_bounds[185]$_DFFE_PP_), limit 47.15 ps
   TARGET port_clock_typical PASS: typical: farthest register -15.9 ps from the mean of 340.1 ps (u_csr.read_q[0]$_SDFF_PP0_), limit 47.15 ps; 9276 registers (top 544, u_part0 2183, u_part1 2183, u_part2 2183, u_part3 2183)
   TARGET port_clock_fast PASS: fast: farthest register -18.8 ps from the mean of 280.1 ps (u_miss_arb.miss_ready[3]$_SDFF_PP0_), limit 47.15 ps
   targets: 8 passed, 0 failed

The SS and FF figures are those of release 1.1. At TT the top's port registers sit 3.9 ps before the mean and
``u_part2``'s 3.9 ps after it, between the SS and FF offsets, as expected from cell delay that scales between the
corners. The flat TT setup (+171.1 ps) and hold (+12.8 ps) match sign-off's one-level TT figures of the top
(+181.6 ps) and the partition (+12.8 ps) within what the two ways of timing differ elsewhere.

Seen failing
------------

A copy of the flat output with one typical register (``u_part0/hold_q``) moved 60 ps later, then the same copy with
the typical file taken out:

.. code-block:: text

   TARGET port_clock_typical FAIL: typical: farthest register +63.5 ps from the mean of 340.1 ps (u_part0/hold_q$_SDFF_PP0_), limit 47.15 ps
   targets: 7 passed, 1 failed
   TARGET port_clock_typical FAIL: cannot read: .../flat_tt_bad/flat_port_registers_typical.txt: No such file or directory
   targets: 7 passed, 1 failed

``check_targets.py`` exited 1 both times.

Not checked
-----------

- The shift mode's port registers are written at TT too but not judged, as at the other corners.
- The flat analysis now takes about half as long again (three sessions instead of two for each mode).
