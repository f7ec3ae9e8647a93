Runs
====

One line per run that decided something. Slack is in ps at the slow corner (setup) and the fast corner (hold,
where a tree exists), from the flow's own reports unless the line names a sign-off run. Overflow is global
routing's, DRC the detailed router's violations left, area the standard cells' without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - nds_part_open_tool_run
     - placement (open tool)
     - -69.1
     - -15,300
     - not read
     - not read
     - not routed
     - not read
   * - nds_part_place_1
     - placement
     - +27.2
     - 0
     - -3.2 (ideal clocks)
     - 0
     - not routed
     - 6,002.7
   * - nds_part_place_2
     - placement
     - +38.5
     - 0
     - -3.4 (ideal clocks)
     - 0
     - not routed
     - 5,841.6
   * - nds_top_place_1
     - placement
     - +45.9
     - 0
     - not read
     - 0
     - not routed
     - not read
   * - nds_part_cts_1 (trunk and leaves, kept)
     - clock tree
     - +14.2
     - 0
     - +6.1
     - not routed
     - not routed
     - not read
   * - nds_part_route_1 (macros abutting)
     - detailed route, stopped
     - +16.7 (global route)
     - 0
     - +8.4
     - 0
     - 176
     - not read
   * - nds_part_route_1 (tag gap)
     - detailed route, stopped
     - +15.0 (global route)
     - 0
     - +8.4
     - 0
     - 8
     - not read
   * - nds_part_route_1 (row gap)
     - GDS and views
     - +27.5
     - 0
     - +7.4
     - 0
     - 0
     - 5,946.3
   * - nds_part_final_1 (port buffers, scan enable repair)
     - GDS and views; sign-off slack, electrical, clocks, routing, placement, macros, grid
     - +11.9 (sign-off +13.8)
     - 0
     - +7.0 (sign-off +6.5)
     - 0
     - 0
     - 5,982.4
   * - nds_top_cts_1 (builder's balance)
     - clock tree, stopped
     - -544.0
     - -57,418
     - +5.6
     - not routed
     - not routed
     - not read
   * - nds_top_cts_1 (partition pins set)
     - clock tree, stopped
     - -129.3
     - -3,794
     - +5.7
     - not routed
     - not routed
     - not read
   * - nds_top_route_1 (try 1: scan exception, bounded tree)
     - global route, stopped
     - +23.8 (tree)
     - 0
     - +2.6
     - 1,461 gcell edges
     - not routed
     - 3,114.3 (placed)
   * - nds_top_route_1 (try 2: side strips emptied)
     - detailed route, stopped
     - +27.1 (global route)
     - 0
     - +7.5
     - 2 gcell edges
     - 5,673
     - 3,130.4 (placed)
   * - nds_top_route_1 (try 3: taller spine, density 0.45)
     - detailed route, stopped
     - +17.9 (global route)
     - 0
     - +7.0
     - 0
     - 1,387
     - 3,126.1 (placed)
   * - nds_top_route_1 (try 4: M8 and M9 spacing)
     - detailed route, stopped
     - +50.8 (global route)
     - 0
     - +8.9
     - 0
     - 1,054
     - 3,123.5 (placed)
   * - nds_top_route_1 (try 5: core inset, fill bus strips)
     - GDS; sign-off slack, electrical, clocks
     - +64.0 (sign-off +67.3)
     - 0
     - +8.1 (sign-off +7.8; shift -56.9)
     - 0
     - 0
     - 4,380.6
   * - nds_top_route_1 (try 6: hold kept on scan inputs, output port buffers)
     - GDS
     - +50.7
     - 0
     - +7.8
     - 0
     - 0
     - 4,340.9
   * - nds_top_route_1 (try 7: taps only of cut rows)
     - GDS; sign-off slack, electrical, clocks
     - +57.2 (sign-off +56.5)
     - 0
     - +8.8 (sign-off +8.6)
     - 0
     - 0
     - 4,413.5
   * - nds_part_ir_1 (tag macro straps)
     - GDS; sign-off slack, routing, grid, power, IR drop (0.56%)
     - +16.0 (sign-off +23.4)
     - 0
     - +7.2 (sign-off +7.1)
     - 0
     - 0
     - 5,942.5
   * - signoff_part_full_1 (whole sign-off, first)
     - whole sign-off: fails IR drop (1.56%) and the partition's mutant draw (25 of 30)
     - sign-off +13.8
     - 0
     - sign-off +6.5
     - 0
     - 0
     - 5,983.6
   * - signoff_part_full_3 (whole sign-off after the grid fix, commit 0c4f8eb)
     - whole sign-off: SIGNOFF PASS
     - sign-off +28.8
     - 0
     - sign-off +4.9
     - 0
     - 0
     - 5,940.2
   * - top_full (whole sign-off of the top, commit 0c4f8eb)
     - whole sign-off: fails structure, crossings, electrical, levels; DRC and LVS pass
     - sign-off +62.5
     - 0
     - sign-off +9.9
     - 0
     - 0
     - 4,498.9 (flow)
   * - nds_top_scan_out_2 (partitions' chains out, port buffers, reset select, commit 3e4b446)
     - GDS
     - +27.0 at the tree (sign-off +64.5)
     - 0
     - +6.8 at the tree (sign-off +6.9)
     - 0
     - 0 (1 after the first call)
     - 4,463.4
   * - signoff_top_full_2 (whole sign-off of both levels, commits e0cc441 and 3e4b446)
     - whole sign-off: partition SIGNOFF PASS; top fails levels and record, DRC and LVS pass
     - sign-off +28.8 and +64.5
     - 0
     - sign-off +4.9 and +6.9
     - 0
     - 0
     - 5,940.2 and 4,463.4
   * - signoff_release_1 (make signoff from a clean checkout, commits 3bb93c4 and fa4a19b)
     - whole sign-off: SIGNOFF PASS at both levels; port-register window and placed cells open
     - sign-off +28.8 and +62.8
     - 0
     - sign-off +4.9 and +8.3
     - 0
     - 0
     - 5,940.2 and 4,461.6
   * - bench_exit_status_1 (bench on scratch copies with one fault each, and a forced timeout)
     - bench: every bad input exits 1 and fails ``make sim``; the design as committed exits 0
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - idle_check_1 (partition idle against its ready port, fix of review row 23 taken out in a scratch copy)
     - bench: ``make sim`` with the bound idle check and the partition bench fail without the fix and pass with it
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - cell_classes_1 (placed cells by class on the layouts of signoff_release_1, commit d736463)
     - targets check: every class within its budget, and the check fails on doubled hold or repair cells and on a cell in no class
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - port_window_1 (port registers by timing path at both levels, layouts of signoff_release_1, commit 2848ac7)
     - flat timing in both modes and the targets check: 7 of 7 pass, window +36.0 ps at SS and -18.9 ps at FF
     - flat +29.4
     - 0
     - flat +4.9
     - not read
     - not read
     - not read
   * - nds_top_clock_2, attempt 1 (own distribution to the partition pins, register tree on the port)
     - global route, stopped
     - +23.0 (tree)
     - 0
     - +6.2 (tree)
     - 3,925 tracks
     - not routed
     - not read
   * - nds_top_clock_2, attempts 2 and 3 (register tree on the distribution's centre)
     - global route, stopped
     - +9.8 and +34.1 (tree)
     - 0
     - +6.5 and +6.3 (tree)
     - 3,925 tracks
     - not routed
     - not read
   * - nds_top_clock_2, attempt 4 (partitions as sinks, pins aimed at SS and FF, commit of this record)
     - GDS; flat timing and targets 7 of 7
     - +32.7 (global route); flat +19.8 with the flow's parasitics
     - 0
     - +9.7; flat +7.1
     - 0
     - 0
     - 4,437.7
   * - eco_bench_1 (base rule run arb_base, ECO bench patch on the ECO and base RTL, pipeline model variants)
     - bench and model: the patched bench passes on the ECO RTL and fails on the base RTL; pipeline_revised and pipeline_revised_final pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - mutants_2 (mutant draws and coverage of both levels with the partition bench)
     - function sign-off: partition mutants 29 of 30 and 20 of 20, top 30 of 30 and 19 of 20; coverage as before
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - eco_1 (revised arbiter laid into the routed partition by ``make eco``; sign-off run of ``nds_part_eco``)
     - GDS and views of the ECO partition, the ECO top's GDS; partition sign-off SIGNOFF PASS (run with ``--record``)
     - +12.0; sign-off +25.6
     - 0
     - +7.1; sign-off +4.9
     - not read
     - 0
     - 5,940.7
   * - signoff_release_2 (make signoff from a clean checkout, base on commit 1f31e09, ECO on 55ee3c5; cut short)
     - whole sign-off: SIGNOFF PASS at both base levels; the ECO partition's first run failed (no patched bench copy), the rest not run
     - sign-off +28.8 and +67.1
     - 0
     - sign-off +4.9 and +9.7
     - 0
     - 0
     - not kept
   * - signoff_release_3 (make signoff from a clean checkout of commit 18f4280, both revisions; release runs)
     - whole sign-off: SIGNOFF PASS at all four configurations, and at release for three; own checks pass but the ECO revision's cell check
     - sign-off +28.8 and +67.1; ECO +25.6 and +67.1
     - 0
     - sign-off +4.9 and +9.7; ECO +4.9 and +9.7
     - 0
     - 0
     - 5,940.2 and 4,439.0
   * - quiet_set_1 (ECO top's surviving mutant 105 rebuilt in RTL copies; the ECO bench's new quiet-set part)
     - bench: the earlier ECO bench passes with the mutant, the base bench and the new ECO bench fail on it, the new ECO bench passes on the design
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - cell_classes_2 (ECO patch class of the cell check on the layouts of signoff_release_3, commit 49c4d2e)
     - targets check: every class of the ECO revision within its budget (24 patch cells, budget 28); fails on a missing or smaller patch report and on the wrong base layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - signoff_release_4 (release 1.1: the clone of signoff_release_3 at commit 49c4d2e, layout stages rebuilt from the same netlists; release runs)
     - whole sign-off of both partitions and release runs of all four configurations: SIGNOFF PASS; own checks pass on both revisions (7 of 7 targets each)
     - sign-off +28.8 and +67.1; ECO +25.6 and +67.1
     - 0
     - sign-off +4.9 and +9.7; ECO +4.9 and +9.7
     - 0
     - 0
     - 5,940.2 and 4,439.0
   * - window_typical_1 (flat analysis at SS, TT and FF on the layouts of signoff_release_4)
     - targets check: the window at TT -15.9 ps (limit 47.15), SS +21.4 and FF -18.8 as before; fails on a register moved by 60 ps and on a missing TT file
     - flat +29.4 (SS), +171.1 (TT)
     - 0
     - flat +4.9 (FF), +12.8 (TT)
     - not run
     - not run
     - not read
   * - idle_check_2 (the idle check's invalidate run as a CI step)
     - bench: 3000 idle edges checked, BENCH PASS; fails with the check left out of the build
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - cell_causes_1 (hold and repair cells by cause on the routed layouts of release 1.1)
     - cause breakdown of every hold and repair cell of both levels and the ECO partition, with scan hold cells only on hops across clock leaves, and the script fails on a cut netlist, a missing netlist and a cell in neither class
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - area_targets_1 (the cell check with the Area targets' fixed limits, on the layouts of signoff_release_4)
     - targets check: hold 3,008 and 4,903 against 800 and 1,200, placed 37,660 and 36,816 against 35,500 and 31,000, texture 4,034 against 1,584, all levels 187,456 against 173,000: FAIL, as expected before the recovery; fails on a texture bus with a register missing
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - part_scan_leaf_1 (partition chains ordered by clock leaf after the tree)
     - final, views and GDS; scan shift and equivalence of the routed netlist pass
     - +21.8
     - 0
     - +5.2
     - 1 edge
     - 0
     - 5,822.6 (flow)
   * - part_port_clocks_1 (port register groups moved head by head on the partition's clock tree)
     - clock tree, failed before writing its database: hold cells 2,259 against release 1.1's 1,813
     - +1.3
     - 0
     - +6.5
     - not routed
     - not routed
     - not read
   * - part_port_clocks_2 (port register groups moved by cluster, with trunks and a bound on the tree's shift)
     - global route: hold cells 3,405 against 3,008, the port hold moved onto the fill registers' fan-out and onto scan hops; groups taken off the partition
     - +10.8
     - 0
     - +7.7
     - 5 tracks
     - not routed
     - not read
   * - top_noise_cures_1 (both levels rebuilt with the router's crosstalk buffering off, netlists of release 1.1)
     - final: top 33,670 placed (36,816), repair 6,451 (10,971), hold 6,761 (4,903); partition unchanged
     - +73.7 (top, flow)
     - 0
     - +6.5 (top, flow)
     - 0
     - 0
     - 4,105.8 (top)
   * - top_texture_bus_4 (texture bus with two planned repeaters a bit, stage clock branches; release 1.1 netlists)
     - global route; 33,471 cells placed at the top against 36,816; stage 1 outside the port-register window at SS and TT
     - +69.0
     - 0
     - +7.0
     - 0
     - not routed
     - not read
   * - top_texture_bus_5 (stage branches held within 32 ps at every leaf, LVT branch for stage 2)
     - clock tree, stopped: no stage 2 branch within the limit
     - not run
     - not run
     - not run
     - not run
     - not routed
     - not read
   * - top_texture_bus_6 (balanced stage branches, first build; other registers' mean counted the groups)
     - global route; stages within the window, 1,271 hold cells behind ``tex_in``
     - +55.8
     - 0
     - +6.2
     - 0
     - not routed
     - not read
   * - top_texture_bus_7 (branches chosen against the mean of the other registers, SDFHx3 stage 1, bus routed first)
     - final; stages within 38 ps of the mean at SS, TT and FF on global routes; 32,888 placed, 4,093 hold; 9 slew violations on the bus
     - +63.7
     - 0
     - +2.1
     - 0
     - 0
     - not read
   * - eco_restitch_1 (the ECO stage by its script on the restitched partition of part_scan_leaf_1)
     - ECO partition routed: patch 62 cells (24 before), 139 added (24), 50 removed (5), within the limit of 300; the base's repairs had rebuilt the grant logic
     - +18.4 (flow, after the stage's repair; -276.0 before it)
     - 0
     - +8.0 (flow)
     - not read
     - 0
     - not read
   * - ci_timing_1 (make ci in a fresh clone of commit 59b5a1e, empty home folder, machine under load)
     - CI: 8 of 8 steps pass in 23.6 minutes; sign-off step 788 s with its two runs side by side
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - part_port_clocks_3 (fill captures and the block register behind them moved early on the restitched partition, run H)
     - global route: hold cells 1,454 against 1,384 (best run 1,428), the hold moved onto the block register and the unpacker stage behind it; groups taken off the partition
     - +12.8
     - 0
     - +8.6
     - 2 tracks
     - not routed
     - not read
   * - part_hold_repair_1 (partition with the hold repair kept to the ends that miss, restitched chains, crosstalk buffering off)
     - final; sign-off slack and electrical only: PASS; hold cells 730 (limit 800), placed 35,321 (limit 35,500)
     - +24.3 (sign-off)
     - 0
     - +1.7 (sign-off), -0.3 (flow, FF)
     - 0
     - 0
     - 5,762.4
   * - top_area_1 (all area measures together, first build of both levels)
     - final; 30,518 placed, 4,627 hold (2,827 of them padding at global routing), 2 texture repeaters a bit, 9 slew violations off the bus
     - +46.8
     - 0
     - +6.4
     - 0
     - 0
     - 4,021.2
   * - top_area_2 (texture bus straight in shared rows, top chains restitched by leaf, hold repair without padding)
     - final; 27,164 placed, 1,432 hold, 2 texture repeaters a bit, bus edge 305.5 ps; 13 axi_rdata ends miss hold at FF
     - +70.7
     - 0
     - -5.5
     - 0
     - 0
     - 3,750.4
   * - top_area_3 (stage 1 branch limit 42 ps, aims -40 and -46 ps; trial, not adopted)
     - global route; 1,338 hold (893 behind tex_in) against 1,432
     - +36.5
     - 0
     - +7.2
     - 0
     - not routed
     - not read
   * - signoff_release_5 (clean make signoff of commit c070ca5 in a fresh clone; release runs from its build)
     - make signoff exited 2: base top's whole run killed by the out-of-memory killer; nds_part, nds_part_eco, nds_top_eco whole runs and both partitions' release runs SIGNOFF PASS; own checks by hand pass so far
     - sign-off +28.8 and +67.1 (ECO top); ECO partition +25.6
     - 0
     - sign-off +4.9 and +9.7
     - 0
     - 0
     - 5,940.2 and 4,439.0
   * - signoff_release_6 (clean make signoff of commit bff6ce6 in a fresh clone; release runs from its build)
     - make signoff exit 0 in 3 h 18 min: all four whole runs SIGNOFF PASS, ECO proof EQUIVALENT, scan shift, four-state and targets (8 of 8) pass on both revisions; a second clean build with every whole run a release run: all four SIGNOFF PASS, figures equal
     - sign-off +28.8 (partition), +67.1 (top); ECO partition +25.6
     - 0
     - sign-off +4.9 and +9.7
     - 0
     - 0
     - 5,940.2 and 4,439.0
   * - area_main_1 (both levels from the main line's area recovery, commit 6ebe844; sign-off slack and electrical of the top)
     - final; all levels 168,577 placed (limit 173,000); top hold 1,759 (limit 1,200); top sign-off: electrical PASS, slack FAIL on 4 hold ends
     - +57.8 (top, sign-off)
     - 0
     - -2.0 (top, sign-off FF)
     - 0
     - 0
     - not read
   * - area_main_2 (both levels from commit ccf25a0 with the routed hold repair, fresh build; sign-off slack and electrical)
     - final; all levels 169,167 placed; top hold 2,168 (limit 1,200); partition slack PASS; top slack PASS, electrical FAIL (1 slew pin)
     - +24.3 (partition), +95.2 (top), sign-off
     - 0
     - +5.1 (partition), +0.6 (top), sign-off FF
     - 0
     - 0
     - not read
   * - area_main_3 (repeat of area_main_2 on the same machine; trial with the port budgets read again at both levels' tree stages)
     - final; repeat equal to area_main_2; trial: top hold 4,228 (stage 2 branch 16 ps before the mean at FF, 2,251 hold cells on tex_out), partition hold 847
     - +34.9 (top, trial)
     - 0
     - -2.1 (top, trial)
     - 0
     - 0
     - 3,971.7 (top, trial)
   * - area_main_4 (grant logic kept before global placement; top budgets read again; stage 2 branch up to 8 delay cells)
     - final; ECO patch 24 cells, 40 nets (eco-part); top hold 1,978 (tex_in 1,260); partition hold 750
     - +21.4 (partition), +55.2 (top)
     - 0
     - +6.0 (partition), +7.9 (top)
     - 0
     - 0
     - 5,764.4 and 3,796.9
   * - area_main_5 (top hold repairs may use the kit's delay cells, commit 41f9e30; sign-off slack and electrical)
     - final; top hold 982, placed 26,742, all levels 168,378; partition slack PASS; top slack PASS, electrical FAIL (one texture repeater input 321.7 ps)
     - +22.4 (partition), +65.3 (top), sign-off
     - 0
     - +4.5 (partition), +1.5 (top), sign-off
     - 0
     - 0
     - 5,764.4 and 3,664.6
   * - ci_timing_2 (.ci/run in a fresh clone of commit 7e728b2, empty home folder, beside two top sign-off runs)
     - CI: 8 of 8 steps pass in 20 min 10 s; sign-off step 812 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - signoff_release_7 (clean make signoff --record of commit 681d24b, release 1.3, in a fresh clone)
     - make signoff exit 2 in 2 h 57 min: all four whole runs SIGNOFF PASS, ECO proof EQUIVALENT, four-state and flat timing pass on both revisions; targets 7 of 8 (the top's repair class); scan shift trace failed at the top's delay cells, passed in the same build with commit 8284ff7
     - sign-off +22.4 (partition), +65.3 (top), +41.4 (ECO top)
     - 0
     - sign-off +4.5 and +1.5 (top at SS)
     - 0
     - 0
     - 5,765.6 and 3,666.0
   * - reset_gates_1 (reset gates and error capture, commit b227a34, with the routed repair of commit 44e4832)
     - sign-off slack and electrical of the top: PASS with the routed repair of scan enable slew and the top's budgets read on the extracted wires; before it, 101 scan enable pins over the slew limit and hold -0.01 ps at FF
     - +54.9 (top), sign-off +80.6
     - 0
     - +6.1, sign-off +7.0 (SS) +5.9 (TT) +4.6 (FF)
     - 0 (1,903 before the last reroute)
     - 0 (3,488 with the partition's budgets read again, not adopted)
     - 3,670.6 (top)
   * - signoff_release_8 (clean make signoff --record of commit 44e4832, release 1.4, in a fresh clone)
     - make signoff exit 2 in 93 min 48 s: all four whole runs SIGNOFF PASS (and in a release run of each from the same build), ECO proof EQUIVALENT, scan shift, four-state and flat timing (hold at SS included) pass on both revisions; targets 7 of 8 (the top's repair class)
     - sign-off +22.4 (partition), +80.6 (top), +43.4 (ECO top)
     - 0
     - sign-off +4.5 (partition at FF) and +4.6 (top at FF)
     - 0
     - 0
     - 5,765.6 and 3,671.9
   * - cell_budget_1 (cell check on the layouts of signoff_release_8, no new layout)
     - top repair class 5,112 against a budget of 6,529 (0.78, was 10,047), with the texture bus's two planned repeaters a bit in place of its long-net term; fails on doubled repair cells and on a frozen netlist with 527 texture bits
     - as signoff_release_8
     - 0
     - as signoff_release_8
     - 0
     - 0
     - 5,765.6 and 3,671.9
   * - signoff_release_9 (clean make signoff of commit 1e6b7a1, release 1.5, in a fresh clone)
     - make signoff exit 0 in 102 min 36 s: all four whole runs SIGNOFF PASS with the record check against release 1.4's figures (and in a release run of each from the same build), ECO proof EQUIVALENT, scan shift, four-state, flat timing and targets 8 of 8 pass on both revisions
     - sign-off +22.4 (partition), +80.6 (top), +43.4 (ECO top)
     - 0
     - sign-off +4.5 (partition at FF) and +4.6 (top at FF)
     - 0
     - 0
     - 5,765.6 and 3,671.9
   * - ci_timing_3 (.ci/run in a fresh clone of commit 1e6b7a1, empty home folder, idle machine)
     - CI: 8 of 8 steps pass in 710 s; sign-off step 482 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - bench_reset_clear_1 (bench: first edge after every reset assertion, ERROR clear against a new error at R-2, R-1 and R)
     - bench: fails on a clear that wins over a new error, on ungated ready outputs at the resets between tests and in test mode, on a misplaced clear and on a reset shorter than a cycle; passes on RTL at all four configurations
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - quiet_set_2 (quiet-set part of the same-set test moved into the base bench; mutant 105's term in all four partitions of the base RTL)
     - bench: the earlier base bench passes with the entry-5 mutant, the changed bench fails on it (1 error) and on the every-entry mutant (13), and passes on the design at all four configurations
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - signoff_release_10 (clean make signoff of commit c5ceda2, release 1.6, in a fresh clone)
     - make signoff exit 0 in 3 h 36 min: all four whole runs SIGNOFF PASS with the record check, gate-level simulation of the changed bench passing, ECO proof EQUIVALENT, scan shift, four-state, flat timing and targets 8 of 8 pass on both revisions; figures equal to release 1.5's
     - sign-off +22.4 (partition), +80.6 (top), +43.4 (ECO top)
     - 0
     - sign-off +4.5 (partition at FF) and +4.6 (top at FF)
     - 0
     - 0
     - 5,765.6 and 3,671.9
   * - lite_payload_1 (bench: the AXI4-Lite master turns a write channel's payload to its complement once the channel is taken)
     - bench: the earlier bench passes with either write-channel load condition of ``nds_csr`` inverted, the changed bench fails on both (60 and 6 errors) and passes on the design at all four configurations
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - signoff_release_11 (clean make signoff of commit dc1fa81, release 1.7, in a fresh clone)
     - make signoff exit 0 in 2 h 11 min: all four whole runs SIGNOFF PASS with the record check (lock not applicable in the clone, passing in the working tree), gate-level simulation of the changed bench passing, ECO proof EQUIVALENT, scan shift, four-state, flat timing and targets 8 of 8 pass on both revisions; figures equal to release 1.6's; release runs of all four configurations from the same build SIGNOFF PASS
     - sign-off +22.4 (partition), +80.6 (top), +43.4 (ECO top)
     - 0
     - sign-off +4.5 (partition at FF) and +4.6 (top at FF)
     - 0
     - 0
     - 5,765.6 and 3,671.9
