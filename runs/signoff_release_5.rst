Release 1.2 attempt: clean make signoff of commit c070ca5
=========================================================

Release 1.1 left the ECO revision passing every sign-off run and every own check, but never inside one clean
``make signoff``, which is how the project signs a revision off. This run is that attempt: a fresh clone of commit
c070ca5 with an empty build folder, ``make signoff`` as a new user starts it, then ``signoff run --release`` on the four
configurations from the same build, each in an ``--out`` of its own.

What ran
--------

``make signoff`` started at 01:40. Synthesis and the layouts of both levels and of the ECO took 30 minutes, and the
four whole sign-off runs started at 02:10, the two revisions side by side. The partitions' release runs were started
beside them at 02:11 from the same build.

.. code-block:: text

   SIGNOFF PASS nds_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (whole run)
   SIGNOFF PASS nds_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults              (whole run)
   make[2]: *** [Makefile:104: signoff-top] Killed                                                     (base top, whole run)
   SIGNOFF PASS nds_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults               (whole run)
   make: *** [Makefile:90: signoff] Error 2
   Elapsed (wall clock) time (h:mm:ss or m:ss): 3:45:57
   SIGNOFF PASS nds_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (--release)
   SIGNOFF PASS nds_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults              (--release)
   SIGNOFF PASS nds_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults               (--release)

What failed
-----------

The base top's whole run was killed a few minutes after it started (about 03:37), by the kernel's out-of-memory killer:

.. code-block:: text

   Out of memory: Killed process 3175 (python3) total-vm:14575540kB, anon-rss:10893972kB, ...

At that moment the machine held both tops' sign-off runs, both partitions' release runs, and three layout runs of
the area recovery in other builds. The make run went on with the ECO revision's runs and then stopped on the base
top's error, so its second step (the ECO proof, the own checks and the hand-off) did not run. The base top's whole
run was started again at 05:25 on the same build, in sign-off's own folder, with the own checks beside it, run by hand
in the order of the Makefile of that commit. This is no longer one clean run, so release 1.2 is not recorded and the ECO
revision is not signed off by it.

Own checks, by hand on the same build
-------------------------------------

.. code-block:: text

   Verdict: EQUIVALENT                                                              (make equiv-part-eco)
   PASS nds_part scan shift: 24 chains, longest 357 flops, 970 cycles               (make scan-sim)
   PASS nds_top scan shift: 104 chains, longest 504 flops, 1264 cycles
   PASS nds_part scan shift: 24 chains, longest 357 flops, 970 cycles               (make scan-sim-eco)
   PASS nds_top scan shift: 104 chains, longest 504 flops, 1264 cycles
   XCHECK PASS: no control output unknown in 400 cycles after reset                 (make xcheck)
   XCHECK PASS: no control output unknown in 400 cycles after reset                 (make xcheck-eco)
   FLAT slow worst setup 27.2 ps ..., worst crossing setup 63.8 ps                   (make targets-eco, functional)
   FLAT fast worst hold 4.9 ps ..., worst crossing hold 23.8 ps
   FLAT slow worst setup 4174.4 ps ...                                              (shift)
   FLAT fast worst hold 4.9 ps ..., worst crossing hold 22.9 ps
   TARGET port_clock_slow PASS: slow: farthest register +21.3 ps from the mean of 446.2 ps ..., 9288 registers
   TARGET port_clock_fast PASS: fast: farthest register -18.8 ps from the mean of 280.2 ps ..., 9288 registers
   targets: 7 passed, 0 failed                                                      (make targets-eco)

Figures
-------

The ECO top's release run (started at 04:22) gave SIGNOFF PASS at 06:20. The runs that finished repeat release 1.1's figures (run signoff_release_4) to the reports' resolution. WNS and hold in
ps, shift setup in ns, TNS 0 everywhere:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS / TT / FF
     - Hold SS / TT / FF
     - Shift setup SS
   * - nds_part
     - +28.8 / +110.5 / +149.6
     - +18.3 / +12.8 / +4.9
     - +6.22
   * - nds_part_eco
     - +25.6 / +111.0 / +150.5
     - +15.2 / +12.8 / +4.9
     - +6.23
   * - nds_top_eco
     - +67.1 / +181.6 / +240.2
     - +18.8 / +13.2 / +9.7
     - +4.22

Power 48.75 mW a partition and 245.17 mW at the top (ECO), IR drop 0.48% in the partition, as before. The partitions'
release draws: survivors 8 (``node_q`` bit 20), 93 and 109 (the fill-found flags, control) in the base, 6 (the ECO
count's bit 3), 9, 93 and 109 in the ECO revision, the same survivors as release 1.1, each argued in the Specification.

The ECO revision's window at TT was read with the flat analysis of commit e5a8fea (typical corner alone) on the same
build, since the Makefile of c070ca5 times SS and FF only: ``TARGET port_clock_typical PASS: typical: farthest register
-16.0 ps from the mean of 340.2 ps (u_csr.read_q[0]$_SDFF_PP0_), limit 47.15 ps; 9288 registers``, with flat TT setup
+170.1 ps and hold +12.8 ps. The base revision's TT window on the same layouts is -15.9 ps (run window_typical_1).

Not run or not finished at the time of writing
----------------------------------------------

- The base top's whole run (started again at 05:25), the base revision's flat timing and targets (``make targets`` waits
  for the base top's parasitics), and the hand-off.
- The base top's release run, started at 06:23 beside the base top's whole run.
- The time of a clean run with the own checks side by side (the Makefile of commit bff6ce6 and later), since this run
  used the Makefile of commit c070ca5.
