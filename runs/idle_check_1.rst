Partition idle against its ready port
=====================================

The fix of design review row 23 makes ``ctl_idle`` wait for ``rd_req_ready`` to fall. The top trusts ``ctl_idle``
only four cycles after it raises the hold, by which time an idle reported one edge early has fallen again, so no
port of the top shows the fault. Two checks now look at the partition's own ports:

- ``tb/nds_tb_idle.sv`` is bound to every ``nds_part`` in the top-level bench by ``make sim`` (``SIM_CHECKS``).
  Sign-off's bench check may not look inside the design and does not take it. For idle sampled 1 at edge k it
  requires the hold at edge k-2, ``rd_req_ready`` at 0 at edge k-1 and every accepted request answered.
- The partition bench ``nds_part_tb`` makes the same checks on its own ports, with the fill beats as well, in all
  three of its runs, which sign-off runs as an extra bench of the partition.

The bad input is a scratch copy of ``rtl/`` with the term taken out of ``nds_part.sv``:

.. code-block:: text

   -  assign idle_next = hold_q & !rd_req_ready & port_empty & ...
   +  assign idle_next = hold_q & port_empty & ...

.. list-table::
   :header-rows: 1

   * - Run
     - Design as committed
     - Fix taken out
   * - ``make sim RUN="+test=invalidate"``
     - exit 0, ``BENCH PASS``, 3000 idle edges checked, 196 holds met a ready port, 1 request accepted at the last
       edge the hold allows
     - exit 1, ``BENCH FAIL (34 errors)``: 33 idle edges after a ready edge, one idle with a request not answered
   * - same bench, ``reset_core``, ``reset_lite`` and ``fill_stream``
     - exit 0
     - exit 1 (3, 3 and 4 errors)
   * - same bench, ``workload``
     - exit 0
     - exit 0 (its only hold comes with ENABLE at 0)
   * - ``make sim SIM_CHECKS= RUN="+test=invalidate"`` (the bench as sign-off runs it)
     - exit 0
     - exit 0, ``BENCH PASS``
   * - ``nds_part_tb``, ``+test=traffic`` with seeds 1 and 2, ``+test=dropped_fill``
     - exit 0
     - exit 1 in all three

.. code-block:: text

   ERROR edge 4048: nds_tb.dut.u_part0.u_idle_check: ctl_idle 1 at the edge after rd_req_ready was sampled 1
   ERROR edge 7600: nds_tb.dut.u_part2.u_idle_check: ctl_idle 1 with 1 accepted requests not answered
   BENCH FAIL (34 errors)

A first version put the bound check among the bench files of both design files. Sign-off's design check failed it
(``fail bench/inside: 1 places where the bench reaches inside the design: tb/nds_tb_idle.sv:64 bind nds_part``), so
it moved to ``make sim``. At the top's mutant runs the partitions are flattened into the top, where the bind would
find no ``nds_part`` in any case. Not checked: CI does not run ``make sim``.
