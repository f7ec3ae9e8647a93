Router's crosstalk buffering turned off
=======================================

At global routing the router's design repair inserted 5,586 buffers in 5,291 of the top's nets, of which it named 5,072 as
nets into or over the partitions that need sharper edges (``RSZ-9972``). This is the router's own
cure against the slowing that switching neighbours may cause. Sign-off has no limit for it: it judges slew, capacitance and
timing on its own extraction, and the router itself left 3,963 such pins above its aim after the cure. The cure was turned off
on both levels by a setting of the router (``tools/router_parts.tcl``, sourced by every layout stage and the ECO), and both
levels were rebuilt from the netlists of release 1.1 (build ``area_noise_build``, scripts of commit 5e520c5 with the setting).

.. code-block:: text

   release 1.1, top groute:  [INFO RSZ-9972] Found 5072 net(s) into or over blocks that need sharper edges.
                             [INFO RSZ-0038] Inserted 5586 buffers in 5291 nets.
   this run, top groute:     [INFO RSZ-0034] Found 16 slew violations.
                             [INFO RSZ-0038] Inserted 109 buffers in 98 nets.

.. list-table::
   :header-rows: 1

   * - Top, flow's own figures
     - Release 1.1
     - Cure off
   * - repair cells
     - 10,971
     - 6,451
   * - hold cells (tree stage, global routing)
     - 4,903 (3,107, 1,780)
     - 6,761 (3,638, 3,111)
   * - placed cells
     - 36,816
     - 33,670
   * - setup WNS, SS / FF, final
     - +65.6 / +238.6 ps
     - +73.7 / +254.8 ps
   * - worst hold, SS / FF, final
     - +18.7 / +9.7 ps
     - +27.7 / +6.5 ps
   * - macro clock advance, SS / FF
     - 54.3 / 33.0 ps
     - 34.0 / 25.7 ps
   * - overflow left after incremental global routing, detailed-routing violations
     - 0, 0
     - 0, 0

At placement the cure had named 216 nets, and the repair there inserted 811 buffers in 733 nets; with the cure off it inserted
1,122 in 994 nets, on a different placement. The partition placed the same counts as in release 1.1 (3,008 hold, 3,327 repair, 37,660 placed), since its design repair
inserted only 43 buffers at global routing there.

The top places 3,146 fewer cells. The repair cells fell by 4,520, but the hold cells rose by 1,858, most of them at global
routing. The cured nets were mostly those into the partitions' pins (fill bus, reader requests) and over them, and a buffer on a
net into a pin also delays it: the hold repair now pads some of those paths instead. Those hold cells belong to the cause that
the port-register measures address, and are counted there.

Not checked
-----------

- Sign-off was not run on this layout, so its slew and timing on these nets are the flow's estimate only.
- ``scripts/cell_causes.py`` stops on this top's netlist (``rebuffer2724: the chain ends on no pin``), so the hold cells were not
  broken down by cause; the figures above are the stage logs' counts.
