Bench exit status on bad inputs
===============================

The top-level testbench printed its verdict and then called ``$finish`` on every path, so a failing run ended with
exit status 0 and only the printed ``BENCH FAIL`` told it apart. It now ends with ``$fatal`` after ``BENCH FAIL``,
after the 60th error and after the watchdog, and ``make sim`` fails when the run exits non-zero or when its last
line is not ``BENCH PASS``. Under ``verilator --binary`` (5.046) ``$fatal`` exits with status 1. The watchdog limit
can be lowered with ``+max_edges=N``, which gives a timeout on demand.

Each bad input was a scratch copy of ``rtl/`` under the run folder with one line changed, built with
``make sim BENCH_DIR=... RTL_FILES="<copy's files>"``. Nothing under ``rtl/`` was touched.

.. list-table::
   :header-rows: 1

   * - Input
     - Run
     - Bench status
     - ``make sim``
   * - design as committed
     - ``+test=merge``
     - 0, ``BENCH PASS``
     - 0
   * - ``nds_tex_stage``: ``data_out <= data_in | 528'd1``
     - ``+test=merge``
     - 1, ``BENCH FAIL (5 errors)``
     - 2
   * - ``nds_reader_port``: ``rd_rsp_node`` bit 0 inverted
     - ``+test=workload``
     - 1, ``BENCH FAIL (stopped after 60 errors)``
     - 2
   * - ``nds_reader_port``: ``rd_rsp_tag`` bit 0 inverted
     - ``+test=merge``
     - 1, hang report from ``drain``, ``BENCH FAIL (5 errors)``
     - 2
   * - design as committed
     - ``+test=merge +max_edges=2000``
     - 1, ``watchdog: test still running after 2000 edges``
     - 2

.. code-block:: text

   ERROR edge 2000: watchdog: test still running after 2000 edges
   SUMMARY test merge seed 1 edges 2000 reads 76 responses 76 errors 0 AR 19
   BENCH FAIL (1 errors)
   [1887000] %Fatal: nds_tb.sv:194: Assertion failed in nds_tb.finish_run: 1 errors
   make: *** [Makefile:63: sim] Error 1

A first try of the texture fault, ``data_in ^ 528'd1``, passed, because both texture stages are the same module and
the two inversions cancel. The stuck bit above does not cancel.

Sign-off's bench check of the top (``signoff run signoff/nds_top.toml --only design,bench``) passed all twelve runs
with the change, 15 of 15 items. Not tried: an exit status from the four-state simulator, whose check
(``make xcheck``) reads the printed ``XCHECK PASS`` line.
