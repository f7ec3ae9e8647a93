Integration notes
=================

The streamer ``nds_top`` sits in one ray-tracing core between the core's four traversal units, its L1 (over AXI4) and its control
bus (over AXI4-Lite), and carries the texture unit's return bus across itself. It is delivered as a hard block of 365.04 um x 419.04 um
with four identical hardened partitions inside, in two revisions. The ports, registers and their behaviour are specified in the
Interface of nds_top.


Revisions
---------

The base and ECO revisions have the same ports, outline, pin order, power pins, scan chains and clocking, and the same layout of the
top. They differ only inside each partition's bank arbiter, which the ECO revision changes by about 24 cells laid into the routed
partition, and so in the order in which nodes return when a woken replay competes with new reads on one port.

- Base revision: a new read always wins the bank over a woken replay, so a replay can wait as long as new reads keep arriving.
- ECO revision: a 4-bit count of new-read grants made while a replay is ready. At eight, the oldest ready replay takes the next grant
  that is not a fill write, so a replay waits at most eight new reads (Interface of nds_top, Where requests meet).

The revised rule changes the order of responses that a traversal unit sees, and is chosen by the traversal units' owner. Both
revisions are judged by sign-off with the same limits. Their partition timing views differ slightly, so a chip flow takes the views,
netlists and GDS of one revision together, from ``build/handoff/base/`` or ``build/handoff/eco/``.


Clocks
------

``clk`` is the only clock port, 943 ps in function and 10 ns in shift. The AXI4-Lite master runs on the core's 530 MHz clock, divided
from ``clk`` and rising with it on every second edge. The block cannot see that clock, so the core drives ``clk_lite_en`` to give its
phase. ``clk_lite_en`` must be high in the ``clk`` cycle that begins at each rising edge of the 530 MHz clock and low in the next. In
other words it is the 530 MHz clock sampled as data on ``clk``. The block registers it and gates ``clk`` with it, so its internal
``lite_clk`` rises exactly with the 530 MHz clock, and the AXI4-Lite ports are timed to that clock with 940 ps of external delay.

``clk_lite_en`` must toggle whenever the lite domain is used, including while ``rst_lite_n`` is asserted and released, because the lite
reset is released on ``lite_clk``. A ``clk_lite_en`` one cycle out of phase leaves the lite paths at the ports about 3 ps and must be
avoided. In shift mode ``lite_clk`` follows ``clk`` and ``clk_lite_en`` is ignored.


Resets
------

``rst_n`` resets the core domain and ``rst_lite_n`` the AXI4-Lite domain. Both may be asserted asynchronously. Each must stay low for
at least 8 cycles of its own clock with the clock running.

- The interconnect's read path from the block to the L1 must be reset with ``rst_n``. A core reset abandons every AXI4 read in flight
  and reuses the IDs at once, so a beat of a burst from before the reset can land in a new burst's line.
- A core reset drops every reader request in flight without a response and withdraws a response being offered. The traversal units
  must be reset with ``rst_n`` as well, or drop their outstanding requests.
- The AXI4-Lite master should be reset with ``rst_lite_n``, because an access in flight at a lite reset gets no response.
- A lite reset clears CTRL.ENABLE and BASE. Software then writes BASE, starts an invalidate, waits for STATUS.INV_BUSY to read 0 and
  sets ENABLE again. A core reset keeps them and starts with the current BASE.
- Neither reset disturbs the texture bus or stops ``lite_clk``.


AXI4 read
---------

The block reads one 64-byte block per burst of two 32-byte beats, with at most 16 bursts in flight, one per ID. The unpacker of each
partition decodes two children per cycle, so the block sends at most one block every three cycles on its fill bus and paces
``axi_rready`` to match. Bursts returned in order with their beats back to back are taken two beats in every three cycles, 22.6 GB/s
at 1.06 GHz against the 33.9 GB/s that the R channel could carry. ``axi_rready`` can also be low for longer while the line cache is
read, so the interconnect must not expect it to be 1. A burst whose beats are split by another ID's beat is accepted, but its block
leaves later, after a read of the line cache. The L1 should therefore return the two beats of a burst together where it can.


Pins and abutment
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 45 12 28

   * - Edge
     - Ports
     - Pins
     - Budget
   * - north
     - ``rd0_`` (west half), ``rd1_`` (east half)
     - 1,630
     - 380 ps
   * - south
     - ``rd2_`` (west half), ``rd3_`` (east half)
     - 1,630
     - 380 ps
   * - west
     - ``axi_``, ``lite_``, ``tex_in``, ``clk``, ``clk_lite_en``, ``rst_n``, ``rst_lite_n``, scan
     - 1,180
     - 470 ps, 940 ps, 425 ps
   * - east
     - ``tex_out``
     - 528
     - 425 ps

