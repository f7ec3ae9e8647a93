# Coquina-NDS

Coquina-NDS is the compressed-node streamer of one GPU ray-tracing core, implemented from RTL to GDS in ASAP7 at
1.06 GHz (943 ps at SS, 0.63 V, 100 C). It feeds the core's four traversal units with decoded bounding-volume nodes.
Each unit reads 768-bit nodes from its own partition (`nds_part`, placed four times), which holds a two-way
decoded-node cache, a 16-entry pending table and an unpacker that expands 64-byte compressed blocks into
outward-rounded FP18 boxes. The top (`nds_top`) holds the shared compressed-line cache, the fill tracker that
merges misses, the AXI4 read master, the fill bus, the AXI4-Lite registers and the 528-bit texture pass-through.
There are 37 SRAM macros in all. The block is delivered in two revisions: the base, and an ECO revision in which
the partition's bank arbiter grants a waiting replay after eight new reads.

![The partition nds_part after routing, signal wires shown](doc/images/nds_part_routed.png)

The picture is the routed partition (`make doc/images/nds_part_routed.png`): the six 64x256 data macros in two
columns at the west, the two tag macros at the north end of the channel between them, the response queue along
the north edge under the reader pins, and the unpacker to the east. The routed top is in
`doc/images/nds_top_routed.png`.

## Status

Release 1.4 is commit 44e4832 (run `signoff_release_8`). It mends two faults of release 1.3's RTL: a bad beat 1 after a
bad beat 0 of one burst is no longer captured as a new error, and every ready and valid output of `nds_top` is its
register ANDed with its domain's synchronized reset, so it falls with a reset's asynchronous assertion. The flat
timing check now also times hold at SS and gives the partitions' macros their 10% derate, and the routed repair takes
scan enable nets over the slew limit and reads the top's port budgets again on the extracted wires (run
`reset_gates_1`). The partition's layout is release 1.3's. One clean `make signoff SIGNOFF_FLAGS=--record` from a
fresh clone with an empty build folder gave **SIGNOFF PASS** for `nds_part` (28), `nds_part_eco` (29), `nds_top` (29)
and `nds_top_eco` (29) in 93 min 48 s, so both revisions are signed off, with the ECO proof EQUIVALENT, scan shift,
the four-state check and flat timing passing on both revisions and the ECO stage adding 24 cells. It exited 2 on one
own check only: the targets are 7 of 8 on each revision, where the cell check fails the top's repair class against
its first-pass budget (open, below). From the same build, a release run of each of the four configurations
(`signoff run --release`) gave SIGNOFF PASS with its figures within the record.

Release 1.4 against release 1.3 (runs `signoff_release_8` and `signoff_release_7`; ps at SS / TT / FF, both modes; TNS
is 0 everywhere). The partition is the same in both.

| Figure | Release 1.3 | Release 1.4 |
|---|---|---|
| `nds_top` setup / hold | +65.3 / +182.1 / +241.8; +1.5 / +9.3 / +2.6 | +80.6 / +201.8 / +254.3; +7.0 / +5.9 / +4.6 |
| `nds_top_eco` setup / hold | +41.4 / +182.1 / +241.8; +1.5 / +9.3 / +2.6 | +43.4 / +201.8 / +254.3; +7.0 / +5.9 / +4.6 |
| Top shift setup at SS (ns) | +4.29 | +3.87 |
| Flat timing, base: setup SS, TT; hold SS, TT, FF | +41.2, +170.6; not timed, +9.7, +6.3 | +41.2, +195.6; +12.5, +9.7, +6.3 |
| Flat timing, ECO: setup SS, TT; hold SS, TT, FF | +29.9, +170.6; not timed, +9.7, +6.4 | +29.9, +193.3; +12.9, +9.7, +6.4 |
| Port-register window at SS, TT, FF, base (limit 47.15) | -31.6, +22.7, +22.1 | -26.0, -17.3, -18.9 |
| Top cells placed, hold, repair | 26,742, 982, 4,841 | 26,810, 976, 5,112 |
| Placed cells, all levels (limit 173,000) | 168,378 | 168,446 |
| Power at TT, top (mW), base and ECO | 242.16, 242.18 | 242.29, 242.31 |

