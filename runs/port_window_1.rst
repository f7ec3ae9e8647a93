Port registers across the boundary, by timing path
===================================================

The port-register window of ``make targets`` (Specification, section Port registers across the boundary) now takes its registers by
timing path through the partition pins at both levels, of the port kinds that sign-off's clocks check counts at one level, and
reads their latency as sign-off does. ``scripts/flat_timing.tcl`` writes ``flat_port_registers_slow.txt`` and ``_fast.txt`` (group,
register, latency in ps, and the partition pins that lead to it) and ``flat_register_mean_*.txt``, and ``scripts/check_targets.py``
reads them.

Which ports sign-off counts
---------------------------

The partition's clocks check in run signoff_release_1 reads ``0 of 2183 port registers over`` at every corner. We timed the partition
alone in OpenSTA: ``build/flow/nds_part/final.v`` (the same file as the release run's), that run's SS and FF parasitics,
``constraints/nds_part_func.sdc`` and propagated clocks. For each port other than ``clk``, the registers behind it came from
``get_fanout -endpoints_only`` (inputs) or ``get_fanin -startpoints_only`` (outputs), with ``-trace_arcs enabled`` so that case
analysis holds. Each register's latency was the middle of ``arrival_min_rise`` and ``arrival_max_rise`` at its clock pin.

.. list-table::
   :header-rows: 1

   * - Ports counted
     - Registers
     - Farthest at SS, from the mean of all 8,561 registers
   * - data inputs and outputs
     - 1,497
     - ``u_fill_rx.beat1_data[184]`` +13.5 ps
   * - data and ``rst_n``
     - 2,144
     - ``u_fill_rx.beat1_data[184]`` +13.5 ps
   * - data and scan
     - 1,536
     - ``u_unpack.node_bounds[185]`` +15.8 ps
   * - data, ``rst_n`` and scan
     - 2,183
     - ``u_unpack.node_bounds[185]`` +15.8 ps
   * - data inputs, with ``rst_n``
     - 1,368
     - ``u_fill_rx.beat1_data[184]`` +13.5 ps
   * - data outputs, with scan
     - 828
     - ``u_unpack.node_bounds[183]`` +12.3 ps

Only data, ``rst_n`` and scan together give 2,183, and that set also gives sign-off's farthest registers and figures:

.. code-block:: text

   sign-off  port_skew/func/SS/clk  0.015789 ns, u_unpack.node_bounds[185]$_DFFE_PP_/CLK at 0.2578, mean 0.242; 0 of 2183 port registers over
   ours      SS  u_unpack.node_bounds[185]  early 235.52  late 280.07  middle 257.79 ps, mean of all registers 242.00 ps, +15.79 ps
   sign-off  port_skew/func/FF/clk  0.0086969 ns, u_reader_port.head_entry[525]$_DFF_P_/CLK at 0.1417, mean 0.1504
   ours      FF  u_reader_port.head_entry[525]  early 131.31  late 152.14  middle 141.73 ps, mean of all registers 150.42 ps, -8.70 ps

The reset captures (647 registers that only ``rst_n`` reaches) and the scan ports are therefore counted, inputs and outputs alike.
The 36 clock gates whose enables a port reaches are not, since they would raise the count to 2,219, and no macro pin is reached from
a port. ``scan_en`` and ``test_mode`` are held by case analysis and lead to no register. Sign-off's mean is that of all the level's registers (242.00 ps at
SS, its ``clock_arrival`` figure), not that of the 2,183 port registers (242.04 ps).

What changed in the flat check
------------------------------

- The set. It was the registers at both ends of the one path that the timer reported for each endpoint among register-to-register
  paths across a partition pin, 5,678 registers (5,136 in the partitions, 542 at the top). It is now every register in the fan-in
  and fan-out of every partition pin but ``clk``, 9,276 registers: 2,183 in each partition, the same registers as at one level, and
  544 at the top.
- The latency. It was read from the setup path at SS and the hold path at FF, so a launching register took its late arrival and a
  capturing one its early arrival. ``u_part1/u_miss_tx.buffer_valid[0]``, the farthest register of ``targets_2`` at +91.8 ps, read
  511.6 ps as a launcher, while the middle of its arrivals is 476.0 ps. The check now takes the middle of both for every register.

Results
-------

The layouts of run signoff_release_1 (both final netlists from the release checkout) were timed flat with that run's parasitics:

.. code-block:: text

   SIGNOFF_OUT=/var/cache/coquina-nds/release_clone/build/signoff make flat-timing \
     TARGETS_DIR=/var/cache/coquina-nds/checks_h/targets FLOW_OUT=/var/cache/coquina-nds/release_clone/build/flow
   python3 scripts/check_targets.py --flow .../release_clone/build/flow --signoff .../release_clone/build/signoff \
     --syn .../release_clone/build/syn --flat-dir /var/cache/coquina-nds/checks_h/targets

   FLAT slow port registers 9276
   FLAT slow worst setup 29.4 ps at u_part0/u_unpack.g_child[0].u_child.g_bound[4].u_bound.r_low_byte[7]$_DFF_P_/D, worst crossing setup 51.1 ps at u_part3/u_reader_port.credit_ok$_SDFF_PP1_/D
   FLAT fast worst hold 4.9 ps at u_part2/u_node_cache.b_write_data[67]$_DFF_P_/SI, worst crossing hold 22.9 ps at u_part0/u_reader_port.request_tag_q[0][5]$_DFFE_PP_/D
   TARGET port_clock_slow PASS: slow: farthest register +36.0 ps from the mean of 447.9 ps (u_part1/u_unpack.node_bounds[185]$_DFFE_PP_), limit 47.15 ps; 9276 registers (top 544, u_part0 2183, u_part1 2183, u_part2 2183, u_part3 2183)
   TARGET port_clock_fast PASS: fast: farthest register -18.9 ps from the mean of 280.1 ps (u_csr.hit_q[1]$_SDFF_PP0_), limit 47.15 ps; 9276 registers (top 544, u_part0 2183, u_part1 2183, u_part2 2183, u_part3 2183)
   targets: 7 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - SS mean, range (ps)
     - FF mean, range (ps)
     - Farthest from the mean of all, SS and FF
   * - top
     - 544
     - 450.6, 433.3 to 467.2
     - 273.2, 261.2 to 286.1
     - +19.3 (``u_fill_bus.fill_data[178]``), -18.9 (``u_csr.hit_q[1]``)
   * - ``u_part0``
     - 2,183
     - 439.6, 429.5 to 455.3
     - 275.3, 266.1 to 281.9
     - -18.4, -14.0
   * - ``u_part1``
     - 2,183
     - 468.1, 458.0 to 483.9
     - 291.3, 282.0 to 297.9
     - +36.0 (``u_unpack.node_bounds[185]``), +17.8
   * - ``u_part2``
     - 2,183
     - 440.4, 430.3 to 456.1
     - 276.3, 267.0 to 282.9
     - -17.6, -13.1
   * - ``u_part3``
     - 2,183
     - 442.8, 432.7 to 458.5
     - 279.3, 270.1 to 285.9
     - -15.2, -10.1
   * - all
     - 9,276
     - 447.9
     - 280.1
     - +36.0, -18.9 against 47.15

``make flat-timing`` ended with exit 0. The shift mode gave setup +4.22 ns at SS and hold +4.9 ps at FF, as in run
signoff_release_1, and wrote 9,275 port registers at each corner.

The window passes at both corners with 11.2 ps to spare at SS. ``u_part1`` stands 20 ps later than the other partitions at SS and
11 ps later at FF, which is its clock pin set later than aimed (``targets_2``). Measured from the mean of all 38,280 registers of
both levels (447.0 ps at SS, 278.6 ps at FF), as sign-off counts at one level, the port registers lie between -17.5 and +36.9 ps at
SS and between -17.3 and +19.3 ps at FF.

The top's 544 registers in the set are 288 in the fill bus sender (``fill_data``, ``fill_node``, ``fill_valid``, ``fill_beat``,
``fill_error``), 224 in the miss arbiter (``miss_node``, ``miss_valid``, ``miss_ready``), 31 in ``nds_csr`` (the control outputs
``ctl_*``, and the registers that take ``ctl_idle``, the events and the reader handshakes), and the last flop of the core reset
synchronizer (``rst_n``). Their mean is 455.2 ps in the fill bus, 446.3 ps in the miss arbiter and 440.2 ps in ``nds_csr`` at SS,
and 277.5, 268.9 and 265.6 ps at FF.

Seen failing
------------

Two copies of the flat output were changed by hand: all ``u_part2`` lines taken out of ``flat_port_registers_slow.txt``, and one
line with a latency of ``12.3ps`` put into ``flat_port_registers_fast.txt``.

.. code-block:: text

   TARGET port_clock_slow FAIL: slow: no port register in u_part2
   TARGET port_clock_fast FAIL: cannot read: .../bad_ports/flat_port_registers_fast.txt line 4: unparsed 'u_part1 u_part1/x 12.3ps u_part1/rst_n'
   targets: 5 passed, 2 failed

``check_targets.py`` exited 1.

Not checked
-----------

- The flat analysis runs SS and FF only, while sign-off checks the window at TT as well.
- The shift mode's port registers are written but not judged, since sign-off's limit there is 0.5 ns.
- The rule takes the mean of the port registers, and sign-off at one level the mean of all registers. Both pass here, and the choice
  between them is left to the specification's owner.
