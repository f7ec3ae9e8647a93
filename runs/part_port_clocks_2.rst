Port register clocks in the partition, second attempt
=====================================================

The script of these attempts, ``flow/common/port_clocks.tcl``, is kept on the branch ``area-part-ports`` (commit b2148bc)
and is not part of the flow on the main line.

After the faults of run part_port_clocks_1, ``flow/common/port_clocks.tcl`` moves the heads of a group that
share a tree net and lie within 40 um of each other as one cluster. A cluster hangs either on a tree net of its
domain directly or on a trunk buffer of its own, placed at the middle of its heads and fed from a tree net that
arrives early at both corners. The trials are ranked by the distance of the cluster's mean offset from the aim at
SS and FF, with a charge of four times any register past 40 ps. A trial is refused when it brings the setup slack
of the pins that the move makes worse below 10 ps (or below its start, if lower), or when it shifts any other load
of the nets left or joined by more than 15 ps from its arrival before any move, and that shift is charged as aim
error too. The constraints are read again after the move. The aims were unchanged: -34 and -21 ps for the fill
and request groups, +20 and +12 ps for the response group.

The trunk trials showed why the tree cannot lead further at FF than its own ratio of latencies gives. Seen on
the fill gate ``u_icg_beat1`` in a scratch session of the placed tree, a tap on ``clknet_1_0__f_clk`` directly
gave -52.6 ps at SS and -28.7 ps at FF (1.83), and a ``BUFx2_ASAP7_75t_L`` trunk there added 23.9 and 11.8 ps
(2.0), so every mix of the two stays near 1.7.

Results
-------

Both runs start from release 1.1's placement, which the flow rebuilt the same (``place.log`` differs only in
run times). Hold cells by cause come from ``scripts/cell_causes.py`` on each stage's netlist, in a scratch
folder where the stage's netlist stands as ``final.v``.

.. code-block:: text

   PORT CLOCKS fill: 539 registers, 1 on shared tree cells, slow -32.4 ps (-37.1 to -23.8), fast -17.2 ps (-23.7 to -13.2)
   PORT CLOCKS request: 68 registers, 0 on shared tree cells, slow -30.2 ps (-40.2 to -18.2), fast -12.9 ps (-19.8 to -4.1)
   PORT CLOCKS response: 776 registers, 0 on shared tree cells, slow +14.5 ps (+9.5 to +20.6), fast +4.5 ps (-0.5 to +9.6)
   TREE wns -32.4 ps, worst hold -44.5 ps, before repair
   CTS advance 57.5 ps, wns 23.2 ps, tns 0.0 ps, worst hold 5.9 ps, ... hold cells 2315 (0 at macro inputs)
   GROUTE wns 10.8 ps, tns 0.0 ps, worst hold 7.7 ps

.. list-table::
   :header-rows: 1

   * - Hold cells after global routing
     - Release 1.1
     - This attempt
   * - register D from ``fill_data``
     - 762
     - 140
   * - register D from ``rd_req_node``
     - 78
     - 31
   * - register D from ``rd_req_tag``
     - 24
     - 16
   * - register D from ``fill_node``
     - 27
     - 0
   * - register D from ``u_fill_rx.beat*_data``, ``node_q`` and ``u_reader_port.request_node_q``
     - none listed
     - 418, 32 and 19
   * - scan input, hop across clock leaves
     - 2,005
     - 2,669
   * - all
     - 3,008
     - 3,405

.. list-table::
   :header-rows: 1

   * - Stage figure
     - Release 1.1
     - This attempt
   * - hold cells, clock tree stage
     - 1,813
     - 2,315
   * - WNS (SS) and worst hold (FF), clock tree stage
     - +21.1 ps, +6.5 ps
     - +23.2 ps, +5.9 ps
   * - WNS (SS) and worst hold (FF), global routing
     - +12.0 ps, +7.2 ps
     - +10.8 ps, +7.7 ps
   * - overflow at the end of global routing
     - 2 tracks on 2 gcell edges
     - 5 tracks on 5 gcell edges

The hold at the ports fell by about 700 cells, and about 1,100 came back elsewhere:

- The beat registers of ``u_fill_rx`` now launch 17 ps early at FF into ``u_unpack.block``, which takes them
  through one enable multiplexer. Those paths had little hold slack, so the hold moved there (418 cells). The same
  holds on a smaller scale for ``node_q`` and the request registers.
- Scan hops from a moved register to an unmoved one, or the reverse for the late response group, now cross
  leaves whose arrivals differ by 20 to 50 ps. Hops across leaves with hold cells rose from 1,945 to 2,139.

The attempt does not meet its purpose. The partition's setup now lists no port groups, so its tree is built as
before, and the script stays available to a block that lists groups. With no groups the clock tree stage was run
again and gave release 1.1's figures:

.. code-block:: text

   TREE wns -27.3 ps, worst hold -53.1 ps, before repair
   CTS advance 53.1 ps, wns 21.1 ps, tns 0.0 ps, worst hold 6.5 ps, ... hold cells 1813 (0 at macro inputs)

What is left
------------

- Move the fill group together with the registers it feeds through no more than a multiplexer
  (``u_unpack.block``), whose own fan-out runs through the unpack logic. That moves the hold onto deep paths,
  which may have slack. Their setup and scan hops need the same check.
- Run with the scan chains restitched by clock leaf. Hops inside a moved group would then share its leaves, and
  only the hops at a group's ends would cross between moved and unmoved leaves.
- The response group is held to about +15 ps at SS by the functional-mode setup of ``scan_out[23]`` (30.0 ps
  before the move), whose launch register is a ``head_entry`` at the end of a chain.

Seen failing
------------

In a scratch session of the placed tree, the script was given the fill group with a window of 20 ps, and then a
group whose ports match nothing:

.. code-block:: text

   BAD INPUT 1: port clocks: registers past the 20.0 ps window: fill at slow 31.0 ps
   BAD INPUT 2: port clocks: group nothing matches no port

Not checked
-----------

- The port-register window was read at SS and FF from the clock tree stage's estimate only, and not timed at SS,
  TT and FF with one corner loaded. The layout was not taken to the final stage or sign-off, since its hold count
  rose.
- The top was not run, so the response group's lag was not checked against the top's hold at ``rd*_rsp_node``.
- No cell of the ECO region was moved by the script, which takes no head or tap net with a load there. The
  spare flops' arrival after the later stages was not compared with release 1.1.
