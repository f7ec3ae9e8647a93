Flat timing without parasitics, found and mended
================================================

``targets_1`` and the first runs of this session timed the routed levels flat and reported hold misses at the fast
corner (-27.6 ps, then -24.4, -23.8 and -10.9 ps). Two changes were made for them and later taken back, because the
flat analysis had been reading its parasitics without using them.

What was wrong
--------------

``scripts/flat_timing.tcl`` read each SPEF with ``read_spef -name CORNER -corner CORNER``. The annotation report,
asked for that name, counted every loaded net as annotated, so the script's own check passed. The delay
calculation did not use the named set. The partition timed alone with the same SPEF showed it:

.. code-block:: text

   partition alone, SS:   52.7   87.6 ^ clkbuf_1_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
   flat script, SS:       20.9  189.0 ^ u_part0/clkbuf_1_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
   flat, SPEF by hand:    52.7  299.2 ^ u_part0/clkbuf_1_0__f_clk/Y (BUFx12f_ASAP7_75t_L)

Each corner runs in a session of its own, so the script now reads each SPEF as the default set (commit 3bb93c4).

Changes kept
------------

- Parasitics come from the levels' whole sign-off runs in sign-off's default folders (``nds_part``, ``nds_top``).
- The shift mode is timed too. Its constraints hold ``scan_en`` at 1, which reaches the clock gates' test pins, and
  the timer then passes no edge through a gate: ``lite_clk`` had no latency at all and hold read -121.8 ps from
  ``u_csr.base_lo[8]`` to ``u_csr.base_active[8]``. The case now sits on the scan flops' own SE pins (38,276 of them).
- The port-register window follows sign-off's clocks check, which reports its bound as "at most 0.04715" ns: every
  register on a path across a partition pin within 5% of the period (47.15 ps) of the mean of all of them.

Changes taken back
------------------

- A 40 ps hold margin on the top's ``scan_in`` ports (commit 3e4b446), made for -24.4 ps that the unannotated
  analysis read from ``scan_in`` into the partitions' first scan flops.
- A 22 ps hold margin in the partition in place of 6 ps (commit 80bf78c), made for -10.9 ps on scan hops inside each
  partition. It had added about 4,250 hold cells to each partition (6,066 against 1,813 at the tree) in a rebuild
  that was stopped.
- Port paths were taken out of the verdict (commit 80bf78c) on the reading that the flat netlist moves their
  reference point. With the parasitics in use they pass, and they are judged again.

Results on the layouts of commit 3e4b446, parasitics in use
-----------------------------------------------------------

.. code-block:: text

   FLAT slow worst setup 29.4 ps at u_part0/u_unpack.g_child[0].u_child.g_bound[4].u_bound.r_low_byte[7]$_DFF_P_/D, worst crossing setup 126.3 ps at u_part0/u_fill_rx.beat1_data[167]$_DFF_P_/D
   FLAT fast worst hold 4.9 ps at u_part0/u_node_cache.b_write_data[67]$_DFF_P_/SI, worst crossing hold 61.5 ps at u_miss_arb.slot_node[18]$_DFFE_PP_/D
   slow: farthest register +92.4 ps from the mean of 420.5 ps (u_part1/u_miss_tx.buffer_valid[0]$_SDFF_PP0_), limit 47.15 ps
   fast: farthest register -54.7 ps from the mean of 300.1 ps (u_csr.ctl_enable$_SDFF_PP0_), limit 47.15 ps

Flat setup and hold now agree with the levels' own sign-off runs (partition +28.8 ps and +4.9 ps). The shift
mode was not run on these layouts with the mended script; ``signoff_release_1`` runs both modes.

The port-register window fails at both corners. At SS the partitions' registers on boundary paths average 409 to
437 ps against 453 ps for the top's, and within one partition they spread over 84 ps (398 to 482 ps in
``u_part0``). At FF the order turns round: partitions 298 to 314 ps, the top 272 ps. The top's tree
changes more between the corners than the partition's (453 to 272 ps against about 415 to 303 ps), so one delay at the partition pins cannot centre both corners. The
flat window counts every register on a path across a partition pin, those that take ``rst_n`` from the top
among them. The partition's own clocks check puts its 2,183 port registers within 15.8 ps of their mean; we have
not checked which registers it counts.
``u_part1``'s pin is 45 ps later than the tree stage aimed (263.4 ps against 218.2 ps), because no tree net within
the 60 um search reach arrived early enough. The window stays open.
