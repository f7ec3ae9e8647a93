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

Release 1.7 is commit dc1fa81 (run `signoff_release_11`), and both revisions are **signed off** with every own check
passing. It is release 1.6's design and layout with one change to the testbench: its AXI4-Lite master turns a write
channel's payload to its complement once the channel is taken, so a slave that loads the address, data or strobes
after the handshake fails the `csr` run (run `lite_payload_1`). One clean `make signoff` from a fresh clone with an
empty build folder gave **SIGNOFF PASS** for `nds_part` (28), `nds_part_eco` (29), `nds_top` (29) and `nds_top_eco`
(29), each with its record check passing, and the gate-level simulation ran the changed bench on the routed netlists.
The clone had no locked limits beside it, so the lock check was not applicable there; it passed at all four
configurations in the working tree at the same commit. The ECO proof was EQUIVALENT, and scan shift, the four-state
check, flat timing and the targets (8 of 8) passed on both revisions. The run exited 0 after 2 h 11 min. Every figure
equals release 1.6's. A release run (`signoff run --release`) of each configuration from the same build also gave
SIGNOFF PASS.

Every SRAM macro has a typical timing view only, with its delays derated by 10% up for setup and down for hold, so the
setup figures at SS and the hold figures at FF below are estimates resting on typical-only macro views. All figures in
the table are from run `signoff_release_11` unless a row names another run. WNS and hold are at the worst end, and TNS
is 0 at every level, mode and corner.

| Target | Limit | Base | ECO revision | Check |
|---|---|---|---|---|
| Setup slack at SS, functional | >= 0 at 943 ps | partition +22.4 ps, top +80.6 ps | partition +22.7 ps, top +43.4 ps | sign-off |
| Hold slack, functional, at SS / TT / FF | >= 0 | partition +12.9 / +9.7 / +4.5 ps, top +7.0 / +5.9 / +4.6 ps | partition +12.9 / +9.7 / +3.6 ps, top as the base | sign-off |
| Setup and hold, shift (100 MHz) | >= 0 | partition +6.24 ns and +4.5 ps, top +3.87 ns and +4.6 ps | partition +6.24 ns and +3.6 ps, top +3.87 ns and +4.6 ps | sign-off |
| Flat timing across the levels | >= 0 | functional setup +41.2 ps at SS, hold +12.5 / +9.7 / +6.3 ps at SS / TT / FF; shift setup +3.87 ns, hold +6.3 ps at FF | functional setup +29.9 ps at SS, hold +12.9 / +9.7 / +6.4 ps; shift setup +3.87 ns, hold +6.4 ps at FF | `make targets`, `make targets-eco` |
| Port registers across the partition boundary | within 47.15 ps of their mean | -26.0 / -17.3 / -18.9 ps at SS / TT / FF (9,272 registers: 544 in the top and 2,182 in each partition) | -26.0 / -17.4 / -19.0 ps (9,284 registers) | `make targets`, `make targets-eco` |
| Hit reads per 1,000 cycles, four ports | >= 4,000 | 4,000 | 4,000 | bench `workload` |
| Hit latency | <= 5 cycles | 4 | 4 | bench `workload` |
| Fill-to-wake latency | <= 12 cycles at two children per cycle | 12 | 12 | bench `fill_stream` |
| Partition die area | <= 27,412 um2 | 27,411 um2 (176.256 um x 155.52 um, 52.0% at the floorplan) | the same outline | sign-off goals |
| Top die area | <= 152,967 um2, channels of at most 12 um | 152,966 um2 (365.04 um x 419.04 um), 8.232 um between the partitions of a row | the same outline | sign-off goals |
| Cells per partition | about 28,000 (estimate) | 31,278 synthesized, 35,409 placed | 35,428 placed | sign-off |
| Cells in the top | about 17,000 (estimate) | 16,393 synthesized, 26,810 placed | the same layout | sign-off |
| Placed cells, all levels | about 129,000 (estimate); at most 173,000, each class within its budget | 168,446 (4 x 35,409 + 26,810), every class within its budget | 168,522 (4 x 35,428 + 26,810), 24 ECO patch cells against 28 | `make targets`, `make targets-eco` |
| Area targets (Specification, section Area targets) | hold cells at most 800 a partition and 1,200 at the top; placed at most 35,500 and 31,000; at most 3 cells a bit between the texture stages | hold 750 and 976, placed 35,409 and 26,810, 2 on every texture bit | hold 750 and 976, placed 35,428 and 26,810 | `make targets` |
| SLVT share | <= 35% of cells | 11.3% of logic cells over all levels | 11.3% | `make targets` |
| Static IR drop | 0.8% partition, 2.2% top, 3% together | partition 0.53%, top 1.48%, 2.01% together | the same | sign-off, `make targets` |
| Scan chains, shift simulation | every chain shifts | 104 of 104 at the top, 24 of 24 in the partition, at most 504 flops a chain | the same | `make scan-sim`, `make scan-sim-eco` |
| Control outputs after reset, four-state | none unknown | none in 400 cycles | none in 400 cycles | `make xcheck`, `make xcheck-eco` |
| Power at the workload (TT) | none | partition 48.55 mW, top 242.29 mW with the partitions' macros | partition 48.55 mW, top 242.31 mW | sign-off |
| Line and branch coverage | >= 90% | partition 99.2% and 98.9%, top 99.3% and 98.5% | partition 99.3% and 99.0%, top 99.3% and 98.5% | sign-off |
| Mutants caught | 26 of 30, and 14 of 20 in control | partition 29 and 20, top 30 and 19 | partition 28 and 20, top 30 and 19 | sign-off |
| ECO cells added or moved in a partition | <= 300 | | 24 added, 0 moved (5 removed, 40 nets rerouted) | sign-off frozen figures |
| ECO netlist against the patched RTL | equivalent | | equivalent | `make equiv-part-eco` |
| Clock insertion at the top's registers | none | mean 429.9 ps at SS, 263.1 ps at FF | the same | sign-off |

