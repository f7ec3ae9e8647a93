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

The design is **not signed off**, though every level's sign-off run passes. `make signoff` rebuilt both levels from
a clean checkout (commit fa4a19b, run `signoff_release_1`) to GDS, and the whole sign-off run of each level gave
SIGNOFF PASS, in both modes and at every corner, the top's run reading the partition's views and GDS. Two of the
project's own target checks still miss: the port-register window across the partition boundary and the placed-cell
count (both in `signoff/pending`). In the clean checkout the lock check had no locked folder to compare with and
reported N/A; in the working checkout it passes. The RTL is frozen at commit 35c7e53, and the ECO revision is not
started. `make ci` passed all seven steps in a fresh clone with an empty home folder on commit 1f66b53, in 13
minutes. Figures come from `signoff_release_1` unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at SS, functional | >= 0 at 943 ps | partition +28.8 ps, top +62.8 ps | `signoff_release_1` |
| Hold slack at FF, functional | >= 0 | partition +4.9 ps, top +8.3 ps | `signoff_release_1` |
| Setup and hold, shift (100 MHz) | >= 0 | partition +6.22 ns and +4.9 ps, top +4.24 ns and +8.3 ps | `signoff_release_1` |
| Flat timing across the levels | >= 0 | functional setup +29.4 ps at SS, hold +4.9 ps at FF; shift setup +4.22 ns at SS, hold +4.9 ps at FF | `signoff_release_1` (`make targets`) |
| Hit reads per 1,000 cycles, four ports | >= 4,000 | 4,000 | bench `workload` |
| Hit latency | <= 5 cycles | 4 | bench `workload` |
| Fill-to-wake latency | <= 12 cycles at two children per cycle | 12 | bench `fill_stream` |
| Cells per partition | about 28,000 | 31,278 synthesized, 37,660 placed | `signoff_release_1` |
| Cells in the top | about 17,000 | 15,951 synthesized, 37,007 placed | `signoff_release_1` |
| Placed cells, all levels | about 129,000 | 187,647 (4 x 37,660 + 37,007), open | `signoff_release_1` (`make targets`) |
| SLVT share | <= 35% of cells | 7.4% of logic cells over all levels | `make targets` |
| Partition outline | 52% at the floorplan | 176.256 um x 155.52 um (288 row pairs), 52.0% at the floorplan | `make targets` |
| Top outline | channels of at most 12 um | 365.04 um x 419.04 um, 8.232 um between the partitions of a row | `make targets` |
| Static IR drop | 0.8% partition, 2.2% top, 3% together | partition 0.48%, top 1.55%, 2.04% together | `signoff_release_1` |
| Port registers across the partition boundary | within 47.15 ps of their mean | +91.8 ps at SS, -54.8 ps at FF, open | `signoff_release_1` (`make targets`) |
| Scan chains, shift simulation | every chain shifts | 104 of 104 at the top, 24 of 24 in the partition, at most 504 flops a chain | `signoff_release_1` (`make scan-sim`) |
| Control outputs after reset, four-state | none unknown | none in 400 cycles | `make xcheck` |
| Power at the workload (TT) | none | partition 48.8 mW, top 245.4 mW with the partitions' macros | `signoff_release_1` |
| Line and branch coverage | >= 90% | partition 99.2% and 98.9%, top 99.3% and 98.5% | `signoff_release_1` |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 29 of 30 and 18 of 20, top 30 of 30 and 19 of 20 | `signoff_release_1` |
| Macro inputs, hold at FF | no hold buffer per input | +27.5 ps with none (macros clocked 56 ps early) | flow final stage of the partition |

## Closed and open

Closed:

- Specification, interface, integration notes, model notes and the design review table (`doc/`).
- Reference model of the block format and FP18 rounding, with 2048 generated vectors; Murphi models of the protocol
  and of the partition pipeline, each rule variant of the plan shown failing (`make model`, outside CI).
- Full-size RTL of both levels, frozen at commit 35c7e53 (Specification, section RTL freeze). `CHILDREN_PER_CYCLE`
  is 2, which comes nearest the 28,000-cell plan (31,278 cells against 34,077 at 3).
- Self-checking top-level testbench: all twelve runs pass; coverage and mutants pass at both levels, and CI checks
  coverage at both.
- Both levels from synthesis to GDS with scan, clock trees, power grids and routing, and their hand-off views
  (`make handoff`).
- A whole sign-off run of each level with SIGNOFF PASS, from a clean checkout (`make signoff`).
- The project's own checks: the scan shift simulation through every chain (`make scan-sim`), the four-state check
  (`make xcheck`), flat timing in both modes at both corners, and the SLVT share, outlines, channels, IR split and
  fill-to-wake latency (`make targets`).

Open (each with its figure in `signoff/pending` where a check measures it):

- Port registers across the partition boundary: +91.8 ps at SS and -54.8 ps at FF against 47.15 ps. The top's tree aims each partition's
  clock pin from the flow's estimate at the slow corner, the top's tree changes more between the corners than the
  partition's, and `u_part1`'s pin is 45 ps later than aimed (`runs/targets_2.rst`).
- Placed cells over all levels: 187,647 against about 129,000. The unpackers (about 17,000 cells each), the
  hold cells (about 1,800 a partition and 3,100 in the top) and the top's port buffers (about 4,500) make up the difference.
- Mutant survivors, each read from the RTL and the bench and not proved: in the partition's draw, 8 (`node_q` bit 20
  inverted after the beat-0 load, which beat 1 sets right in every legal stream) and 93 and 109 (the fill-found
  flags stuck at 1, which change only a fill that matches no decoding entry, and the top sends none); in the
  top's draw, the same fill-found flag.
- The F1 idle fix of the design review is not shown by a top-level run (the top waits four cycles after the hold).
- The testbench ends with exit status 0 when it prints BENCH FAIL, so only its printed verdict counts.
- The functional ECO (revised arbiter rule) and its second revision are not started.

## Using it

Tools the project needs: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the
synthesis tool, router, simulator and equivalence checker named in [tools/README.rst](tools/README.rst), and the
open tools Verilator, Yosys, OpenROAD and KLayout. `make model` needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: model tests, function sign-off of both levels (bench and coverage, and mutants on the top), synthesis, the partition through global placement with its floorplan check, the placed netlist against the RTL, and the early sign-off of both levels |
| `make signoff` | both levels rebuilt to GDS, the whole sign-off of each level, then the project's own checks (about three hours, outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a change that moves the figures |
| `make synth` | synthesis of both levels and the SLVT check |
| `make flow-part` | the partition from synthesis to GDS and its views |
| `make flow-top` | the top from synthesis to GDS, on the partition's views |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff/` |
| `make model` | both Murphi models (about 15 minutes) |
| `make xcheck` | the four-state check that no control output is unknown after reset |
| `make scan-sim` | the scan shift simulation through every chain of both routed levels |
| `make targets` | flat timing across the levels in both modes and the targets that sign-off does not measure |
| `make sim RUN="+test=merge"` | one bench run by hand |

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
