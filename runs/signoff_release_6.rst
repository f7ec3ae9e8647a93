Release 1.2: clean make signoff of commit bff6ce6
=================================================

The earlier attempt (run signoff_release_5) lost its base top run to the out-of-memory killer. This run repeats it
with nothing heavy beside it. It builds commit bff6ce6, the last commit of the main line whose layout scripts are those
of release 1.1: it adds to c070ca5 only the flat analysis at TT with its window check, the idle check in CI, and the
own checks of ``make signoff`` run side by side. The area recovery's layout changes came after it and are not part
of release 1.2.

What ran
--------

A fresh clone of the repository, ``git checkout bff6ce6``, an empty build folder, and ``make signoff`` as a new user
starts it. The first start at 14:11 was stopped at 14:21 by a wrong process kill (a pattern match on the command line
that hit this run's top layout stage), so the build folder was emptied and ``make signoff`` started again at 14:30:02.
The record below is of that second start. Layouts of both levels, the ECO and the views took about 15 minutes on this
machine, the four whole sign-off runs followed with the two revisions side by side, and the own checks and the hand-off
ran side by side after them. Beside it ran only layout runs of the main line at 8 threads and, after 17:05, the slack
and electrical checks of those layouts. ``make signoff`` exited 0 at 17:48:23, after 3 h 18 min.

.. code-block:: text

   SIGNOFF PASS nds_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (whole run)
   SIGNOFF PASS nds_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults              (whole run)
   SIGNOFF PASS nds_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                   (whole run)
   SIGNOFF PASS nds_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults               (whole run)
   ECO cells added 24, moved 0, resized 0, removed 5, spares used 8, nets rerouted 40                  (ECO stage)

Own checks, in the same ``make signoff``
----------------------------------------

.. code-block:: text

   Verdict: EQUIVALENT                                                              (equiv-part-eco)
   PASS nds_part scan shift: 24 chains, longest 357 flops, 970 cycles               (scan-sim and scan-sim-eco)
   PASS nds_top scan shift: 104 chains, longest 504 flops, 1264 cycles              (both revisions)
   XCHECK PASS: no control output unknown in 400 cycles after reset                 (xcheck and xcheck-eco)
   FLAT fast worst hold 4.9 ps at u_part0/u_node_cache.b_write_data[67]$_DFF_P_/SI  (targets and targets-eco)
   targets: 8 passed, 0 failed                                                      (targets)
   targets: 8 passed, 0 failed                                                      (targets-eco)

Flat timing and port-register window (limit 47.15 ps), functional mode, in ps:

.. list-table::
   :header-rows: 1

   * - Revision
     - Flat setup SS / TT
     - Flat hold TT / FF
     - Window SS / TT / FF
   * - Base
     - +29.4 / +171.1
     - +12.8 / +4.9
     - +21.4 / -15.9 / -18.8
   * - ECO
     - +27.2 / +170.1
     - +12.8 / +4.9
     - +21.3 / -16.0 / -18.8

The hand-off folders of both revisions (``build/handoff/base`` and ``build/handoff/eco``) were written by this run from
this build: GDS, LEF, Liberty at three corners, netlist, SDC of both modes, and each level's parasitics at SS, TT and
FF and its timing reports, copied from this run's own sign-off folders.

No figure moved from release 1.1 beyond the reports' resolution, and every run's record check passed against
``runs/signoff.csv``, so the figures were not renewed with ``--record``.

Figures
-------

The layouts repeat those of release 1.1 (run signoff_release_4) to the reports' resolution. WNS and hold in ps, shift
setup in ns, TNS 0 everywhere:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS / TT / FF
     - Hold SS / TT / FF
     - Shift setup SS
     - Power at TT (mW)
   * - nds_part
     - +28.8 / +110.5 / +149.6
     - +18.3 / +12.8 / +4.9
     - +6.22
     - 48.75
   * - nds_part_eco
     - +25.6 / +111.0 / +150.5
     - +15.2 / +12.8 / +4.9
     - +6.22
     - 48.76
   * - nds_top
     - +67.1 / +181.6 / +240.2
     - +18.8 / +13.2 / +9.7
     - +4.22
     - 245.16
   * - nds_top_eco
     - +67.1 / +181.6 / +240.2
     - +18.8 / +13.2 / +9.7
     - +4.22
     - 245.17

Release runs
------------

``signoff run --release`` of ``nds_part`` and ``nds_top`` from this build started at 17:41, side by side, each in an
``--out`` of its own, and ``nds_part_eco`` at 18:29 once ``nds_part`` had ended.

.. code-block:: text

   SIGNOFF PASS nds_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (--release, 18:23)

The other three did not finish: the machine was replaced before they ended, and the build folder went with it.

Release runs from a second clean build
--------------------------------------

On the new machine, commit bff6ce6 was built again in a fresh clone with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--release`` ran as a new user starts it: every whole run of the four configurations was a release run,
each in its own folder, the revisions' partitions first and side by side, then their tops, as ``make signoff`` orders
them. It started at 19:40:54 and exited 0 at 22:36:51 (2 h 56 min; largest process 11.1 GB). Beside it ran layout
runs of the main line at 8 threads and, from 21:28, the first part of the next release's ``make signoff``.

.. code-block:: text

   SIGNOFF PASS nds_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (--release)
   SIGNOFF PASS nds_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults              (--release)
   SIGNOFF PASS nds_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                   (--release)
   SIGNOFF PASS nds_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults               (--release)
   Verdict: EQUIVALENT                                                                                 (equiv-part-eco)
   PASS nds_part scan shift: 24 chains, longest 357 flops, 970 cycles                                  (both revisions)
   PASS nds_top scan shift: 104 chains, longest 504 flops, 1264 cycles                                 (both revisions)
   XCHECK PASS: no control output unknown in 400 cycles after reset                                   (both revisions)
   targets: 8 passed, 0 failed                                                                         (targets, targets-eco)

Every figure of the four reports equals the first build's, among them setup +28.8 / +110.5 / +149.6 ps and hold
+18.3 / +12.8 / +4.9 ps in the partition, +67.1 / +181.6 / +240.2 ps and +18.8 / +13.2 / +9.7 ps at the top, and
power 48.75, 48.76, 245.16 and 245.17 mW, as do the window's +21.4, -15.9 and -18.8 ps (base) and +21.3, -16.0 and
-18.8 ps (ECO). So each configuration of release 1.2 has a release run with SIGNOFF PASS, from one build in which
every own check passed too. The hand-off folders of both revisions were written by this build from its own sign-off
folders.
