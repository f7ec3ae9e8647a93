Partition chains at the top's scan outputs
==========================================

The scan shift simulation of the routed top (``runs/scan_shift_1.rst``) found chains 0 to 95 dead at the top's
pins, and the top's whole sign-off (``top_full``) listed ``scan_out[0]`` to ``scan_out[95]`` among 109 constant
outputs. ``nds_top`` tied every scan output low and left the partitions' ``scan_out`` unread, and the layout flow
stitches only the top's own chains 96 to 103. A copy of the routed netlist with the 96 port buffers fed from the
partitions passed the shift simulation on all 104 chains, so this connection is the only fault the simulation found.

The RTL fix (``scan_out[95:0]`` driven by the partitions' ``scan_out``, the top's own eight tied low for the flow to
stitch) was built in a scratch checkout of commit 0c4f8eb with the partition's layout unchanged. It did not close:

.. code-block:: text

   CTS advance 55.9 ps, wns -61.9 ps, tns -838.0 ps, worst hold 6.3 ps
   [INFO GRT-9011] Tightest area (254.2, 412.7) (256.5, 415.0) um: 326% of what detailed routing can fill; 3.1% of the die is above 100%.
   [ERROR GRT-0232] Routing congestion too high.

The 96 new nets run from each partition's scan pins at its channel mouth to the west edge, and in the functional
mode they are timed against the 470 ps budget of the scan outputs. The next run needs a route for them (pins of
each partition's chains placed toward the west edge, or chains ending near the spine) and the same treatment in
the functional constraints as the scan data inputs have. Until then the committed RTL keeps the old tie-off, so the
committed layout still routes, and the fault stays open in the pending list.