Release 1.2 is commit bff6ce6, and both of its revisions are **signed off** (run `signoff_release_6`). It is
release 1.1's design and layout scripts with the flat analysis at TT, the idle check in CI and the own checks run side
by side. One clean `make signoff` from a fresh clone with an empty build folder gave SIGNOFF PASS for `nds_part` (29),
`nds_part_eco` (30), `nds_top` (30) and `nds_top_eco` (30), the ECO proof EQUIVALENT, scan shift and the four-state
check passing on both revisions, and the targets 8 of 8 on each, in 3 h 18 min. Its figures repeat release 1.1's. A
second clean build of bff6ce6, `make signoff SIGNOFF_FLAGS=--release`, made every whole run a release run: all four gave
SIGNOFF PASS with every own check passing and every figure equal to the first build's (same run record). Release 1.1
(commit ac7cffa) had signed off the base revision only.

Release 1.3 is commit 681d24b, the area recovery (run `signoff_release_7`). Its layout scripts order the scan chains by
clock leaf after the tree, leave the router's crosstalk buffering off, keep the hold repair to the ends that miss, plan
the texture bus with clock branches of its own for the texture stages, repair hold on each routed level, keep the
arbiter's grant logic from the partition's repairs for the ECO, and let the top's hold repair use the kit's delay cells;
RTL, constraints, outlines, locked limits and port budgets are release 1.2's. One clean `make signoff
SIGNOFF_FLAGS=--record` from a fresh clone with an empty build folder gave **SIGNOFF PASS** for `nds_part` (28),
`nds_part_eco` (29), `nds_top` (29) and `nds_top_eco` (29), so both revisions are signed off again, with the ECO proof
EQUIVALENT, the four-state check and flat timing passing on both revisions, and the ECO stage adding 24 cells as in
release 1.2. The run exited 2 on two own checks: the targets 7 of 8 on each revision, where the cell check fails the
top's repair class against its first-pass budget (open, below), and the scan shift check, whose chain trace stopped at
the top's new delay cells; with the trace mended (commit 8284ff7) the scan shift check passed on both revisions in the
same build. No `signoff run --release` has been made of release 1.3 yet.

Every SRAM macro has a typical timing view only, with its delays derated by 10% up for setup and down for hold, so the
setup figures at SS and the hold figures at FF in the tables of this section are estimates resting on typical-only macro views.

Release 1.3 against release 1.2 (runs `signoff_release_7` and `signoff_release_6`; WNS and worst hold in ps at SS / TT
/ FF, both modes; TNS is 0 everywhere):

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Placed cells, partition / top / all levels (limits 35,500 / 31,000 / 173,000) | 37,660 / 36,816 / 187,456 | 35,409 / 26,742 / 168,378 |
| Hold cells, partition / top (limits 800 / 1,200) | 3,008 / 4,903 | 750 / 982 |
| Repair cells, partition / top | 3,327 / 10,971 | 3,632 / 4,841 |
| Texture bus cells a bit, most (limit 3) | 13 | 2 |
| `nds_part` setup / hold | +28.8 / +110.5 / +149.6; +18.3 / +12.8 / +4.9 | +22.4 / +100.5 / +144.1; +12.9 / +9.7 / +4.5 |
| `nds_part_eco` setup / hold | +25.6 / +111.0 / +150.5; +15.2 / +12.8 / +4.9 | +22.7 / +101.5 / +143.1; +12.9 / +9.7 / +3.6 |
| `nds_top` setup / hold | +67.1 / +181.6 / +240.2; +18.8 / +13.2 / +9.7 | +65.3 / +182.1 / +241.8; +1.5 / +9.3 / +2.6 |
| `nds_top_eco` setup / hold | +67.1 / +181.6 / +240.2; +18.8 / +13.2 / +9.7 | +41.4 / +182.1 / +241.8; +1.5 / +9.3 / +2.6 |
| Shift setup at SS, partition / top (ns) | +6.22 / +4.22 | +6.24 / +4.29 |
| Flat timing, base: setup SS, TT; hold TT, FF | +29.4, +171.1; +12.8, +4.9 | +41.2, +170.6; +9.7, +6.3 |
| Flat timing, ECO: setup SS, TT; hold TT, FF | +27.2, +170.1; +12.8, +4.9 | +29.9, +170.6; +9.7, +6.4 |
| Port-register window at SS, TT, FF, base (limit 47.15) | +21.4, -15.9, -18.8 | -31.6, +22.7, +22.1 |
| Power at TT, partition / top (mW), base and ECO | 48.75 / 245.16, 48.76 / 245.17 | 48.55 / 242.16, 48.55 / 242.18 |
| ECO stage | 24 added, 0 moved, 5 removed | 24 added, 0 moved, 5 removed |

Figures in the table below are release 1.2's: they come from `signoff_release_4` (release 1.1), which `signoff_release_6`
(release 1.2) repeats to the reports' resolution, unless a row names another run. Release 1.3's are in the table above.

| Target | Limit | Base | ECO revision | Run |
|---|---|---|---|---|
| Setup slack at SS, functional | >= 0 at 943 ps | partition +28.8 ps, top +67.1 ps | partition +25.6 ps, top +67.1 ps | sign-off |
| Hold slack at FF, functional | >= 0 | partition +4.9 ps, top +9.7 ps | partition +4.9 ps, top +9.7 ps | sign-off |
| Setup and hold, shift (100 MHz) | >= 0 | partition +6.22 ns and +4.9 ps, top +4.22 ns and +9.7 ps | partition +6.23 ns and +4.9 ps, top +4.22 ns and +9.7 ps | sign-off |
| Flat timing across the levels | >= 0 | functional setup +29.4 ps at SS, hold +4.9 ps at FF; shift setup +4.22 ns at SS, hold +4.9 ps at FF | functional setup +27.2 ps at SS, hold +4.9 ps at FF; shift setup +4.17 ns at SS, hold +4.9 ps at FF | `make targets`, `make targets-eco` |
| Port registers across the partition boundary | within 47.15 ps of their mean | +21.4 ps at SS, -15.9 ps at TT (`window_typical_1`), -18.8 ps at FF (9,276 registers: 544 in the top and 2,183 in each partition) | +21.3 ps at SS, -18.8 ps at FF (9,288 registers: 544 in the top and 2,186 in each partition) | `make targets`, `make targets-eco` |
| Hit reads per 1,000 cycles, four ports | >= 4,000 | 4,000 | 4,000 | bench `workload` |
| Hit latency | <= 5 cycles | 4 | 4 | bench `workload` |
| Fill-to-wake latency | <= 12 cycles at two children per cycle | 12 | 12 | bench `fill_stream` |
| Partition die area | <= 27,412 um2 | 27,411 um2 (176.256 um x 155.52 um, 52.0% at the floorplan) | the same outline | sign-off goals |
| Top die area | <= 152,967 um2, channels of at most 12 um | 152,966 um2 (365.04 um x 419.04 um), 8.232 um between the partitions of a row | the same outline | sign-off goals |
| Cells per partition | about 28,000 | 31,278 synthesized, 37,660 placed | 37,679 placed | sign-off |
| Cells in the top | about 17,000 | 15,951 synthesized, 36,816 placed | the same layout | sign-off |
| Placed cells, all levels | about 129,000 (estimate), each class within 25% of its budget | 187,456 (4 x 37,660 + 36,816), every class within its budget | 187,532 (4 x 37,679 + 36,816), every class within its budget, 24 ECO patch cells against 28 | `make targets`, `make targets-eco` |
| Area targets (Specification, section Area targets; held by the cell check since commit 257e219) | hold cells at most 800 a partition and 1,200 at the top; placed at most 35,500, 31,000 and 173,000; at most 3 cells a bit between the texture stages | release 1.1 misses them: hold 3,008 and 4,903, placed 37,660 and 36,816 (187,456), texture 4,034 with up to 13 on a bit (`area_targets_1`). Main line, not signed off: hold 730 and 1,759, placed 35,321 and 27,293, texture 2 a bit, 168,577 (`area_main_1`) | | `make targets` |
| SLVT share | <= 35% of cells | 7.5% of logic cells over all levels | 7.5% of logic cells over all levels | `make targets` |
| Static IR drop | 0.8% partition, 2.2% top, 3% together | partition 0.48%, top 1.41%, 1.89% together | partition 0.48%, top 1.41%, 1.89% together | sign-off |
| Scan chains, shift simulation | every chain shifts | 104 of 104 at the top, 24 of 24 in the partition, at most 504 flops a chain (`signoff_release_3`) | the same | `make scan-sim`, `make scan-sim-eco` |
| Control outputs after reset, four-state | none unknown | none in 400 cycles | none in 400 cycles | `make xcheck`, `make xcheck-eco` |
| Power at the workload (TT) | none | partition 48.8 mW, top 245.2 mW with the partitions' macros | partition 48.8 mW, top 245.2 mW | sign-off |
| Line and branch coverage | >= 90% | partition 99.2% and 98.9%, top 99.3% and 98.5% | partition 99.2% and 99.0%, top 99.3% and 98.5% | sign-off |
| Mutants caught | 26 of 30, and 14 of 20 in control | partition 29 and 20 (18 at a release), top 30 and 19 | partition 28 and 20 (18 at a release), top 30 and 19 | sign-off |
| ECO cells added or moved in a partition | <= 300 | | 24 added, 0 moved (5 removed, 61 nets rerouted) | sign-off frozen figures |
| ECO netlist against the patched RTL | equivalent | | equivalent | `make equiv-part-eco` |
| Clock insertion at the top's registers | none | mean 440.6 ps at SS, 266.3 ps at FF | the same | sign-off |

## Placed cells

The statement of work estimates about 129,000 placed cells. Synthesis of the frozen RTL gives 141,063 (31,278 a
partition, 15,951 at the top) with `CHILDREN_PER_CYCLE` at its lower bound of 2 (trial synthesis gave 34,077 cells a
partition at 3 and 31,278 at 2), and the layout adds cells that the function does not set. The specification
(section Area) plans the size class by class, and the cell check of `make targets` holds each class within 25% of
its budget on the routed layouts of `signoff_release_4`:

| Class | Partition placed | Partition budget | Top placed | Top budget |
|---|---|---|---|---|
| synthesized logic | 30,313 | 31,277 | 15,783 | 15,949 |
| port buffers | 339 | 350 | 4,731 | 4,944 |
| tie cells | 18 | 21 | 30 | 26 |
| spare cells | 50 | 50 | 0 | 0 |
| clock tree | 605 | 742 | 398 | 337 |
| hold cells | 3,008 | 2,817 | 4,903 | 4,806 |
| repair cells | 3,327 | 3,428 | 10,971 | 9,766 |
| placed cells | 37,660 | 38,685 | 36,816 | 35,828 |
| ECO revision: spare cells | 46 | 50 | | |
| ECO revision: ECO patch cells | 24 | 28 | | |
| ECO revision: placed cells | 37,679 | 38,713 | | |
| taps and end caps (not in the placed count) | 3,622 | 3,661 | 7,617 | 8,265 |

Over all levels that is 187,456 placed cells (4 x 37,660 + 36,816) against budgets of 190,568 and the estimate of
129,000. The top departs furthest from its estimate: most of its repair and hold cells and port buffers stand on
the buses that cross the spine or leave the die (the texture bus, the reader responses, the AXI4 read data and the
fill bus). The ECO revision's partition places 37,679 cells, 19 more than the base: its 24 patch cells (20 new
gates, and 4 spare flops that became the count's registers), 4 spare cells fewer and one synthesized cell swept.
The ECO patch class counts cells under names that neither the frozen netlist nor the base layout holds, against the
patch's own gates and registers; four of its gates took spare gates and stay in the spare class.

The class rates of the clock tree and repair cells were set from the first-pass layouts, so the check guards
against a run that grows those classes, not against the rates themselves. Since commit 257e219 the hold cells, the
placed counts and the cells between the texture stages are held to the fixed limits of the Specification's Area
targets instead, derived from the causes of each class (run `cell_causes_1`, `scripts/cell_causes.py`). The release
1.1 layouts above miss them.

The area recovery on the main line (runs `part_scan_leaf_1`, `top_noise_cures_1`, `part_hold_repair_1`,
`top_texture_bus_1` to `_7`, `top_area_1` to `_3`; three attempts at clocking the partition's port registers in time
that did not pay, `part_port_clocks_1` to `_3`) gives, in the flow's own layouts:

| Class | Partition, release 1.1 | Partition, `part_hold_repair_1` | Top, release 1.1 | Top, `top_area_2` |
|---|---|---|---|---|
| hold cells | 3,008 | 730 | 4,903 | 1,432 (1,759 in `area_main_1`) |
| repair cells | 3,327 | 3,370 | 10,971 | 5,010 (4,810) |
| placed cells | 37,660 | 35,321 | 36,816 | 27,164 (27,293) |

Run `top_area_2` was made on the partition of `part_scan_leaf_1` (35,978 placed, 1,384 hold cells); run `area_main_1`
builds both levels together from the main line and is the one to compare with the next sign-off.

## Closed and open

Closed:

- Specification, interface, integration notes, model notes and the design review table (`doc/`), with the five
  cases of the review of the plan change after the first full pass.
- Reference model of the block format and FP18 rounding, with 2048 generated vectors; Murphi models of the protocol
  and of the partition pipeline, each rule variant of the plan shown failing, and the revised arbiter rule's
  variant passing its bound (`make model`, outside CI).
- Full-size RTL of both levels, frozen at commit 35c7e53 (Specification, section RTL freeze).
- Self-checking top-level testbench with eleven base runs and twelve for the ECO revision, a partition bench that
  drives one partition's ports as its interface allows, and a bench exit status that fails `make sim` on BENCH FAIL
  or a time-out.
- Both revisions of both levels from synthesis to GDS, with scan, clock trees, power grids and routing. The ECO is a
  scripted stage on the routed partition (`flow/nds_part/eco.tcl`), proved equal to the patched RTL.
- Both revisions signed off: one clean `make signoff` of commit bff6ce6 with SIGNOFF PASS at all four
  configurations and every own check passing on both revisions (release 1.2, `signoff_release_6`), and a release run
  of each of the four configurations with SIGNOFF PASS from a second clean build of the same commit.
- The ECO revision's cell check, with a class for the ECO patch (Specification, section Area), and its four-state
  check.
- Mutant 105 of the ECO top's draw (a term of `u_part2`'s wake match stuck at 1), caught by the ECO bench's
  quiet-set part (`runs/quiet_set_1.rst`).
- The idle check of each partition runs in CI (`make sim-idle`, run `idle_check_2`), and the flat analysis judges the
  port-register window at TT as well as SS and FF (`window_typical_1`).
- The area recovery (release 1.3, `signoff_release_7`): hold cells 750 a partition and 982 at the top (limits 800 and
  1,200), 35,409 and 26,742 placed (168,378 over all levels, limit 173,000), 2 texture bus cells a bit (limit 3), both
  revisions signed off again, and the ECO stage back at 24 added cells with the grant logic kept from the base's repairs.
- Release 1.4 (`signoff_release_8`): an error is captured at the first bad beat of a burst only, every ready and valid
  output is 0 from the assertion of its domain's reset, and the flat timing check times hold at SS and derates the
  partitions' macros by 10%. The bench runs `axi_error`, `reset_core` and `reset_lite` check both faults and failed on
  release 1.3's RTL. The routed repair takes scan enable nets over the slew limit, and the top's hold in sign-off is
  back to +7.0 ps at SS and +4.6 ps at FF.
- The hand-off folders of both revisions (`make handoff`): GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC
  by mode, timing reports per mode and corner, and the partition pin order.

Open:

- A `make signoff` that exits 0. The clean run of release 1.4 exited 2 on the cell check's repair class alone
  (`signoff_release_8`): 5,112 cells at the top against a budget of 10,047, whose long-net term counted the texture
  bus's planned stretches as unplanned long nets. The budget now leaves the bus out of that term and takes its two
  planned repeaters a bit (run `cell_budget_1`), which gives 6,529 and passes on release 1.4's layouts (0.78), but no
  clean `make signoff` of that change has run yet. The other repair groups listed in the Specification (section Area
  targets) take no planned measure and keep the first-pass long-net rate, and so does the clock tree class.
- The partition's routed repair still judges hold with the port budgets read at its stage start, which read its worst
  hold at FF 1.5 ps better than a fresh reading (+4.5 ps in sign-off). With a fresh reading there, the top laid out
  against the changed partition left 3,488 detailed-routing violations in the middle of the spine on M6, where the
  texture bus's band crosses it (`reset_gates_1`): the top's detailed routing there depends on small changes of
  placement.
- The bench checks each ready and valid output at the first edge of a reset only in its reset scenarios. The reader,
  memory and lite monitors skip that edge, and the resets at bring-up, between tests and in test mode are not checked
  there. The placement of an ERROR clear against beat 1 rests on the write-response latency measured on an earlier
  clear, and a clear against a new error in the same cycle is not tested.
- CI took 20 min 10 s beside two top sign-off runs (`ci_timing_2`) and 18 min 13 s in CI's own run of commit e8698a5,
  against the 20-minute aim, and 719 s for commit 44e4832 on the present machine beside the clean run of release 1.4
  (`signoff_release_8`); the step times on an otherwise idle machine are not yet measured.
- A shorter clock tree was wanted and not reached: the top's registers see a mean insertion of 440.6 ps at SS (461.7 ps in release 1.3). The
  partition's 228 ps behind its pin and about 220 ps to reach the four pins set a floor near 450 ps
  (`runs/nds_top_clock_2.rst`). The port-register window passes with this tree.
- Mutant survivors that no legal stimulus can show, each argued in the specification (section Verification): the
  partition's `node_q` bit 20, the top's fill-found flag of `u_part0` (the partition bench catches it) and the ECO
  count's increment bit 3. At a release the partition bench does not count, so the partition's control draw is
  caught 18 of 20 times there against 20 of 20 with it.
- One of the ECO's four count flops is on the clock leaf next to the arbiter's (its spare flop's own leaf), because
  moving it onto the arbiter's leaf broke hold at its scan input by 4.7 ps at FF (`runs/eco_1.rst`).
- The routed ECO netlist has had no bench run beyond sign-off's gate-level simulation.
- The base bench has no quiet-set part: run `quiet_set_1` saw it catch mutant 105 in its no-line rounds, but
  nothing in it checks directly that a read of a set leaves a reader parked there with no line asleep.
- The locked cell limit of the sign-off configuration is 56,000 for the partition and 34,000 for the top, twice the
  estimates; it binds only as 1.5 times the synthesized size, which both levels meet.

## Using it

Tools the project needs: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the
synthesis tool, router, simulator and equivalence checker named in [tools/README.rst](tools/README.rst), and the
open tools Verilator, Yosys, OpenROAD, OpenSTA and KLayout. `make model` needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: model tests, function sign-off of both levels (bench and coverage, and mutants on the top), the idle check's bench run, synthesis, the partition through global placement with its floorplan check, the placed netlist against the RTL, and the early sign-off of both levels |
| `make signoff` | both revisions of both levels rebuilt to GDS, the whole sign-off of each, the ECO netlist's proof, then the project's own checks side by side and the hand-off folders (outside CI; 93 min 48 s for release 1.4 from an empty build, run `signoff_release_8`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a change that moves the figures |
| `make synth` | synthesis of both levels and the SLVT check |
| `make flow-part` | the partition from synthesis to GDS and its views |
| `make flow-top` | the top from synthesis to GDS, on the partition's views |
| `make eco` | the ECO revision: the patched RTL synthesized, laid into the routed partition, and the top's GDS on it |
| `make equiv-part-eco` | the ECO partition's routed netlist proved against the patched RTL |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and timing reports of both levels, for each revision, in `build/handoff/base/` and `build/handoff/eco/` |
| `make model` | both Murphi models (about 15 minutes) |
| `make xcheck` | the four-state check that no control output is unknown after reset |
| `make scan-sim`, `make scan-sim-eco` | the scan shift simulation through every chain of both routed levels, per revision |
| `make targets`, `make targets-eco` | flat timing across the levels in both modes and the targets that sign-off does not measure, per revision |
| `make sim RUN="+test=merge"` | one bench run by hand |
| `make sim-idle` | the invalidate run with the idle check bound into every partition |
| `python3 scripts/cell_causes.py --level nds_top` | hold and repair cells of a routed level by cause |

## Layout

| Path | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench, the partition bench, the four-state and idle checks and the macro models |
| `eco/` | the ECO revision: RTL and bench patches and the search for the layout patch |
| `model/` | the Python reference models and the Murphi models |
| `tests/cases/` | generated decode vectors and their generator |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts by block and stage, the ECO stage among them |
| `tools/` | everything that names a particular EDA tool |
| `signoff/` | sign-off configurations of both revisions, locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, models and design review |