Every west and east pin lies in the middle 97 um of the edge, between the partitions. Port timing assumes a BUFx2 driver and a 3 fF
load at every port.

Each traversal unit abuts the block over its own reader port. ``rd0_`` and ``rd1_`` go straight to the partitions at the north edge
and ``rd2_`` and ``rd3_`` to those at the south edge. Between the pin and the partition's registers the top has only a port buffer on
each output and the reset gate on ``rdN_req_ready`` and ``rdN_rsp_valid``. The partitions under ``rd1_`` and ``rd3_`` are mirrored
left to right, so the bit order of those ports along the edge is the mirror of ``rd0_`` and ``rd2_``. The pin order for each edge is
delivered with the LEF and must be matched by the traversal units. Each reader pin sits where its partition's pin is, so a traversal
unit placed against the edge connects by abutment.


Texture bus
-----------

``tex_out`` equals ``tex_in`` delayed by exactly two cycles of ``clk``, every cycle, with no valid, stall or reset. The texture unit
must count these two cycles in its own return latency. The first stage stands at the west edge and the second at the east edge, and
each side has a 425 ps budget. The bus carries scan data in shift mode.


Power
-----

The block's grid ends in M8 and M9 straps, and the block is fed at bumps on a 50 um pitch, each modelled as a 16 um pad on the M9
straps. The static drop limit of 3% of the supply holds from those pads down to the cells, 2.2% in the top's grid and 0.8% in each
partition's. The drop in the core's grid above the pads comes on top of it. At the bench's workload the top's
sign-off run reads 242.3 mW with the partitions' macros at the typical corner, and the drop is 1.48% in the top's
grid and 0.53% in the partition's (sign-off run signoff_release_9, base revision).


Scan
----

The block has 104 scan chains on ``scan_in[103:0]`` and ``scan_out[103:0]``. Partition p holds chains 24p to 24p+23, and the top's own
flops chains 96 to 103. Shift runs at 100 MHz on ``clk`` with ``scan_en`` and ``test_mode`` both 1. In shift every clock gate passes,
``lite_clk`` follows ``clk`` and the resets come straight from the ports. The reset synchronizers and the SRAM macros are not scanned.
The chains hold at most 504 flops (scan shift simulation of the routed top), and their order is in the routed netlists. ``scan_out``
carries chain data only in the shift mode, so the chip must not sample it in the functional mode, where its setup is not timed. Only
the functional and shift modes are timed.


Hand-off views
--------------

``make handoff`` builds the views of both revisions from a clean checkout, after their sign-off runs, and gathers them in
``build/handoff/base/`` and ``build/handoff/eco/``, one folder a level.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Content
     - Files
   * - GDS
     - merged layout of the top with the four partitions, and the partition's own
     - ``nds_top.gds``, ``nds_part.gds``
   * - LEF
     - abstracts of ``nds_top`` and ``nds_part`` with pins, obstructions over every layer used, and power pins
     - ``nds_top.lef``, ``nds_part.lef``
   * - Liberty
     - timing models of ``nds_top`` and ``nds_part``, one per corner (slow, typical, fast), each written in a session of its own
     - ``nds_top_slow.lib`` and the rest
   * - netlist
     - Verilog netlists of ``nds_top`` and ``nds_part`` after scan insertion and routing
     - ``nds_top.v``, ``nds_part.v``
   * - SPEF
     - sign-off's extracted parasitics of each level, one file per corner
     - ``parasitics/nds_top_SS.spef`` and the rest
   * - SDC
     - constraints of each level, per mode (functional, shift)
     - ``nds_top_func.sdc`` and the rest
   * - timing reports
     - sign-off's setup and hold reports of each level, per mode and corner
     - ``timing/nds_top_func_SS_setup.rpt`` and the rest
   * - pin order
     - the partition's pins by edge, layer and position, generated from its routed layout
     - ``pin_order.txt``

The top's registers see a mean clock insertion delay of 429.9 ps at SS and 263.1 ps at FF from the ``clk`` pin, and the port budgets
count from that mean (sign-off run signoff_release_9). The timing models leave out the exceptions that end at a pin (the functional
mode's false path to ``scan_out``), so they are tighter than the block there. Every macro has a typical timing view only, with its
delays derated by 10% up for setup and down for hold, so the setup results at SS and the hold results at FF in the timing reports and
timing models are estimates resting on typical-only macro views. The SDC files take their port budgets from the mean
clock arrival at the registers through a helper that the sign-off tool installs (``/opt/signoff/sdc.tcl``); a chip flow without it
must replace those reference points.
