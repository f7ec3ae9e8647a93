Port register clocks in the partition, third attempt
====================================================

The script of this attempt, ``flow/common/port_clocks.tcl`` with follower registers, is kept on the branch
``area-part-ports-2`` (commit 9b72317) and is not part of the flow on the main line.

This attempt ran ``flow/common/port_clocks.tcl`` on the partition of run part_scan_leaf_1. The chains are now
restitched by clock leaf after the moves. The fill group was extended by the unpacker's block register
(``u_unpack.block``, ``block_node`` and ``block_error``), which takes the fill registers through one
multiplexer. The aim was that the early launch would land on the unpacker's deeper logic. Every run started
from the same placement. Before any change, the tree stage with no groups gave part_scan_leaf_1's
``cts.def`` and ``cts.v`` again, byte for byte.

Hold cells after global routing were counted by cause with ``scripts/cell_causes.py``. Each run's
``groute.v`` was given to it as ``final.v`` in a scratch folder. ``make hold-causes HOLD_STAGE=groute`` was
also run on run A.

Changes to the script
---------------------

- A group may name follower registers. These are added to its members, and a pattern that matches no
  register of the clock stops the stage.
- The bound on the shift of the rest of the tree now holds for all the moves together. The script used to
  take the joined net's arrivals again after each move, so every cluster could add another 15 ps. In run A the
  free registers ended 12.3 ps later on average, and the gated ones spread from 208.7 to 274.4 ps where they
  had spread from 237.8 to 261.5 ps. Nets joined and nets left now have separate bounds (8 and 10 ps). Both
  shifts are charged as aim error.
- A trunk now stands at the tapped net's pin nearest the heads, so the long wire hangs on the trunk. Trunks
  of clusters moved earlier are offered as taps.
- A trial that puts a register of its cluster more than ``port_clock_limit`` (36 ps) from the mean is now
  refused. Before this change a trial over the limit was only charged as error, and run D ended on the
  window stop.
- The log names the first heads of each cluster and counts the refused trials by reason. It also gives the
  shift of every register outside the groups, and the registers outside a group that the group feeds with
  less than 6 ps of hold at FF before repair.

Results
-------

Each run lists the fill group with its followers and the request group (``rd_req_node``, ``rd_req_tag``),
aimed at -34 ps at SS and -21 ps at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells, tree stage
     - Hold cells, global routing
   * - part_scan_leaf_1
     - no groups
     - 665
     - 1,384
   * - A
     - followers, old 15 ps bound taken again after each move
     - 705
     - 1,763
   * - B
     - bound of 4 ps over all the moves
     - 950
     - 1,854
   * - C
     - no groups, no hold repair in the tree stage
     - 0
     - 1,418
   * - D
     - trunk at the tap, earlier trunks as taps
     - stopped: ``registers past the 47.15 ps window: fill at slow 48.6 ps``
     - not run
   * - E
     - as D, with the 36 ps limit refusing trials
     - 576
     - 1,479
   * - F
     - as E, nets left bound at 10 ps apart
     - 574
     - 1,428
   * - H
     - as F, nets joined bound at 8 ps
     - 485
     - 1,454

.. list-table::
   :header-rows: 1

   * - Hold cells after global routing, by cause
     - part_scan_leaf_1
     - E
     - F
     - H
   * - register D from ``fill_data``
     - 878
     - 492
     - 446
     - 579
   * - from the fill registers (``beat*_data``) into the block register
     - 11
     - 408
     - 397
     - 224
   * - from the block register into the unpacker
     - 27
     - 150
     - 167
     - 216
   * - from ``u_unpack.node_bounds``
     - 107
     - 82
     - 71
     - 68
   * - request ports and registers
     - 140
     - 113
     - 116
     - 123
   * - ``fill_node``, ``fill_error`` and ``node_q``
     - 32
     - 33
     - 31
     - 25
   * - scan hops across leaves, scan input ports
     - 138, 27
     - 149, 29
     - 142, 34
     - 160, 30
   * - other
     - 24
     - 23
     - 24
     - 29
   * - all
     - 1,384
     - 1,479
     - 1,428
     - 1,454

Setup stayed met in every run that finished. WNS at SS after the tree stage and after global routing was +18.0 and +11.2 ps
in part_scan_leaf_1, and +17.3 and +12.8 ps in run H. Worst hold at FF after global routing was +8.8 and +8.6 ps.

Run H moved 20 of the fill group's 21 clusters. Its tree stage reads:

