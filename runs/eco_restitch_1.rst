ECO stage on the restitched partition
=====================================

The ECO stage (``flow/nds_part/eco.tcl``) ran by its script on the routed partition of run part_scan_leaf_1, whose scan
chains are ordered by clock leaf after the tree, with the same synthesized netlists as release 1.1 (``make eco`` in that
build). The patch is found from the frozen netlist, the ECO netlist and the routed base, so a change of the base's repair
around the arbiter changes it.

.. code-block:: text

   release 1.1:  patch: 24 cells, 4 registers, 1 routed nets given a new driver, 0 points reconnected
                 ECO swept 1 cells: _35854_
                 ECO routed: wns -107.5 ps (slow) 147.9 ps (fast), worst hold 20.4 ps (slow) 7.1 ps (fast)
                 ECO cells added 24, moved 0, resized 0, removed 5, spares used 8, nets rerouted 40
   restitched:   patch: 62 cells, 4 registers, 40 routed nets given a new driver, 0 points reconnected
                 ECO swept 46 cells: _36338_ _36363_ _40503_ ... rebuffer864 remap5783 ... remap5540
                 ECO routed: wns -276.0 ps (slow) 138.9 ps (fast), worst hold 13.2 ps (slow) 8.0 ps (fast)
                 ECO repair round 1: 77 added, 13 resized; wns 18.4 ps (slow) 138.9 ps (fast)
                 ECO cells added 139, moved 0, resized 0, removed 50, spares used 8, nets rerouted 321

The patch grew from 24 to 62 cells and the stage added 139 cells against 24, within the limit of 300 but far from the
provision's aim. The base's grant logic had been rebuilt and buffered differently by the repairs of the tree stage and
global routing (``remap5783``, ``remap5541``, ``rebuffer864`` among the swept cells), so the patch no longer met the
base's cells and replaced 46 of them with new, unsized logic: the grant's select net came out of an ``INVx1`` driving 28
loads, and the first routed timing missed by 276 ps at SS until the stage's own repair added 77 cells.

Cause and next step
-------------------

Nothing in the base flow keeps the repairs from rebuilding the arbiter's logic, and the scan restitch changed the timing
that the repairs saw. The ECO provision needs the arbiter's region kept from remapping, buffering and resizing in every
repair of the base layout, so that the patch meets the cells that synthesis wrote. This is left for the next layout round.

Not checked
-----------

- Sign-off of this ECO partition, its equivalence proof and its top were not run.
