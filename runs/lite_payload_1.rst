Bench: AXI4-Lite write payload outside the handshake
===================================================

The write channel of ``nds_csr`` keeps AWADDR in ``aw_addr_q`` when AW is taken before W, and WDATA and WSTRB in
``w_data_q`` and ``w_strb_q`` when W is taken first. With the load condition of either register inverted, the register
loads the registered bus value at every edge except the accepting one. The bench's master held AWADDR, WDATA and
WSTRB at the value sent until its next write, so the register still ended up with the right value, and the whole bench
passed on both mutants.

Bench change (``tb/nds_tb.sv``): once a channel is taken, the master turns its payload to the complement (AWADDR to
``~address``, WDATA to ``~data``, WSTRB to ``~strobe``). AXI4-Lite lets a master change the payload while VALID is
low, so the design must give the same results. A slave that loads the payload after the handshake now writes another
register or value. The ECO bench patch is refreshed for the new line numbers, with the same content.

Bad inputs
----------

Each mutant was a copy of ``rtl/nds_csr.sv`` with the one change, run with ``make sim RUN=+test=csr`` and
``RTL_FILES`` pointed at the copy. Nothing in the committed tree was changed.

.. list-table::
   :header-rows: 1

   * - Input
     - Bench before
     - Bench after
   * - design as committed
     - ``BENCH PASS``
     - ``BENCH PASS``
   * - line 179, ``if (aw_accept)`` to ``if (!(aw_accept))``
     - ``BENCH PASS``
     - ``BENCH FAIL (stopped after 60 errors)``
   * - line 181, ``if (w_accept)`` to ``if (!(w_accept))``
     - ``BENCH PASS``
     - ``BENCH FAIL (6 errors)``

.. code-block:: text

   ERROR edge 371: write of ffffffff to ffc answered BRESP 0
   ERROR edge 378: port 0: req_ready 1 with CTRL.ENABLE 0
   ERROR edge 673: read of 008 all ones gave 9a34de40, expected ffffffc0

The first mutant's first miss is the unmapped write to 0xFFC with AW taken first. The design wrote it to 0x003, the
complement, whose word is CTRL, so the write was answered OKAY and set ENABLE. The second mutant wrote the complement of
the data with the complement of the strobes.

Results on the committed design
-------------------------------

- ``make signoff-ci``: partition bench 14 of 14 items, coverage 99.24% of lines and 98.93% of branches; top bench
  14 of 14, coverage 99.29% and 98.51%, mutants 100% and 95% in control (survivor 94, ``u_part0``'s fill-found flag
  stuck at 1, as before).
- ``signoff run --only lock,design,bench,coverage`` of ``nds_part_eco`` and ``nds_top_eco`` after ``make eco-rtl``:
  bench 15 of 15 items at each, coverage 99.25% and 98.95% for the partition, 99.30% and 98.53% for the top.
- The read channel keeps no copy of ARADDR (the read value is taken in the accepting cycle), so it has no such
  register to test.
- Gate-level simulation of the changed bench on the routed netlists was not run here. It runs in sign-off's whole
  run.