## Earlier releases

- Release 1.6, commit c5ceda2 (run `signoff_release_10`): the same design, layout and figures as release 1.7, signed
  off in a clean `make signoff` with the bench before run `lite_payload_1`. No release run was made of it.
- Release 1.5, commit 1e6b7a1 (run `signoff_release_9`): the same design, layout and figures as release 1.6, signed
  off with the bench before runs `bench_reset_clear_1` and `quiet_set_2`, in a clean `make signoff` and in a release
  run of each configuration. It changed the cell check alone: the top's repair budget leaves the texture bus out of
  its long-net term and takes the bus's two planned repeaters a bit (run `cell_budget_1`).
- Release 1.4, commit 44e4832 (run `signoff_release_8`): the same layout and figures as release 1.5. It mended two
  faults of release 1.3's RTL. A bad beat 1 after a bad beat 0 of one burst is no longer captured as a new error, and
  every ready and valid output of `nds_top` is its register ANDed with its domain's synchronized reset, so it falls
  with a reset's asynchronous assertion. The flat timing check also times hold at SS and gives the partitions' macros
  their 10% derate, and the routed repair takes scan enable nets over the slew limit and reads the top's port budgets
  again on the extracted wires (run `reset_gates_1`). Its clean `make signoff` gave SIGNOFF PASS at all four
  configurations, and a release run of each from the same build did too. It exited 2 on the cell check alone, whose
  top repair budget (10,047 against 5,112 placed) still had the first-pass rule.
- Release 1.3, commit 681d24b (run `signoff_release_7`): the area recovery. Its layout scripts order the scan chains
  by clock leaf, leave the router's crosstalk buffering off, keep the hold repair to the ends that miss, plan the
  texture bus, repair hold on each routed level and keep the arbiter's grant logic from the partition's repairs for
  the ECO. SIGNOFF PASS at all four configurations; it exited 2 on the cell check's repair budget and on the scan
  shift check's chain trace, mended in commit 8284ff7.
- Release 1.2, commit bff6ce6 (run `signoff_release_6`): release 1.1's design and layout with the flat analysis at TT,
  the idle check in CI and the own checks side by side. Signed off with every own check passing, and again in a
  second clean build made of release runs. Release 1.1 (commit ac7cffa) signed off the base revision only.

