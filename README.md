# Coquina-NDS

Coquina-NDS is the compressed-node streamer of one GPU ray-tracing core, implemented from RTL to GDS in ASAP7 at
1.06 GHz (943 ps at SS, 0.63 V, 100 C). It feeds the core's four traversal units with decoded bounding-volume nodes.
Each unit reads 768-bit nodes from its own partition (`nds_part`, placed four times), which holds a two-way
decoded-node cache, a 16-entry pending table and an unpacker that expands 64-byte compressed blocks into
outward-rounded FP18 boxes. The top (`nds_top`) holds the shared compressed-line cache, the fill tracker that
merges misses, the AXI4 read master, the fill bus, the AXI4-Lite registers and the 528-bit texture pass-through.
There are 37 SRAM macros in all.

![The partition nds_part after routing, signal wires shown](doc/images/nds_part_routed.png)

The picture is the routed partition (`make doc/images/nds_part_routed.png`): the six 64x256 data macros in two
columns at the west, the two tag macros at the north end of the channel between them, the response queue along
the north edge under the reader pins, and the unpacker to the east.

## Status

The design is **not signed off**. Both levels reach GDS. The partition is signed off: its whole sign-off run
gives SIGNOFF PASS. The top's whole run fails on four items (structure, crossings, electrical and levels) and
passes the other 25, DRC and LVS among them. Figures come from the partition's sign-off run `part_full3` and the top's run `top_full`, both on the
layouts of commit 0c4f8eb, unless a row names another run. RTL freeze is not declared. `make ci` passed all seven
steps in a fresh clone with an empty home folder on commit 201960b, in about 15 minutes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at SS, functional | >= 0 at 943 ps | partition +28.8 ps, top +62.5 ps | `part_full3`, `top_full` |
| Hold slack at FF, functional | >= 0 | partition +4.9 ps, top +9.9 ps | `part_full3`, `top_full` |
| Hit reads per 1,000 cycles, four ports | >= 4,000 | 4,000 | bench `workload` |
| Hit latency | <= 5 cycles | 4 | bench `workload` |
| Fill-to-wake latency | <= 12 cycles at two children per cycle | 12 | bench `fill_stream` |
| Cells per partition | about 28,000 | 31,278 synthesized, 37,660 placed | `part_full3` |
| Cells in the top | about 17,000 | 15,758 synthesized, 37,441 placed (with 5,396 hold cells and 4,509 port buffers) | synthesis; flow final stage of the top |
| Placed cells, all levels | about 129,000 | 188,081 (4 x 37,660 + 37,441), open | `part_full3`; flow final stage of the top |
| SLVT share | <= 35% of cells | 5.6% partition, 0.9% top (synthesis) | `make slvt` |
| Partition outline | 52% at the floorplan | 176.256 um x 155.52 um (288 row pairs), 52.0% at the floorplan, 57.0% after routing | `part_full3`; `make targets` |
| Top outline | channels of at most 12 um | 365.04 um x 419.04 um, 8.2 um between the partitions of a row | `top_full`; `make targets` |
| Static IR drop | 0.8% partition, 2.2% top | partition 0.48%, top 1.53%, 2.01% together against 3% | `part_full3`, `top_full` |
| Power at the workload (TT) | none | 48.8 mW a partition; 50.8 mW in the top's own run | `part_full3`, `top_full` |
| Line and branch coverage | >= 90% | 99.2% and 98.9% | `part_full3` |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 26 of 30 and 18 of 20; top 30 of 30 and 19 of 20 | `part_full3`; top: function run of commit ad55647 |
| Macro inputs, hold at FF | no hold buffer per input | +27.5 ps with none (macros clocked 56 ps early) | flow final stage of the partition |

## Closed and open

Closed:

- Specification, interface, integration notes, model notes and the design review table (`doc/`).
- Reference model of the block format and FP18 rounding, with 2048 generated vectors; Murphi models of the protocol
  and of the partition pipeline, each rule variant of the plan shown failing (`make model`, outside CI).
- Full-size RTL of both levels. `CHILDREN_PER_CYCLE` is 2, which comes nearest the 28,000-cell plan (31,278 cells
  against 34,077 at 3).
- Self-checking top-level testbench: all twelve runs pass; coverage and mutants pass at both levels.
- The partition: floorplan, power grid, scan, clock tree with the macro clock advance, routing, GDS, LEF and one
  Liberty view a corner, and a whole sign-off run that passes every check.
- The top: placement, clock tree, routing and GDS with positive setup and hold.
- The four-state check that no control output is unknown after reset (`make xcheck`), the partition's scan shift
  simulation (`make scan-sim`), the SLVT share, the channel widths and the partition utilization at the floorplan
  (`make targets`).

Open (each with its figure in `signoff/pending`):

- Top, structure: `scan_out[95:0]` are tied low in the top's RTL, so the partitions' chains do not reach the top's
  pins (96 of 104 chains fail the scan shift simulation). The RTL fix overflowed global routing and is recorded in
  `runs/nds_top_scan_out_1.rst`; the committed RTL keeps the tie-off.
- Top, crossings: the asynchronous assertion of `rst_n` reaches the partitions' `rst_n` pins and the top's
  synchronously reset registers through the synchronizer's output, which sign-off's reset scheme does not accept;
  the planned fix is a plain register after each synchronizer. The scan-data crossing into the partitions is now
  listed with its reason.
- Top, electrical: `rd2_req_ready` has no port buffer at the top.
- Top, levels: the check found no whole run of the partition in sign-off's default folder for this GDS; the passing
  run `part_full3` was written to a folder of its own.
- Flat timing across the levels: hold at FF -27.6 ps, all from the top's `scan_in` ports into the partitions' scan
  flops (`make flat-timing`); port-register skew across the boundary -74.2 ps at SS (`make targets`).
- Placed cells over all levels: 188,081 against about 129,000.
- `evt_replay` of each partition is read by no counter at the top.
- Two rounding mutants of the unpacker are reached by no decode vector.
- RTL freeze is not declared.
- The functional ECO (revised arbiter rule) and its second revision are not started.

## Using it

Tools the project needs: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the
synthesis tool, router, simulator and equivalence checker named in [tools/README.rst](tools/README.rst), and the
open tools Verilator, Yosys, OpenROAD and KLayout. `make model` needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: model tests, function sign-off of both levels (bench, and coverage and mutants on the top), synthesis, the partition through global placement with its floorplan check, the placed netlist against the RTL, and the early sign-off of both levels |
| `make synth` | synthesis of both levels and the SLVT check |
| `make flow-part` | the partition from synthesis to GDS and its hand-off views |
| `make flow-top` | the top from synthesis to GDS, on the partition's views |
| `make model` | both Murphi models (about 15 minutes) |
| `make xcheck` | the four-state check that no control output is unknown after reset |
| `make scan-sim` | the scan shift simulation through every chain of both routed levels |
| `make targets` | flat timing across the levels and the targets that sign-off does not measure |
| `make sim RUN="+test=merge"` | one bench run by hand |

`signoff run signoff/nds_part.toml` and then `signoff run signoff/nds_top.toml` give the sign-off verdicts; a
whole run takes about 35 minutes a level.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench, the four-state check and the macro models |
| `model/` | the Python reference models and the Murphi models |
| `tests/cases/` | generated decode vectors and their generator |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts by block and stage |
| `tools/` | everything that names a particular EDA tool |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, models and design review |
