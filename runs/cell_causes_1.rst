Hold and repair cells by cause, release 1.1
===========================================

``scripts/cell_causes.py`` reads a routed netlist and follows each hold and repair cell through the chain of
inserted cells (hold, repair and port buffers) to the pins it finally feeds and back to the driver that starts it.
A hold cell is named by what its chain ends on, and a repair cell by the group of the nets it stands on. Where a chain
starts or ends on an unnamed gate, the script looks up to six logic levels further for the nearest register, port,
partition pin or macro, and inserted buffers take no level in that search. A group gets a row of its own above 200
cells. We ran it on the routed layouts of release 1.1 (commit c070ca5) in the build
``/var/cache/coquina-nds/release3_build``, with sign-off's timing tables and the flat port-register files of the
same build:

.. code-block:: text

   R=/var/cache/coquina-nds/release3_build
   python3 scripts/cell_causes.py --flow $R/flow --level nds_part --level nds_top --level nds_part_eco \
     --signoff $R/signoff --flat-dir $R/targets --groups

It exited 0 in 84 s on one core. Every count below comes from that run.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Cause
     - Cells
   * - hold, scan input of a flop fed from a flop on another clock leaf
     - 2,005
   * - hold, scan input fed from the ``scan_in`` ports
     - 23
   * - hold, register D behind ``fill_data``
     - 762
   * - hold, register D behind other ports and registers (``rd_req_node`` 88, ``rd_req_tag`` 36, ``fill_node`` 27, ``u_unpack`` 62, ``fill_error`` and ``rst_n`` 2)
     - 215
   * - hold, logic input
     - 3
   * - repair, ``u_reader_port.head_entry`` to the ``rd_rsp_node`` outputs
     - 630
   * - repair, within ``u_unpack``
     - 610
   * - repair, scan enable tree
     - 488
   * - repair, within ``u_reader_port``
     - 299
   * - repair, ``u_node_cache`` to ``u_reader_port``
     - 263
   * - repair, clock-gate enables
     - 48
   * - repair, smaller groups
     - 989

The 3,008 hold cells and 3,327 repair cells are all accounted for. Hold chains that end on more than one kind of pin
are counted by the first of scan input, register D, macro input, partition pin and output port. On the partition
that counted 67 chains from ``rd_req_*`` that also feed a gate as register D, and 7 as scan input.

The scan hops explain the scan-input hold cells. Of the 8,561 hops, 2,340 stay on one clock leaf and none of them has a
hold cell. Of the 6,179 hops that cross leaves, 1,945 carry the 2,005 hold cells.

The ECO revision's partition (``nds_part_eco``) gives the same counts in every row and the same scan hops.

Top
---

.. list-table::
   :header-rows: 1

   * - Cause
     - Cells
   * - hold, register D behind ``tex_in`` (528 registers)
     - 2,394
   * - hold, register D behind ``axi_rdata`` (235 registers)
     - 679
   * - hold, register D behind other ports and pins (``lite_*`` 197, ``axi_rid``, ``axi_rresp``, ``axi_arready`` and ``axi_rvalid`` 24, ``clk_lite_en`` 4, ``rd_rsp_valid`` 3)
     - 228
   * - hold, register D behind registers and a macro (mostly ``u_csr.base_*``)
     - 132
   * - hold, output port through its port buffer (``rd_rsp_node`` 438, ``rd_rsp_tag`` 32)
     - 473
   * - hold, output port without a port buffer
     - 2
   * - hold, scan input across clock leaves
     - 422
   * - hold, scan input fed from the ``scan_in`` ports
     - 30
   * - hold, partition input pin (``rd_req_node`` 189, ``rd_req_tag`` 63, ``rd_req_valid`` 4, ``scan_in`` 2)
     - 258
   * - hold, logic input (114 from ``u_line_cache.tag_value_q`` toward the tag macro, 35 from ``u_axi_rd.beat_data`` toward the data macros)
     - 166
   * - hold, macro input (``wd_in`` 97, ``addr_in`` 22)
     - 119
   * - repair, texture bus from ``u_tex_west`` to ``u_tex_east``
     - 4,034
   * - repair, ``rd_rsp_node`` partition pins to the ``rd*_rsp_node`` ports
     - 682
   * - repair, ``scan_in`` ports to the partitions
     - 384
   * - repair, partition ``scan_out`` pins to the ports
     - 356
   * - repair, other partition pins to ports
     - 6
   * - repair, scan enable tree
     - 435
   * - repair, other net groups (below)
     - 5,074

