CI step times
=============

``make ci`` ran in a fresh clone of commit 59b5a1e with an empty home folder (``.ci/run``, which installs its packages
first). Since that commit the CI's two sign-off runs of each step go side by side, and the idle check's invalidate run
(``make sim-idle``) is a step of its own.

.. code-block:: text

   pass model-test (3 s)
   pass signoff-ci (788 s)
   pass sim-idle (197 s)
   pass synth (109 s)
   pass flow-place-part (50 s)
   pass flow-check (12 s)
   pass equiv-place (38 s)
   pass signoff-early (214 s)
   ci: 8 passed, 0 failed
   real 23m37.249s

The machine was not idle: two sign-off runs of the tops and layout runs of other builds were going on beside it (load
between 15 and 20 on 15 cores), so these times are upper bounds. The last run before the change, also under load
(signoff_release_4), took 29.5 minutes, with 1,133 s for the sign-off step when its two runs went one after the other and
387 s for the early sign-off.

A second run, in a fresh clone of commit fc93cea after the area recovery had joined the layout scripts, passed 8 of 8
steps in 27.2 minutes under heavier load (sign-off step 920 s, idle check 203 s, early sign-off 205 s).

Not done
--------

- Timing each step on an otherwise idle machine: sign-off runs of the release held the machine for the whole session.
- The CI total is still over the 20-minute aim here. The sign-off step is most of it (bench, coverage and the top's
  mutants), and each of its checks is one that CI must run.
