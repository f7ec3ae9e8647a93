Top from placement to GDS
=========================

The top was taken from its floorplan to a routed database and GDS with the routed partition's abstract and
timing views (``build/flow/nds_part/nds_part.lef`` and ``nds_part_{slow,typical,fast}.lib``) and its GDS
(``build/flow/nds_part/final.gds``), on the same top netlist as the first clock tree run
(``build/syn/nds_top/synth.v``). Each try below is one call of ``make build/flow/nds_top/droute.odb`` or
``final.gds``, with make told (``-o``) to take the partition's files and the synthesized netlist as they stand, so
that neither the partition's stages nor synthesis ran. Seven tries decided something. The seventh is the
database in ``build/flow/nds_top`` (floorplan to GDS in 6 min 15 s on 8 threads).

Causes found in the first clock tree run
----------------------------------------

We read the 56 failing endpoints of the first clock tree's database before changing anything. They fell into
four groups.

- 48 endpoints were the scan inputs of the two east partitions, from the top's ``scan_in`` ports. A scan flop
  captures its scan data only while ``scan_en`` is 1, and the functional mode holds ``scan_en`` at 0 by case
  analysis, so these paths carry no functional data.
- The reader inputs into the partitions (``rd*_rsp_ready`` worst at -118.1 ps, ``rd*_req_valid``) and ``rst_n``
  into ``u_part1``. The partition pins had been set 250 ps ahead of the registers' mean, but the registers'
  arrivals then spread in two groups about 70 ps apart (the reference pin of the port budgets read 581 ps at the
  slow corner against a mean of 542 ps), and the pins stood 40 to 80 ps early against the registers. The tree
  builder spends skew on timing unless it is bounded, and the setup repair then changes the tree further.
- The port buffer of ``rd0_rsp_ready`` took 108 ps, because the two rows left between the partition and the die
  edge were full and the buffer stood in the spine, about 150 um from its port.
- One top path (``u_miss_arb.count[2]`` to ``u_line_cache.lookup_line_valid``, -17.3 ps) lost 72 ps to skew
  between the same two groups of registers.

.. code-block:: text

   u_part2/rd_rsp_ready (nds_part)      1008.4 1126.5 -118.1 (VIOLATED)
   u_part2/rd_req_valid (nds_part)      1085.1 1123.6  -38.4 (VIOLATED)
   u_line_cache.lookup_line_valid$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1459.2 1476.5  -17.3 (VIOLATED)
   u_part1/rst_n (nds_part)              923.1  934.4  -11.3 (VIOLATED)

Changes
-------

- Constraints: ``set_false_path -setup -from [get_ports {scan_in[*]}]`` in ``constraints/nds_top_func.sdc``,
  with its reason beside it. The first form also cut hold, and sign-off then found 8 shift-mode hold misses
  (``scan_in[102]`` to ``u_tex_west.data_out[107]/SI``, -56.9 ps), because the flow repairs hold in the
  functional mode only. The hold check now stays. ``signoff run signoff/nds_top.toml --early`` on the placed DEFs
  of tries 1, 2, 6 and 7 accepted the exception (exceptions 3 of 3, ``excepted_endpoints=3718``). On try 7 all
  five of its checks passed (lock, placement, exceptions, constrained, sdc; SIGNOFF PARTIAL).
- Tree: the top has its own clock tree stage (``flow/nds_top/cts.tcl``), so that the partition's stage is
  unchanged. The builder gets ``-max_skew 30``. The buffers of the partition clock pins and of the macro branch are
  kept from the repairs, and the partition pins are set again after the setup repair. In the first try the macro
  advance still grew from 59 ps to 100 ps after the partition pin buffers went in, so these now go in before the
  macro branch is chosen. The registers' mean then stayed within 3 ps through the repairs.
- Edges: the partitions stand 3.24 um from the north and south edges, which leaves six free rows for the reader
  ports' buffers, and the spine is 101.52 um, which leaves about 8.8 um above and below the line-cache macros.