.. code-block:: text

   PORT CLOCKS fill: 1078 registers (539 followers), 1 on shared tree cells, slow -23.0 ps (-34.4 to +8.9), fast -11.9 ps (-21.1 to +6.0)
   PORT CLOCKS request: 68 registers (0 followers), 0 on shared tree cells, slow -24.7 ps (-28.4 to -20.6), fast -11.6 ps (-16.3 to -9.1)
   PORT CLOCKS 7415 other registers moved, slow +2.9 ps mean (-9.5 to +9.8), fast +1.9 ps mean (-4.7 to +7.2)
   PORT CLOCKS fill hold under 6.0 ps at fast on 193 registers outside the group: u_unpack.node_fields 35, u_node_cache.b_write_data 22, u_unpack.g_axis.u_axis.r_grid_plus 19, ...
   HOLD CELLS 485: 35 on chain hops, 21 on scan input ports, 428 elsewhere, 1 on both

Why it does not pay
-------------------

- The restitch does its part. Scan hops across leaves kept 142 to 160 cells in runs E to H, against 138
  in part_scan_leaf_1 and 664 more than release 1.1 in run part_port_clocks_2.
- The port hold falls, but the fill registers then launch early into the block register. That path is one
  multiplexer, and each data bit has two such endpoints where the port had one net. The block register
  cannot move exactly with the fill registers. It sits with ``node_q`` in the group's other 19 clusters
  (inferred clock gates and leaf buffers spread over the unpacker), and each cluster is moved by its own trial. In run H the block register spread from -21.0 to +6.0 ps at FF,
  against -13.8 and -14.2 ps for the two beat registers.
- The block register's own fan-out has short paths as well: ``node_fields``, ``node_base``, ``out_node``, the
  axis stage registers (``r_grid_plus``, ``r_grid_minus``, ``r_magnitude``) and the node cache's
  ``b_write_data``. So moving it shifts the hold one stage further and does not remove it.
- The advance shrinks at global routing. We read run H's ``groute.odb`` in a separate session, once with
  placement estimates and once after ``global_route`` with its parasitics (mean offset from the register
  mean):

  .. code-block:: text

     PLACEMENT fast mean 153.6, beat0 -13.8 (-15.3 to -9.7), beat1 -14.2 (-17.3 to -11.6), block -9.6 (-21.0 to +6.0)
     GROUTE fast mean 168.8, beat0 -10.4 (-12.9 to -5.6), beat1 -10.1 (-14.3 to -6.9), block -8.1 (-23.4 to +9.7)

  The tree stage repairs hold against about 14 ps of advance at FF, and global routing then sees about 10.
  This is why run H's tree stage has its fewest hold cells (485) while its global routing adds 969.

We also tried one other structure, and its code was not kept (run G). All the fill group's clusters hung
from one trunk through a branch buffer each, so that they would move together. The trunk was tried on every
tree net that the group could join, in three sizes. Of 624 trials, 591 put the group 100 ps or more late at SS.
The earliest trial tapped the root net through a ``BUFx12f`` and reached -6.1 ps at SS and +7.9 ps at FF, with
registers up to 62.8 ps from the mean. We think the trunk's wire across the fill receiver and the unpacker
costs more delay than the tree levels that it skips. No trial passed the setup floor and the bounds.

The non-scan hold rise at global routing
----------------------------------------

Part_scan_leaf_1's hold cells on ``fill_data`` grew from 505 after the tree to 878 after global routing.
Release 1.1's grew from 504 to 762. Run C took the hold repair out of the tree stage and still ended at 1,418,
with 886 on ``fill_data``. So the rise does not come from repairing twice against two parasitic estimates.
The hold need at the fill ports is real at global routing's parasitics. Per bit, 123 bits gained two or more
cells at global routing in part_scan_leaf_1, against 40 in release 1.1. The cause of that difference is still
not found.

Seen failing
------------

.. code-block:: text

   (run D)  Error: stage.tcl, 43 port clocks: registers past the 47.15 ps window: fill at slow 48.6 ps
   (separate session on run F's tree database, follower u_unpack.nothing*)
            BAD INPUT: port clocks: group fill follower u_unpack.nothing* matches no register of clk

Not checked
-----------

- No run beat part_scan_leaf_1's 1,384 hold cells, so nothing went past global routing. The partition lists no
  groups again and builds part_scan_leaf_1's layout. It is at 1,384 hold cells against the target of 800.
- The window was read only from the tree stage's estimate at SS and FF, and from the session above.
  TT, one corner a session, was not timed.
- The top was not run.
- No cell of the ECO region was moved. The script offers no tap with a load there, and the ECO region's
  cells were not compared after any run.
