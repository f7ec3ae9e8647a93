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
that hit this run's top layout stage), so the build folder was emptied and ``make signoff`` started again at 14:30. The
record below is of that second start. Layouts of both levels, the ECO and the views took about 15 minutes on this
machine, and the four whole sign-off runs followed, the two revisions side by side. Only the partition and top sign-off
runs' slack and electrical checks of another build ran beside them, after 17:05.

.. code-block:: text

   SIGNOFF PASS nds_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (whole run)
   SIGNOFF PASS nds_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults              (whole run)
   SIGNOFF PASS nds_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                   (whole run)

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

Not finished when this record was written
-----------------------------------------

- The ECO top's whole run, then the ECO proof, the own checks of both revisions and the hand-off folders.
- The four ``signoff run --release`` runs from this build.

Release 1.2 is recorded only once all of these have passed.