Scan hops at the top behave as in the partition. 2,125 hops stay on one leaf and none of them has a hold cell. 206 of
the 1,899 hops across leaves carry 422 hold cells.

The trace, checked
------------------

.. list-table::
   :header-rows: 1

   * - Trace
     - Counted here
     - Verdict
   * - partition hold on scan inputs, about 2,020
     - 2,028 (2,005 across leaves, 23 from ``scan_in``)
     - confirmed
   * - partition hold on D behind the fill inputs, about 590
     - 790 (``fill_data`` 762, ``fill_node`` 27, ``fill_error`` 1)
     - corrected
   * - partition hold on output port buffers, about 380
     - 0. The partition has no output port buffers, and its 339 port buffers are all on inputs. The rest of the partition's hold is 124 cells behind ``rd_req_*`` and 62 inside ``u_unpack``
     - wrong
   * - top hold on input capture D, about 3,200
     - 3,298 from ports (``tex_in`` 2,394, ``axi_*`` 703, ``lite_*`` 197, ``clk_lite_en`` 4), 15 of them through a gate
     - confirmed
   * - of them ``tex_*``, ``axi_*``, ``lite_*``: about 2,400, 690 and 190
     - 2,394, 703 and 197
     - confirmed
   * - top hold on output port buffers, about 700
     - 475 on output ports. Another 258 end on partition input pins
     - corrected
   * - top hold on scan inputs, about 440
     - 452 (422 across leaves, 30 from ``scan_in``)
     - confirmed
   * - top repair on the texture bus, about 4,000 at about 7 a bit
     - 4,034 at 7.6 a bit (2,210 ``load_slew``, 1,824 ``rebuffer``)
     - confirmed
   * - top repair between partition pins and top ports, about 680
     - 682 ``wire`` buffers on ``rd_rsp_node``, plus 740 on the scan chains between the ``scan_in`` and ``scan_out`` ports and the partitions
     - confirmed, and 746 more found
   * - top repair left unexplained, about 6,300
     - 5,074 outside the texture bus, the partition-to-port wires and the scan enable tree (435). Most are named below
     - corrected

The trace did not list 166 top hold cells on logic inputs and 119 on macro inputs, most of them on the line cache's tag
and data macros.

The top's other repair cells
----------------------------

We read positions from the top's ``final.def`` (die 365 by 419 um, partitions of 176 by 156 um at x = 2.2 and 186.6 um)
and the cell names of each group.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Likely cause
   * - ``u_fill_bus.fill_data`` to the partitions' ``fill_data`` pins
     - 1,524
     - Each of the 256 bits leaves one register near the die's centre (mean at 170, 181 um) for the pins of all four partitions, so every bit is a four-way net across the die. Slew repair splits it (864 ``load_slew``) and timing repair rebuffers it (639 ``rebuffer``, 19 ``max_length``), about 6 cells a bit.
   * - ``u_axi_rd.beat_data`` to the line cache's data macros
     - 996
     - The 256 capture registers are spread from x = 1.8 to 182 um (mean 62 um), near the AXI4 read data ports, while the four data macros stand from x = 136 to 229 um. Each bit runs to the macros' ``wd_in`` pins, which takes about 3.9 slew and timing buffers.
   * - partitions' ``miss_node`` pins to ``u_miss_arb.slot_node``
     - 265
     - The four partitions' miss requests converge on the arbiter's slot registers (mean at 144, 238 um). Mostly slew buffers (183 ``load_slew``) on the long partition output wires.
   * - ``u_fill_bus.fill_node`` to the partitions' ``fill_node`` pins
     - 213
     - The same four-way broadcast as ``fill_data``, on 26 bits.
   * - within ``u_fill_bus``
     - 327
     - 134 of them are slew buffers on the ``hold_data`` bits into the ``fill_data`` multiplexers, which fan out once per bit.
   * - ``u_miss_arb`` to ``u_fill_tracker``
     - 282
     - The arbiter's ``read_slot`` select and slot nodes drive the tracker's node and set comparators (``node_match_q``, ``set_match_q``), a high fan-out that timing repair rebuffers.
   * - within ``u_fill_tracker``
     - 240
     - Entry valid and queue state into the entry and request node multiplexers.
   * - smaller groups
     - 1,227
     - None larger than 200 cells by source and load unit.

