Four-state check after reset
============================

``tb/nds_xcheck_tb.sv`` runs ``nds_top`` in the four-state simulator from an unknown start, asserts both resets
for 16 core cycles, then watches the control outputs (request ready, response valid and error, AXI valid and
ready, AXI4-Lite ready, valid and response) for 400 cycles while a few requests and one AXI4-Lite write and read
go by. ``make xcheck`` runs it.

The first run failed on the design at commit 0fd3dc6:

.. code-block:: text

   XCHECK unknown control output at cycle 0: 00000000000000xxxx01111000000000
   XCHECK FAIL: control outputs unknown in 44 of 400 cycles after reset

The unknown bits were ``rdN_rsp_error``. The reader port drove it from the head entry of the response queue,
which is clock gated and has no reset, so it stayed unknown until the first response. The error bit now has a
flop of its own with a reset. The same run also tripped assertions at the first clock edge, before the resets
had been asserted, because ``disable iff (!rst_n)`` does not disable a check while ``rst_n`` is unknown. The
assertions now use ``disable iff (rst_n !== 1'b1)``.

After both changes the run prints ``XCHECK PASS: no control output unknown in 400 cycles after reset``.
Not checked here: data outputs (node, tag, address, read data), which may stay unknown until their first
transfer, and scan mode.
