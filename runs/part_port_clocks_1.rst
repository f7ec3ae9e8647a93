Port register clocks in the partition, first attempt
====================================================

The script of these attempts, ``flow/common/port_clocks.tcl``, is kept on the branch ``area-part-ports`` (commit b2148bc)
and is not part of the flow on the main line.

The partition's input capture registers were to take a clock branch that arrives before the register mean,
and its output launch registers one that arrives after it, so that the ports' minimum delay of 0 no longer
needs hold cells. ``flow/common/port_clocks.tcl`` runs in the clock tree stage right after the tree is built.
It finds the registers behind each group of input ports (``get_fanout -endpoints_only``) and ahead of each
group of output ports (``get_fanin -startpoints_only``), and the heads of each group, the highest tree cells
with none but the group's registers below them. Every register of the three groups sits behind a clock gate of
its own group:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Registers
     - Heads
   * - fill
     - ``fill_data``, ``fill_node``, ``fill_error``
     - 539 (one more on a shared leaf)
     - ``u_fill_rx.u_icg_beat0``, ``u_icg_beat1`` and four inferred gates of ``node_q``
   * - request
     - ``rd_req_node``, ``rd_req_tag``
     - 68
     - ``clkbuf_leaf_26_clk`` (four gates below it) and six inferred gates
   * - response
     - ``rd_rsp_node``, ``rd_rsp_tag``
     - 776
     - ``u_reader_port.u_icg_head``

In this attempt each head was moved on its own: its clock input was tried on the tree nets of its domain
nearest in predicted arrival, and on nets that arrive too early through one delay buffer, and the trial closest
to the aim at SS and FF was kept.

Why the aims
------------

We timed the tree of release 1.1's placement before any repair (the clock tree stage stopped after the macro
branch, in a scratch session). The worst hold from the ports was:

.. code-block:: text

   fill_data[149] -> u_fill_rx.beat1_data[149]   slow -46.2 ps   capture clock 271.7 ps (late), reference 227.8 ps (early)
   fill_data[98]  -> u_fill_rx.beat1_data[98]    fast -31.5 ps
   rd_req_node[22] -> u_reader_port.request_node_q[1][22]   slow -54.6 ps, fast -38.9 ps

The port buffer and the hold margin of 6 ps are not in these figures. The capture registers therefore need
about 40 ps of advance at SS and 30 ps at FF. The tree's own ratio of latencies is 1.62 (248.8 ps at SS, 153.7 ps
at FF), and the fill and request groups already spread over about 10 ps at SS, so the 40 ps aim for the farthest
register allows a mean of about -34 ps at SS. The aims were -34 ps (SS) and -21 ps (FF) for both capture groups,
and +20 and +12 ps for the response group. Before the move, the response group's worst setup from its outputs
was 30.0 ps (``scan_out[23]``, output delay 600 ps in the functional mode) and its gate's enable setup 8.8 ps
(from ``rd_rsp_ready``), and its worst hold at D was 32.3 ps at FF, which bounds the lag.

Results
-------

.. code-block:: text

   PORT CLOCKS fill: 539 registers, 1 on shared tree cells, slow -34.2 ps (-39.9 to -26.7), fast -19.2 ps (-25.3 to -13.8)
   PORT CLOCKS request: 68 registers, 0 on shared tree cells, slow -35.4 ps (-44.7 to -27.7), fast -15.4 ps (-21.2 to -9.9)
   PORT CLOCKS response: 776 registers, 0 on shared tree cells, slow +14.0 ps (+9.0 to +20.2), fast +4.1 ps (-1.0 to +9.2)
   TREE wns -53.2 ps, worst hold -31.1 ps, before repair
   CTS advance 58.3 ps, wns 1.3 ps, tns 0.0 ps, worst hold 6.5 ps, ... hold cells 2259 (0 at macro inputs)
   [ERROR ODB-0172] cannot write _0000000000034d67_p_Pin/cts.odb: No such file or directory (os error 2)

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Release 1.1
     - This attempt
   * - WNS before repair (SS)
     - -27.3 ps
     - -53.2 ps
   * - WNS after repair (SS)
     - +21.1 ps
     - +1.3 ps
   * - Hold cells of the stage
     - 1,813
     - 2,259

The stage failed and wrote no database. Three faults were found:

- The script's ``lmap out`` overwrote the stage's variable ``out``, so ``write_db`` was given a pin. The
  variable is now named ``output``.
- The input and output budgets count from the register nearest the mean, chosen when the constraints are read.
  They had been read before the move, and the reference register had moved with a group, so the input paths read
  295.7 ps for the reference against a capture at 242.2 ps at SS (``cts_paths.rpt``, ``miss_ready`` to
  ``u_miss_tx.credit_count[2]``), and the outputs' hold grew by as much. The script now reads the constraints again
  after the move.
- Heads moved one by one onto the same nets: six request gates joined ``clknet_4_1__f_clk``, which also drives
  ``clkbuf_leaf_26_clk``, so that head drifted after its own choice. In a scratch session the request group ended
  between -18.6 and +19.9 ps at SS. The second attempt moves heads on the same net together and bounds the shift
  of every other load on the nets left and joined.

Not checked
-----------

No database was written, so the hold cells were not traced by cause and nothing was routed. The window was not
timed with one corner loaded.
