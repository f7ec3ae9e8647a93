Scan shift simulation of the routed netlists
============================================

``scripts/scan_shift_sim.py`` shifts a pseudo-random stream into every ``scan_in`` of a routed netlist, with
``scan_en`` and ``test_mode`` at 1, ``rst_n`` at 1, every other input at 0 and a 10 ns clock. It runs for twice the
longest chain plus 256 cycles and finds, per chain, the one delay and polarity at which ``scan_out`` repeats its own
``scan_in`` over at least 256 cycles. That delay must equal both the flop count that the flow reported when it
stitched the chains and the count traced in the netlist from SI to QN through buffers and inverters. The polarity
must equal the parity of flops and inverters on the traced path. The stitch joins each QN straight to the next SI,
so a chain's polarity follows from its length and the inverters that repair added.

The cells are simulated in Verilator (``-O1 -j 2``) with models written at run time by ``read_liberty`` from the
kit's typical libraries, the clock gate latch model of the macros folder for every ICG size, and the behavioural
SRAM models. Fill and tap cells are dropped from the copy that is simulated. The models have no delays, so the run
checks the connection and order of the chains and not their hold timing.

.. code-block:: text

   python3 scripts/scan_shift_sim.py --level nds_part
   python3 scripts/scan_shift_sim.py --level nds_top

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Flops
     - Compile, total
     - Result
   * - partition ``final.v``
     - 24
     - 8,561 (17 of 357, 7 of 356)
     - 78 s, 85 s
     - exit 0, ``PASS nds_part scan shift: 24 chains, longest 357 flops, 970 cycles``
   * - top ``final.v`` with four partitions
     - 104
     - 38,236
     - 546 s, 556 s
     - exit 1, ``FAIL nds_top scan shift: 96 of 104 chains mismatch``
   * - copy of the top ``final.v`` with partition links added
     - 104
     - 38,236
     - 573 s, 590 s
     - exit 0, ``PASS nds_top scan shift: 104 chains, longest 499 flops, 1254 cycles``

In the partition, chains 0 to 16 have odd length and come out inverted, and chains 17 to 23 come out true. Each chain
holds an even number of inverters (0 to 12) from repair.

At the top, the own chains 96 to 103 pass (499 flops each, inverted). Chains 0 to 95 enter the partitions and are
traced through all 357 or 356 flops of each, but every ``scan_out`` of the four partition instances drives no load,
and ``scan_out[95:0]`` of the top stay 0 for the whole run:

.. code-block:: text

       0   357     357  363        -        -  MISMATCH trace 0 chain elements after net _04597_, 0 delays match
      96   499     499  499      499 inverted  ok

The top's RTL ties ``scan_out`` to 0 and leaves the partitions' ``part_scan_out`` unused. The top's stitch joins
only its own chains to their port buffers (96 to 103), so nothing joins the partitions' outputs to the ports. The
fix is to drive ``scan_out[24p+k]`` from ``part_scan_out[p][k]``, in the RTL or in the top's stitch. To see whether
anything else is wrong, a copy of the top netlist was made in the build folder with the input of the 96 port
buffers moved from the tie cell to the partition outputs, and simulated with ``--netlist``. All 104 chains then
pass with the lengths and polarities of the partition run, so the missing link is the only fault found. The top
adds no inverter to the partition chains.

Bad inputs
----------

The ``--mutate`` option changes a copy of the partition netlist before it is traced and simulated. Both copies fail:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - SI of flop 101 of chain 0 and flop 201 of chain 1 swapped
     - exit 1, chains 0 and 1 traced as 257 and 457 flops ending at each other's port, and ``scan_out[0]`` shows
       ``scan_in[1]`` after 457 cycles
   * - SI of flop 51 of chain 2 tied to 0
     - exit 1, chain 2 traced to a dead end after 50 flops, no delay matches

Since commit 8284ff7 the trace also follows the hold repair's delay cells (HB1xp67 to HB4xp67), which the top's scan
paths hold from release 1.3 on, and the mutants take the level's own chains, so they apply at the top too. On the routed
top of run area_main_5 the unchanged netlist passes (104 chains, longest 504 flops, 1264 cycles), and the swap mutant
there fails:

.. code-block:: text

   MUTANT SI of u_axi_rd.beat_data[176]$_DFF_P_ (chain 96 flop 101) and u_fill_bus.fill_data[242]$_DFF_P_ (chain 97 flop 201) swapped
   96   504     404  416  -  -  MISMATCH trace reaches scan_out[97], ..., shows scan_in[97] after 604 cycles (same)
   97   504     604  610  -  -  MISMATCH trace reaches scan_out[96], ..., shows scan_in[96] after 404 cycles (same)
   FAIL nds_top scan shift: 2 of 104 chains mismatch                                                   (exit 1)

Not checked
-----------

A swap of two links inside one chain keeps its length and polarity, so this test cannot see it. Capture, the
functional clock gates outside shift, timing of the shift path and ``scan_en`` switching were not simulated.
