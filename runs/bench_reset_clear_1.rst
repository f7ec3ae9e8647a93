Bench: the first edge of every reset, and an ERROR clear against a new error
===========================================================================

Two weaknesses of the top-level testbench were left after release 1.4. Its reset scenarios checked each ready and
valid output at the first edge after a reset's assertion, but the resets at bring-up, between the tests of a run and
in test mode were not checked there, and the reader, memory and lite monitors skip that edge. The test of an ERROR
clear against beat 1 of a burst placed the clear from the write-response latency measured on an earlier clear, and
did not check that the placement came out as planned. A clear of ERROR against a new error was not tested at all.

Bench changes (``tb/nds_tb.sv``, with the ARID of each burst kept in ``tb/nds_tb_mem.sv``):

- A block of its own samples every ready and valid output at the first ``clk`` edge after every assertion of
  ``rst_n``, and at the first ``lite_clk`` edge after every assertion of ``rst_lite_n``, in every run. Each reset
  carries the name of the place it was asserted (bring-up, between tests, test mode, each scenario). A reset that rises
  before that edge fails, and so does a run in which the count of checked edges differs from the count of assertions.
  The end of a run prints the two counts in a ``RESETS`` line.
- The ``axi_error`` run clears ERROR against a new error while ERROR is 1. Beat 0 of a first burst is bad and sets
  ERROR. A second burst, in flight with the first under another ARID, has a good beat 0 and a bad beat 1, held and
  released so that its capture is loaded at edge R-1 (the error wins and is captured, run once with KIND 1 and once
  with KIND 2), at R-2 (not captured, then cleared, ERR_NODE keeps the first error's fields with VALID 0) or at R
  (captured after the clear). R is the first edge at which ``lite_bvalid`` is sampled 1 for the clear. Each round
  checks STATUS.ERROR, ERR_NODE, ERR_ID, one more count in CNT_AXI_ERRORS and ``rd1_rsp_error`` and ``rd2_rsp_error``
  for the second burst's two readers, and fails when the measured latency did not place the capture at its edge.
- The placed clear now predicts the edge that accepts the write one ``clk`` cycle ahead, so that beat 1 can be
  offered at that edge, and fails when the write was accepted at another edge.

Bad inputs
----------

Each bad input was a scratch worktree with one change, run with ``make sim``. Nothing in the committed tree was
changed.

.. list-table::
   :header-rows: 1

   * - Input
     - Run
     - Result
   * - design and bench as committed
     - ``axi_error``
     - ``BENCH PASS``
   * - ``nds_csr``: the capture condition without ``| error_clear``, so a clear wins over a new error
     - ``axi_error``
     - ``BENCH FAIL (6 errors)``, both R-1 rounds
   * - ``nds_top``: ``rd0_req_ready`` and ``lite_arready`` without their reset gate
     - ``csr``
     - ``BENCH FAIL (1 errors)``, the core reset in test mode
   * - the same
     - ``merge,full``
     - ``BENCH FAIL (1 errors)``, the core reset between the two tests
   * - the same
     - ``reset_core,reset_lite``
     - ``BENCH FAIL (7 errors)``
   * - bench: the measured latency taken one cycle too long
     - ``axi_error``
     - ``BENCH FAIL (4 errors)``, each round misplaced
   * - bench: ``rst_lite_n`` pulsed low for 100 ps in the ``csr`` run
     - ``csr``
     - ``BENCH FAIL (2 errors)``

.. code-block:: text

   ERROR edge 1115: clear against a new error loaded at edge R-1: STATUS.ERROR 0, expected 1 (capture at edge 1063, clear at edge 1063)
   ERROR edge 1718: core reset in test mode: rd0_req_ready 1 at the first clk edge after rst_n fell, rd0_req_valid 0
   ERROR edge 3623: core reset between tests, before full: rd0_req_ready 1 at the first clk edge after rst_n fell, rd0_req_valid 0
   ERROR edge 7960: lite reset 300 ps after an idle lite edge, round 1: lite_arready 1 at the first lite_clk edge after rst_lite_n fell, lite_arvalid 1, so AR is accepted
   ERROR edge 1065: clear against a new error loaded at edge R-1: capture loaded at edge 1064 with R-1 at edge 1063, so the measured latency 5 did not place it
   ERROR edge 1750: short lite reset: rst_lite_n rose before the first lite_clk edge after it fell, so that edge was not checked
   RESETS first edge checked after 2 of 2 assertions of rst_n and 2 of 3 of rst_lite_n
   ERROR edge 2089: the first edge of a reset was not checked

The same gate removal with ``lite_awready`` ungated as well, run as ``csr`` with ``+verilator+rand+reset+2``, also
failed at the lite reset in test mode (``lite_awready 1 at the first lite_clk edge after rst_lite_n fell``). At
bring-up the ungated registers held 0 in these runs, the random start state included, so no bad input was seen to
fail there. That place is checked by the same code as the others.

Results on the committed design
-------------------------------

- ``make signoff-ci``: partition bench 14 of 14 items with coverage 99.24% of lines and 98.93% of branches; top bench
  14 of 14, coverage 99.29% and 98.51%, mutants 100% and 95% in control (survivor 94, ``u_part0``'s fill-found flag
  stuck at 1, as before).
- ``signoff run --only lock,design,bench,coverage`` of ``nds_part_eco`` and ``nds_top_eco``, with the ECO bench patch
  applied on the changed bench by ``make eco-rtl``: bench 15 of 15 items at each, coverage 99.25% and 98.95% for the
  partition, 99.30% and 98.53% for the top.
- Gate-level simulation of the new bench on the routed netlists was not run here. It runs in sign-off's whole run.