We did not tie these groups to paths in the flow's or sign-off's timing reports, so the split between slew and setup
as the reason for each ``rebuffer`` is not checked.

Clock arrival of the capture registers
--------------------------------------

For every register whose D a hold chain from a port or partition pin ends on, the script read its clock arrival from
sign-off's timing table (``sink`` lines of ``signoff/<level>/timing/func/<corner>/sta.tsv``) and compared it with the
mean of all register clock pins of its clock at that level. The means match sign-off's ``clock_arrival`` figures
(partition 242.0 ps at SS and 150.4 ps at FF, top 440.6 ps and 266.3 ps).

.. list-table::
   :header-rows: 1

   * - Registers
     - Hold cells
     - SS, mean and range (ps)
     - FF, mean and range (ps)
     - Before the mean at SS and FF
   * - partition, behind ``fill_data`` (512)
     - 762
     - +3.2 (-2.1 to +13.5)
     - +3.3 (+0.2 to +7.2)
     - 186 and 0
   * - partition, behind ``rd_req_node`` (26)
     - 78
     - -2.2 (-4.1 to +2.1)
     - +3.3 (+2.0 to +5.4)
     - 21 and 0
   * - partition, behind ``fill_node`` (25)
     - 27
     - +2.3 (-4.0 to +8.6)
     - +1.7 (-1.6 to +5.8)
     - 6 and 6
   * - top, behind ``tex_in`` (528)
     - 2,394
     - +0.3 (-5.8 to +4.3)
     - +1.2 (-5.1 to +5.5)
     - 230 and 132
   * - top, behind ``axi_rdata`` (235)
     - 679
     - -2.4 (-9.3 to +16.1)
     - -1.5 (-6.6 to +14.9)
     - 171 and 196
   * - top, behind ``lite_wdata`` (32)
     - 105
     - 0.0 (-0.7 to +1.1)
     - 0.0 (-0.4 to +0.4)
     - 23 and 19

Every capture register with a hold cell lies within 16.1 ps of its level's mean, and each group sits near the mean
rather than before it. The ``axi_rdata`` registers mostly arrive a few ps before the mean and still take 2.9 hold cells each, so an
offset of a few ps does not remove the hold. The flat files list only registers across the partition boundary. The
partition's capture registers are there (``fill_data`` +3.7 ps from the flat mean of 445.4 ps at SS and +4.7 ps from
278.6 ps at FF, over the four copies), and none of the top's ``tex_in``, ``axi_*`` or ``lite_*`` capture registers
is, so the top's figures come from sign-off's one-level table alone.

Seen failing
------------

Each bad input was put in a scratch folder of the build (``bad/flow``), and the script was run on it alone:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - partition netlist cut after 10,000,000 bytes, in the middle of a statement
     - ``CAUSES FAIL cannot read: .../bad/flow/nds_part/final.v: does not end with endmodule``
   * - partition netlist cut before the first hold cell, with ``endmodule`` added
     - ``CAUSES FAIL cannot read: .../bad/flow/cut_line/final.v: 11668 nets with loads and no driver, first _00001_``
   * - ``--explain port_buffer4431``, a port buffer
     - ``CAUSES FAIL cannot read: port_buffer4431 (BUFx2_ASAP7_75t_R) is neither a hold nor a repair cell``
   * - a level folder with no netlist
     - ``CAUSES FAIL cannot read: .../nds_nothing/final.v: No such file or directory``

Each exited 1. A copy of the script without the driver check printed 0 hold and 0 repair cells for the second
netlist and failed only afterwards, in the scan hop count (``net net5685 has no driver``), so the check now stops it
before any table.

Not checked
-----------

- The cause of a group comes from names and connectivity. The six-level search can name a nearby port over a
  register that is the larger source, and we read only the largest groups by hand (``--explain``).
- The arrivals are sign-off's one-level figures at SS, TT and FF, and the flat ones at SS and FF. The hold time of the
  capture flops and the delay of each hold chain were not read, so how far each register must move is not derived here.
- The top's ECO revision (``nds_top_eco``) was not run.
