Flat timing and the targets outside sign-off
============================================

Flat timing reads both routed netlists (``build/flow/nds_part/final.v`` and ``build/flow/nds_top/final.v``),
links ``nds_top`` and times it with the functional-mode SDC and propagated clocks. Sign-off had already
extracted both levels, so its SPEFs were read in place of the flow's: ``build/signoff/top_full/parasitics``
at the top and ``build/signoff/part_full2/parasitics`` for each of ``u_part0`` to ``u_part3``
(``read_spef -path``), SS at the slow corner and FF at the fast. Each corner runs in a session of its own,
about three minutes each on 2 threads.

.. code-block:: text

   sta -no_init -exit scripts/flat_timing.tcl
   python3 scripts/check_targets.py

Results
-------

Of the 157,000 drivers, 186 carry no parasitics, and every one of them drives no load (adder carry
outputs, the tag macro's upper read bits, the ``axi_rlast`` port buffer). The script fails on any loaded
net without parasitics.

.. code-block:: text

   FLAT slow worst setup 79.0 ps at u_part1/u_unpack.g_child[0].u_child.g_bound[1].u_bound.r_low_byte[3]$_DFF_P_/D, worst crossing setup 150.9 ps at u_part2/u_reader_port.credit_ok$_SDFF_PP1_/D
   FLAT fast worst hold -27.6 ps at u_part0/u_node_cache.b_write_data[377]$_DFF_P_/SI, worst crossing hold -27.6 ps at u_part0/u_node_cache.b_write_data[377]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Result
   * - Flat setup, slow corner
     - 79.0 ps worst, 150.9 ps across the boundary
     - pass
   * - Flat hold, fast corner
     - -27.6 ps from the top's ``scan_in`` ports into the partitions' scan inputs, -2.2 ps on a top chain hop
       (``u_tex_west.data_out[345]`` to ``u_csr.wdata_in[29]``)
     - fail
   * - Placed cells, all levels
     - top report not yet written
     - fail (unreadable)
   * - Partition utilization at floorplan
     - 52.00% (cells 4694.3 um2, macros 9460.0 um2, core 27221.0 um2)
     - pass
   * - Plain channels between partitions
     - 8.232 um (``u_part0``-``u_part1`` and ``u_part2``-``u_part3``). The 101.52 um spine holds the
       line-cache macros and is not a plain channel.
     - pass
   * - IR drop split
     - partition 0.484%, top report not yet written
     - fail (unreadable)
   * - SLVT share
     - 7.4% over all levels (partition 7.7%, top 6.3%)
     - pass
   * - Port register skew, slow
     - -74.2 ps (``u_part2/evt_read`` to ``u_csr.read_q[2]``). Latency is 243.7 to 342.3 ps at the
       partition's port registers and 256.5 to 319.0 ps at the top's.
     - fail
   * - Port register skew, fast
     - +48.2 ps (``u_clk_rst.u_core_sync.stage2`` to ``u_part2/u_node_cache.table_valid[6]``). Latency is
       152.7 to 200.8 ps at the partition's port registers and 152.5 to 191.8 ps at the top's.
     - fail

The skew limit is sign-off's bound for registers on port paths in ASAP7 ("5% or 30 ps"). We took the
smaller value, 30 ps, and applied it to each register pair across the boundary. The placed cell target is
taken as 129,000 within 10%, and the utilization as 52% within one point, which is the floorplan check's
tolerance.

Failures and bad inputs
-----------------------

- The first run loaded both corners in one session. At the fast corner, ``lite_clk`` took its source
  latency from the slow corner, so hold read -126.5 ps at ``u_csr.wdata_in[29]``. The same path reads
  -2.2 ps when timed alone. Each corner now runs in its own session.
- With no partition SPEF (a copy of the flow folder without ``nds_part/final.spef``), the script stopped
  with exit 1: ``FLAT FAIL cannot read build/targets/bad/flow/nds_part/final.spef``.
- ``check_targets.py`` failed with exit 1 while ``build/signoff/top_full/report.json`` was missing. It
  also failed on a port report cut after 100 lines: ``unparsed path from rst_n (input port)``.

Not checked
-----------

- The top's sign-off run had not finished, so the cell count and the top's IR drop are still open.
- Skew is measured only on the register paths that OpenSTA reports through the partition pins, one path
  for each endpoint. Clock gate enables and ports are left out.
- The fakeram views are typical only, so both corners use them under the SDC's derates.