Release 1.7 against release 1.2, the last release before the area recovery (runs `signoff_release_11` and
`signoff_release_6`; ps at SS / TT / FF):

| Figure | Release 1.2 | Release 1.7 |
|---|---|---|
| Placed cells, partition / top / all levels | 37,660 / 36,816 / 187,456 | 35,409 / 26,810 / 168,446 |
| Hold cells, partition / top | 3,008 / 4,903 | 750 / 976 |
| Repair cells, partition / top | 3,327 / 10,971 | 3,632 / 5,112 |
| Texture bus cells a bit, most | 13 | 2 |
| `nds_part` setup / hold | +28.8 / +110.5 / +149.6; +18.3 / +12.8 / +4.9 | +22.4 / +100.5 / +144.1; +12.9 / +9.7 / +4.5 |
| `nds_top` setup / hold | +67.1 / +181.6 / +240.2; +18.8 / +13.2 / +9.7 | +80.6 / +201.8 / +254.3; +7.0 / +5.9 / +4.6 |
| `nds_top_eco` setup at SS | +67.1 | +43.4 |
| Power at TT, partition / top (mW) | 48.75 / 245.16 | 48.55 / 242.29 |

## Placed cells

The statement of work estimates about 129,000 placed cells. Synthesis of the RTL gives 141,505 (31,278 a partition,
16,393 at the top) with `CHILDREN_PER_CYCLE` at its lower bound of 2 (trial synthesis gave 34,077 cells a partition
at 3 and 31,278 at 2), and the layout adds cells that the function does not set. The Specification (section Area)
plans the size class by class, and the cell check of `make targets` holds each class within 25% of its budget, and
the hold cells and placed counts under the limits of the section Area targets. Release 1.7 (run `signoff_release_11`):

| Class | Partition placed | Partition budget | Top placed | Top budget |
|---|---|---|---|---|
| synthesized logic | 30,052 | 31,277 | 15,524 | 16,391 |
| port buffers | 335 | 350 | 4,801 | 4,944 |
| tie cells | 18 | 21 | 31 | 26 |
| spare cells | 50 | 50 | 0 | 0 |
| clock tree | 572 | 742 | 366 | 337 |
| hold cells | 750 | at most 800 | 976 | at most 1,200 |
| repair cells | 3,632 | 3,400 | 5,112 | 6,529 (1,056 of them the planned texture repeaters) |
| placed cells | 35,409 | at most 35,500 | 26,810 | at most 31,000 |
| ECO revision: spare cells | 46 | 50 | | |
| ECO revision: ECO patch cells | 24 | 28 | | |
| ECO revision: placed cells | 35,428 | at most 35,500 | | |
| taps and end caps (not in the placed count) | 3,622 | 3,661 | 7,617 | 8,265 |

Over all levels that is 168,446 placed cells against the limit of 173,000 and the estimate of 129,000. The top still
departs furthest from its estimate: its repair cells and port buffers stand mostly on the buses that cross the spine
or leave the die (the texture bus, the reader responses, the AXI4 read data and the fill bus). Release 1.1 placed
187,456 (37,660 a partition, 36,816 at the top, 16,935 hold cells in all). The area recovery (runs
`part_scan_leaf_1`, `top_noise_cures_1`, `part_hold_repair_1`, `top_texture_bus_1` to `_7`, `top_area_1` to `_3`,
`area_main_1` to `_5`) removed most of its hold cells and the texture bus's repair. The class rates of the clock tree
and repair cells were set from the first-pass layouts, so the check guards against a run that grows those classes,
not against the rates themselves.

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
- Mutant 105 of the ECO top's draw (a term of `u_part2`'s wake match stuck at 1), caught by the quiet-set part of
  the same-set test, which stands in both benches (`quiet_set_1`, `quiet_set_2`).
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
- Release 1.5 (`signoff_release_9`): the cell check's repair budget takes the texture bus's planned repeaters, and a
  clean `make signoff` exits 0 with both revisions signed off and every own check passing.