- West and east strips: the first try's global route stopped with overflow, because 223 hold and port buffers had
  been legalized into the 2.16 um strips between the west partitions and the die edge, where no wire can leave
  them (``GRT-1285 213 nets must cross the edge of the area from (0.0, 256.5) to (2.3, 410.4) um``). The core now
  stops 1.08 um short of the west and east edges, which leaves no rows beside the partitions and keeps the supply
  straps off the edge pins, where the fourth try had 419 of its router violations.
- Fill bus: detailed routing left most of its violations in the strips between the line-cache macros and the
  partitions (2,573 of 5,673 in the second try, 500 of 1,054 in the fourth), where the fill bus sender's buffers
  and registers had gathered. The rows of those strips are cut at the ends of the macro row, and global placement
  runs at a density of 0.45. The sixth try had taken out the taps of rows that it had not cut, and the early
  check found 201 cells more than 30 um from a tap. The seventh takes out only the taps of cut rows.
- Grid: the M8 and M9 straps (1.6 um) stood 0.4 um apart, where the technology LEF asks for 1.0 um over a long
  run. The router counted 32 of these. They now stand 1.0 um apart.
- Global route: a repair on global routes can be undone by the next incremental route (``fill_data[219]`` at
  -95.9 ps in the second try), so the top's stage repairs up to two more rounds. Detailed routing gets 20 minutes.
- Port buffers: sign-off found 783 reader outputs straight on the partitions' pins. Every output without a buffer
  of its own now gets one in the clock tree stage, as the inputs did.
- The texture stage registers spread over the 10 um band that the floorplan allows, not 6 um.
- GDS: the partition's LEF reached the streamer as a relative path, which it looks for beside the DEF. It then
  placed the three mirrored partitions off their outlines (the top cell reached down to y = -152.28 um). The path
  is now absolute, and the top cell's box is the die.

Figures
-------

Slack is the flow's own, in ps, at the slow corner for setup and over both corners for hold. The first row is
the first clock tree run's record.

.. list-table::
   :header-rows: 1

   * - Try
     - Placed WNS
     - Tree WNS / TNS
     - Tree hold, hold cells
     - Global route WNS, overflow
     - Router violations left
   * - first clock tree run
     - +38.1
     - -129.3 / -3,794
     - +5.7, 4,639
     - not run
     - not run
   * - 1: scan exception, bounded tree, 4.32 um edges
     - +73.6
     - +23.8 / 0
     - +2.6, 4,160
     - stopped, 1,461 gcell edges over
     - not run
   * - 2: side strips emptied, pin buffers before the macro branch
     - +87.1
     - +35.3 / 0
     - +6.2, 3,806
     - +27.1, 2 edges over
     - 5,673 (router stopped after 11 rounds)
   * - 3: spine 101.52 um, density 0.45
     - +75.1
     - +28.7 / 0
     - +6.8, 4,442
     - +17.9, none
     - 1,387 (stopped after 7 rounds)
   * - 4: M8 and M9 spacing, texture band, time limit
     - +104.4
     - +5.7 / 0
     - +6.2, 4,313
     - +50.8, none
     - 1,054 (stopped after 7 rounds)
   * - 5: core inset, fill bus strips free of cells
     - +72.9
     - +20.5 / 0
     - +6.4, 3,995
     - +53.3, none
     - 0
   * - 6: hold kept on scan inputs, output port buffers
     - +88.7
     - +9.7 / 0
     - +5.9, 3,292
     - +38.7, none
     - 0
   * - 7: taps only of cut rows
     - +84.9
     - +37.2 / 0
     - +6.1, 3,088
     - +35.9, none
     - 0

.. code-block:: text

   CTS advance 53.3 ps, wns 37.2 ps, tns 0.0 ps, worst hold 6.1 ps, C stage 113.6 ps, macro input hold 21.8 ps (fast) 105.4 ps (slow), hold cells 3088 (0 at macro inputs)
   GROUTE wns 35.9 ps, tns 0.0 ps, worst hold 8.6 ps
   DROUTE 0 violations

