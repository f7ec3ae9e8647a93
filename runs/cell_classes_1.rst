Placed cells by class
=====================

The cells target of ``make targets`` no longer holds the placed total to 129,000. It sorts every placed cell of each level into
one class, by the name that the flow gives it or by its kit cell, and holds each class within 25% of a budget (Specification, section
Area). The counter is ``scripts/cell_classes.py`` at commit d736463. It read the final DEFs of run signoff_release_1 (the partition
of commit 3bb93c4, which is the same file as in ``build/flow``, and the top of commit fa4a19b) and the frozen netlists of both levels.

.. code-block:: text

   python3 scripts/cell_classes.py --flow /var/cache/coquina-nds/release_clone/build/flow \
     --syn /var/cache/coquina-nds/release_clone/build/syn

   CELLS nds_part synthesized logic    30313 budget     31277 ( 0.97) PASS
   CELLS nds_part hold cells            3008 budget      2817 ( 1.07) PASS
   CELLS nds_part repair cells          3327 budget      3428 ( 0.97) PASS
   CELLS nds_part placed 37660 (taps and end caps, 362360 fill and 8 macros apart)
   CELLS nds_top  hold cells            5175 budget      4806 ( 1.08) PASS
   CELLS nds_top  repair cells         10898 budget      9770 ( 1.12) PASS
   CELLS nds_top  placed 37007 (taps and end caps, 885616 fill and 9 macros apart)
   CELLS PASS: 187647 placed over all levels (4 x 37660 + 37007)

Every class of both levels passes, and no cell fell outside a class. The placed counts agree with sign-off's (37,660 and 37,007).
The class figures and budgets are in the Specification, section Area. The top of ``build/flow`` (the layout of run
nds_top_scan_out_2, commit 3e4b446) gives 36,968 placed cells, 5,114 of them hold cells and 10,920 repair cells, and also passes.

Where the cells come from
-------------------------

Each stage's DEF was compared with the one before it, by instance name. Cells removed are synthesized cells and earlier repair
cells that a later repair took out.

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition, added and removed
     - Top, added and removed
   * - placement
     - +3,081 (2,525 ``rebuffer``, 464 ``remap``, 50 spare, 25 ``load_slew``, 17 tie), -644
     - +5,811 (4,873 ``rebuffer``, 707 ``load_slew``, 170 ``remap``, 28 tie, 17 ``max_length``, 13 ``wire``, 3 ``hold``), -157
   * - clock tree
     - +3,528 (1,857 ``hold``, 370 ``remap``, 357 ``rebuffer``, 339 port buffers, 605 clock tree), -797
     - +8,353 (4,731 port buffers, 3,133 ``hold``, 398 clock tree, 42 ``rebuffer``, 31 ``remap``, 18 others), -602
   * - global route
     - +1,349 (1,151 ``hold``, 87 ``rebuffer``, 68 ``remap``, 43 ``load_slew``), -135
     - +7,651 (4,842 ``load_slew``, 2,039 ``hold``, 719 ``wire``, 51 ``max_length``), -0
   * - placed
     - 31,278 synthesized, 37,660 placed
     - 15,951 synthesized, 37,007 placed

The top's layout adds 21,056 cells. To find their nets, each port buffer, hold cell and repair cell of the top was followed
upstream through added cells, buffers and inverters to the register, port or partition pin that drives it, and downstream to the
registers, ports and partition pins that it feeds.

.. list-table::
   :header-rows: 1

   * - Nets
     - Port buffers
     - Hold cells
     - Repair cells
     - All
   * - reader responses (``u_partN`` to ``rd*_rsp_*``)
     - 3,100
     - 829
     - 689
     - 4,618
   * - texture bus, stage 1 to stage 2 across the spine
     - 0
     - 6
     - 3,989
     - 3,995
   * - texture inputs (``tex_in`` to stage 1)
     - 527
     - 2,321
     - 0
     - 2,848
   * - texture outputs
     - 528
     - 66
     - 76
     - 670
   * - AXI4 read data
     - 216
     - 866
     - 1,312
     - 2,394
   * - fill bus to the partitions
     - 0
     - 81
     - 2,049
     - 2,130
   * - scan (``scan_en``, ``scan_in``, the partitions' ``scan_out``)
     - 97
     - 32
     - 1,098
     - 1,227
   * - registers (``nds_csr``)
     - 106
     - 490
     - 166
     - 762
   * - misses (``miss_*``)
     - 0
     - 21
     - 399
     - 420
   * - reader requests
     - 139
     - 244
     - 8
     - 391
   * - line cache
     - 0
     - 160
     - 44
     - 204
   * - other logic
     - 18
     - 59
     - 1,068
     - 1,145
   * - all
     - 4,731
     - 5,175
     - 10,898
     - 20,804

The rest of the 21,056 are the clock tree (398) and 28 tie cells, less 174 synthesized cells that the repairs removed. Beside the
3,100 hold cells and 4,500 port buffers already known, about 13,000 cells were unexplained. They are mainly these:

- The buses that cross the spine were buffered twice. The setup repair of the placement stage put ``rebuffer`` cells on them (1,814
  on the texture bus, 807 on the fill bus, 579 on the AXI4 read data, 528 on scan), and the electrical repair on the global routes
  added ``load_slew`` buffers to the same nets (1,936, 920, 699 and 538).
- The texture inputs take 2,321 hold cells on 528 bits, 4.4 a bit, 2,108 of them at the clock tree stage. Stage 1 registers sit at
  the west edge, and the minimum input delay of ``tex_in`` is 0 from the mean clock arrival.
- The reader responses, 3,072 bits that pass from the partitions' pins to the top's pins, took 829 hold cells and 670 ``wire``
  buffers on the global routes, beside one port buffer each.

Seen failing
------------

``double.py`` copies a final DEF and adds a second instance, under a new number, of every component whose name matches a pattern:

.. code-block:: python

   for line in body.splitlines():
       match = re.match(r"(\s+- )([a-z_]+)(\d+)( .*)", line)
       if match and pattern.match(match.group(2) + match.group(3)):
           extra.append(f"{match.group(1)}{match.group(2)}{int(match.group(3)) + 1000000}{match.group(4)}")

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the top's DEF with its hold cells doubled
     - exit 1: ``CELLS nds_top  hold cells 10350 budget 4806 ( 2.15) FAIL``
   * - the partition's DEF with its repair cells doubled
     - exit 1: ``CELLS nds_part repair cells 6654 budget 3428 ( 1.94) FAIL``
   * - one buffer ``tweak_7`` added to the partition's DEF
     - exit 1: ``CELLS nds_part FAIL: 1 cells in no class: tweak_7 (BUFx2_ASAP7_75t_R)``
   * - no frozen netlist
     - exit 1: ``CELLS FAIL cannot read: .../nds_part/synth.v: No such file or directory``

In each case the other classes still passed. ``check_targets.py`` on the copy with doubled hold cells reported ``TARGET cells FAIL:
192822 placed cells (4 x 37660 + 42182) beside the estimate of about 129000; off budget: nds_top hold cells 10350 against 4806``.

Not checked
-----------

- The rates of the clock tree, hold and repair budgets were set from these same layouts, so their passing here shows only that the
  rules reproduce them. They are to be set again after the layout changes.
- Long nets are measured from the origins of the placed cells, not their pins, and only over synthesized nets whose cells are still
  placed.
- Fill cells are counted and left out of the placed total, but have no budget.