- Release 1.6 (`signoff_release_10`): the bench changes of runs `bench_reset_clear_1` and `quiet_set_2`, signed off in
  a clean `make signoff` with the same figures.
- The bench checks every ready and valid output at the first edge after every assertion of either reset, in every
  run, and the `axi_error` run clears ERROR against a new error whose capture loads at R-2, R-1 and R, failing when
  the measured latency misplaces it (`bench_reset_clear_1`).
- Release 1.7 (`signoff_release_11`): the bench's AXI4-Lite master turns a write channel's payload to its complement
  once the channel is taken, and the `csr` run fails with either write-channel load condition of `nds_csr` inverted
  (`lite_payload_1`), signed off in a clean `make signoff` with the same figures.
- CI step times: 710 s on an idle machine for commit 1e6b7a1 (`ci_timing_3`), against the 20-minute aim. Beside two
  top sign-off runs on an earlier machine CI took 20 min 10 s (`ci_timing_2`), and 21 min 0 s for commit c5ceda2
  beside its clean `make signoff` (`signoff_release_10`), and 900 s for commit dc1fa81 beside its own
  (`signoff_release_11`).
- The hand-off folders of both revisions (`make handoff`): GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC
  by mode, timing reports per mode and corner, and the partition pin order.

Open:

- The top's repair budget keeps the first-pass long-net rate for every group but the texture bus: the groups listed
  in the Specification (section Area targets) take no planned measure yet, and the clock tree class's rate also comes
  from the first-pass layouts. The repair class reads 0.78 of its budget, 3 points inside the check's 25% rule
  (`cell_budget_1`).
- The partition's routed repair still judges hold with the port budgets read at its stage start, which read its worst
  hold at FF 1.5 ps better than a fresh reading (+4.5 ps in sign-off). With a fresh reading there, the top laid out
  against the changed partition left 3,488 detailed-routing violations in the middle of the spine on M6, where the
  texture bus's band crosses it (`reset_gates_1`): the top's detailed routing there depends on small changes of
  placement.
- A shorter clock tree was wanted and not reached: the top's registers see a mean insertion of 429.9 ps at SS (461.7 ps in release 1.3, 440.6 ps in release 1.1). The
  partition's 228 ps behind its pin and about 220 ps to reach the four pins set a floor near 450 ps
  (`runs/nds_top_clock_2.rst`). The port-register window passes with this tree.
- Mutant survivors that no legal stimulus can show, each argued in the specification (section Verification): the
  partition's `node_q` bit 20, the top's fill-found flag of `u_part0` (the partition bench catches it) and the ECO
  count's increment bit 3. At a release the partition bench does not count, so the partition's control draw is
  caught 18 of 20 times there against 20 of 20 with it.
- One of the ECO's four count flops is on the clock leaf next to the arbiter's (its spare flop's own leaf), because
  moving it onto the arbiter's leaf broke hold at its scan input by 4.7 ps at FF (`runs/eco_1.rst`).
- The routed ECO netlist has had no bench run beyond sign-off's gate-level simulation.
- The locked cell limit of the sign-off configuration is 56,000 for the partition and 34,000 for the top, twice the
  estimates; it binds only as 1.5 times the synthesized size, which both levels meet.

## Using it

Tools the project needs: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the
synthesis tool, router, simulator and equivalence checker named in [tools/README.rst](tools/README.rst), and the
open tools Verilator, Yosys, OpenROAD, OpenSTA and KLayout. `make model` needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: model tests, function sign-off of both levels (bench and coverage, and mutants on the top), the idle check's bench run, synthesis, the partition through global placement with its floorplan check, the placed netlist against the RTL, and the early sign-off of both levels |
| `make signoff` | both revisions of both levels rebuilt to GDS, the whole sign-off of each, the ECO netlist's proof, then the project's own checks side by side and the hand-off folders (outside CI; 102 min 36 s for release 1.5 from an empty build, run `signoff_release_9`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a change that moves the figures |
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
| `signoff/` | sign-off configurations of both revisions and the locked limits |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, models and design review |