The final stage's summary line gives the worst slack of the first path group that it reports, which at the top
is the asynchronous group (833.3 ps in the seventh try), so the figures below are read from its reports by
group. Try 7: setup +57.2 ps (slow) and +236.8 ps (fast), hold +22.6 ps (slow) and +8.8 ps (fast), 36,843 cells
and 4,413.5 um2 without taps and fill, 5,396 hold cells and 4,509 port buffers in all, 648,648 um of signal wire
and 385,675 vias, nothing on M8 or M9. The report lists eight slew misses, at the ``rd_rsp_node[26]`` output of
each partition (335 ps against 320 ps). The partition's view gives that pin 35.3 fF of its own load and a rise
transition of 296.9 ps with no load outside, rising 12.1 ps for each fF, so the top can add at most 1.9 fF
there. Its port buffer and wire add about 3 fF.

Sign-off
--------

``signoff run signoff/nds_top.toml --only slack,electrical,clocks --out build/signoff/top_timing`` ran on try 5
and again on try 7, with the partition timed by its views as given, not flat. On try 7 every item of slack and
clocks passed, and each of the two checks fails only on its row in ``signoff/pending`` ("nothing fails under the
pending row ... remove the row"). Electrical fails on the eight ``rd_rsp_node[26]`` pins alone:

.. code-block:: text

   FAIL  slack        42 of 43 items passed, 311 s
   OPEN  electrical   11 of 13 items passed, 311 s
           fail slew/func/SS: 8 pins over; worst u_part2/rd_rsp_node[26] 0.3351 ns (at most 0.32), wire21583/A 0.3351 ns (at most 0.32)
   FAIL  clocks       16 of 17 items passed, 862 s
   figures: period_ns=0.943 setup_slack_ns=0.056505 hold_slack_ns=0.008649

The run on try 5 found the shift-mode hold misses and the unbuffered reader outputs that tries 6 and 7 mended:

.. code-block:: text

   OPEN  electrical   10 of 13 items passed, 329 s
           fail slew/func/SS: 8 pins over; worst u_part0/rd_rsp_node[26] 0.3348 ns (at most 0.32), ...
           fail port_buffers: 783 ports meet logic with no buffer or pad between: rd0_req_ready, ...
   OPEN  slack        39 of 42 items passed, 329 s
           fail hold/shift/SS: -0.056877 ns (at least 0), scan_in[102] to u_tex_west.data_out[107]$_DFF_P_/SI; 8 of 9957 endpoints miss
   FAIL  clocks       16 of 17 items passed, 948 s
           fail pending/*: nothing fails under the pending row nds_top:clocks: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Try 5
     - Try 7
   * - setup slack, functional, slow / typical / fast
     - +67.3 / +183.2 / +242.9 ps
     - +56.5 / +178.4 / +234.4 ps
   * - hold slack, functional, slow / typical / fast
     - +19.9 / +13.5 / +7.8 ps
     - +22.7 / +15.0 / +8.6 ps
   * - hold slack, shift, slow
     - -56.9 ps (8 endpoints)
     - +22.7 ps
   * - clock latency (slow), skew, port register skew
     - 481.3 ps, 26.8 ps, 14.6 ps
     - 451.2 ps, 19.3 ps, 8.8 ps
   * - clock-pin slew, typical
     - 37.5 ps
     - 39.3 ps
   * - electrical items failed
     - slew (8 pins in each mode), port buffers (783)
     - slew (the same 8 pins in each mode)

Not done or not checked
-----------------------

The GDS was not run through DRC or LVS, and the whole sign-off was not run. Antennas were checked after global
routing (the kit's LEF states no rules, so nothing was found) and the router's own cure ran. IR drop and power
were not run. The floorplan check passes all but the outline width (368.5 um against 340 to 364 um). The
partition pins came 7 to 30 ps later than their aim in try 7, since no earlier tree net lies within reach of
every pin. Because the functional constraints changed, make will synthesize the top again before its next layout.
An unused line was taken out of the floorplan script after try 7, so its stamps no longer match the database.
