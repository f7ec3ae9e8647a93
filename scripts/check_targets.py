#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

import cell_classes
from cell_classes import Unreadable, read_text

PERIOD_PS = 943.0
CELL_ESTIMATE = 129000
UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 1.0  # points, as in the floorplan check
CHANNEL_LIMIT_UM = 12.0
IR_PARTITION_PCT = 0.8
IR_TOP_PCT = 2.2
IR_TOTAL_PCT = 3.0
SLVT_LIMIT_PCT = 35.0
# Sign-off's clocks check bounds the registers on port paths at 5% of the period from their mean in ASAP7
# (its report reads "at most 0.04715" ns at 943 ps).
PORT_SKEW_LIMIT_PS = 0.05 * PERIOD_PS
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_(L|R|SL)$")


def report_figure(path, name):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    figures = report.get("figures", {})
    if name not in figures or figures[name] is None:
        raise Unreadable(f"{path}: no figure {name}")
    return float(figures[name])


# LEF SIZES
def lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
            elif name and len(words) >= 2 and words[0] == "CLASS":
                classes[name] = words[1].rstrip(";")
    if not sizes:
        raise Unreadable("no MACRO SIZE in " + ", ".join(paths))
    return sizes, classes


# DEF READING
def def_layout(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS")
    dbu = float(units.group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        location = (int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4)) if place else None
        components.append((match.group(1).replace("\\", ""), match.group(2), location))
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(components)} components parsed, {section.group(1)} declared")
    return dbu, rows, components


def is_logic(master):
    return not PHYSICAL_ONLY.match(master)


# TARGETS
def placed_cells(args):
    results = cell_classes.breakdown(args.flow, args.syn, args.platform, args.part_layout)
    verdict, lines = cell_classes.report(results)
    print("\n".join(lines))
    part = results["nds_part"]["placed"]
    top = results["nds_top"]["placed"]
    missed = [f"{level} {kind} {count} against {target:.0f}" for level, result in results.items()
              for kind, count, target, _, passed in result["rows"] if not passed]
    missed += [f"{level} {len(result['unmatched'])} cells in no class" for level, result in results.items()
               if result["unmatched"]]
    total = 4 * part + top
    if total > cell_classes.PLACED_TOTAL_LIMIT:
        verdict = False
        missed.append(f"all levels {total} against {cell_classes.PLACED_TOTAL_LIMIT}")
    text = (f"{total} placed cells (4 x {part} + {top}) beside the estimate of about {CELL_ESTIMATE}; "
            + (f"off budget: {'; '.join(missed)}" if missed else
               f"every class within its budget and every limit met"))
    return verdict, text


def partition_utilization(args, sizes, classes):
    dbu, rows, components = def_layout(args.floorplan_def)
    if not rows:
        raise Unreadable(f"{args.floorplan_def}: no ROW")
    site_width, site_height = sizes.get("asap7sc7p5t", (0.054, 0.27))
    left = min(int(row[1]) for row in rows) / dbu
    bottom = min(int(row[2]) for row in rows) / dbu
    right = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows) / dbu
    top = max(int(row[2]) for row in rows) / dbu + site_height
    core_area = (right - left) * (top - bottom)
    cells = 0.0
    macros = 0.0
    for name, master, _ in components:
        if master not in sizes:
            raise Unreadable(f"{args.floorplan_def}: no LEF size for {master} ({name})")
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            macros += width * height
        elif is_logic(master):
            cells += width * height
    utilization = 100.0 * (cells + macros) / core_area
    verdict = abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    return verdict, (f"{utilization:.2f}% at floorplan (cells {cells:.1f} um2, macros {macros:.1f} um2, "
                     f"core {core_area:.1f} um2), target {UTILIZATION_TARGET:g}% +/- {UTILIZATION_TOLERANCE:g}")


def partition_channels(args, sizes):
    _, _, components = def_layout(args.top_def)
    if "nds_part" not in sizes:
        raise Unreadable("no LEF size for nds_part")
    width, height = sizes["nds_part"]
    boxes = {}
    macros = []
    for name, master, location in components:
        if location is None:
            continue
        x, y, orient = location
        if master == "nds_part":
            turned = orient in ("E", "W", "FE", "FW")
            boxes[name] = (x, y, x + (height if turned else width), y + (width if turned else height))
        elif master in sizes and master.startswith("fakeram"):
            macro_width, macro_height = sizes[master]
            macros.append((x, y, x + macro_width, y + macro_height))
    missing = [name for name in PARTITIONS if name not in boxes]
    if missing:
        raise Unreadable(f"{args.top_def}: no placed {', '.join(missing)}")
    plain = []
    spines = []
    for first in range(len(PARTITIONS)):
        for second in range(first + 1, len(PARTITIONS)):
            a = boxes[PARTITIONS[first]]
            b = boxes[PARTITIONS[second]]
            x_gap = max(b[0] - a[2], a[0] - b[2])
            y_gap = max(b[1] - a[3], a[1] - b[3])
            if x_gap > 0 and y_gap < 0:
                gap = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
                width_um = x_gap
            elif y_gap > 0 and x_gap < 0:
                gap = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
                width_um = y_gap
            else:
                continue
            label = f"{PARTITIONS[first]}-{PARTITIONS[second]} {width_um:.3f} um"
            holds_macro = any(m[0] < gap[2] and m[2] > gap[0] and m[1] < gap[3] and m[3] > gap[1] for m in macros)
            (spines if holds_macro else plain).append((width_um, label))
    if not plain:
        raise Unreadable(f"{args.top_def}: no plain channel found between the partitions")
    widest = max(width_um for width_um, _ in plain)
    verdict = widest <= CHANNEL_LIMIT_UM
    text = f"widest plain channel {widest:.3f} um, limit {CHANNEL_LIMIT_UM:g} um ({'; '.join(label for _, label in plain)})"
    if spines:
        text += f"; with macros, not plain: {'; '.join(label for _, label in spines)}"
    return verdict, text


def ir_drop(args):
    part = report_figure(args.part_report, "ir_drop_pct")
    top = report_figure(args.top_report, "ir_drop_pct")
    total = part + top
    verdict = part <= IR_PARTITION_PCT and top <= IR_TOP_PCT and total <= IR_TOTAL_PCT
    return verdict, (f"partition {part:.3f}% (limit {IR_PARTITION_PCT:g}), top {top:.3f}% (limit {IR_TOP_PCT:g}), "
                     f"sum {total:.3f}% (limit {IR_TOTAL_PCT:g})")


def slvt_counts(path):
    counts = {"SL": 0, "L": 0, "R": 0}
    pattern = re.compile(r"^\s*(\w+)_ASAP7_75t_(SL|L|R)\s+\S+\s*\(", re.M)
    for master, flavour in pattern.findall(read_text(path)):
        if PHYSICAL_ONLY.match(f"{master}_ASAP7_75t_{flavour}"):
            continue
        counts[flavour] += 1
    if not sum(counts.values()):
        raise Unreadable(f"{path}: no standard cell found")
    return counts


def slvt_share(args):
    shares = []
    tool_shares = []
    for path in (args.part_netlist, args.top_netlist):
        result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "slvt_share.py"), path],
                                capture_output=True, text=True)
        match = re.search(r"SLVT (PASS|FAIL): ([\d.]+)% of cells", result.stdout)
        if not match:
            raise Unreadable(f"slvt_share.py {path}: {result.stdout.strip() or result.stderr.strip()}")
        tool_shares.append(float(match.group(2)))
        shares.append(slvt_counts(path))
    part, top = shares
    slvt = 4 * part["SL"] + top["SL"]
    total = 4 * sum(part.values()) + sum(top.values())
    combined = 100.0 * slvt / total
    part_share = 100.0 * part["SL"] / sum(part.values())
    top_share = 100.0 * top["SL"] / sum(top.values())
    worst = max(combined, part_share, top_share, *tool_shares)
    verdict = worst <= SLVT_LIMIT_PCT
    return verdict, (f"{combined:.1f}% of logic cells over all levels (partition {part_share:.1f}%, top {top_share:.1f}%; "
                     f"with fill and taps, partition {tool_shares[0]:.1f}%, top {tool_shares[1]:.1f}%), "
                     f"limit {SLVT_LIMIT_PCT:g}%")


def port_clocks(args, corner):
    """Sign-off's port window across the boundary: the registers at both ends of every path through a partition
    pin, grouped by level, each within the limit of the mean latency of all of them."""
    path = os.path.join(args.flat_dir, f"flat_port_registers_{corner}.txt")
    groups = {name: {} for name in ["top"] + PARTITIONS}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        try:
            if len(words) != 4 or words[0] not in groups:
                raise ValueError
            groups[words[0]][words[1]] = float(words[2])
        except ValueError:
            raise Unreadable(f"{path} line {number}: unparsed '{line[:80]}'")
    empty = [name for name, registers in groups.items() if not registers]
    if empty:
        return False, f"{corner}: no port register in {', '.join(empty)}"
    latencies = {register: latency for registers in groups.values() for register, latency in registers.items()}
    mean = sum(latencies.values()) / len(latencies)
    farthest = max(latencies, key=lambda register: abs(latencies[register] - mean))
    offset = latencies[farthest] - mean
    for name, registers in groups.items():
        group_mean = sum(registers.values()) / len(registers)
        extreme = max(registers, key=lambda register: abs(registers[register] - mean))
        print(f"PORTS {corner} {name:7} {len(registers):5d} registers, mean {group_mean:6.1f} ps "
              f"({group_mean - mean:+.1f}), {min(registers.values()):.1f} to {max(registers.values()):.1f} ps, "
              f"farthest {registers[extreme] - mean:+.1f} ps ({extreme})")
    path = os.path.join(args.flat_dir, f"flat_register_mean_{corner}.txt")
    words = read_text(path).split()
    try:
        register_count, register_mean = int(words[0]), float(words[1])
    except (IndexError, ValueError):
        raise Unreadable(f"{path}: unparsed")
    print(f"PORTS {corner} all {register_count} registers at a mean of {register_mean:.1f} ps, port registers "
          f"{min(latencies.values()) - register_mean:+.1f} to {max(latencies.values()) - register_mean:+.1f} ps from it")
    verdict = abs(offset) <= PORT_SKEW_LIMIT_PS
    counts = ", ".join(f"{name} {len(registers)}" for name, registers in groups.items())
    return verdict, (f"{corner}: farthest register {offset:+.1f} ps from the mean of {mean:.1f} ps ({farthest}), "
                     f"limit {PORT_SKEW_LIMIT_PS:g} ps; {len(latencies)} registers ({counts})")


def main():
    parser = argparse.ArgumentParser(description="Layout targets across both levels that sign-off does not measure")
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--syn", default="build/syn")
    parser.add_argument("--flat-dir", default="build/targets")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    # The ECO revision: the partition's layout folder and both levels' sign-off runs by their own names.
    parser.add_argument("--part-layout", default="nds_part")
    parser.add_argument("--part-run", default="nds_part")
    parser.add_argument("--top-run", default="nds_top")
    args = parser.parse_args()
    args.part_report = os.path.join(args.signoff, args.part_run, "report.json")
    args.top_report = os.path.join(args.signoff, args.top_run, "report.json")
    args.top_def = os.path.join(args.flow, "nds_top", "final.def")
    args.floorplan_def = os.path.join(args.flow, "nds_part", "floorplan.def")
    args.part_netlist = os.path.join(args.flow, args.part_layout, "final.v")
    args.top_netlist = os.path.join(args.flow, "nds_top", "final.v")
    lefs = cell_classes.lef_paths(args.platform, args.flow, args.part_layout)

    try:
        sizes, classes = lef_sizes(lefs)
    except Unreadable as error:
        sizes, classes = {}, {}
        lef_error = str(error)
    else:
        lef_error = None

    targets = [
        ("cells", lambda: placed_cells(args)),
        ("utilization", lambda: partition_utilization(args, sizes, classes)),
        ("channels", lambda: partition_channels(args, sizes)),
        ("ir_drop", lambda: ir_drop(args)),
        ("slvt", lambda: slvt_share(args)),
        ("port_clock_slow", lambda: port_clocks(args, "slow")),
        ("port_clock_fast", lambda: port_clocks(args, "fast")),
    ]
    passed = 0
    failed = 0
    for name, measure in targets:
        try:
            if lef_error and name in ("utilization", "channels"):
                raise Unreadable(lef_error)
            verdict, text = measure()
        except Unreadable as error:
            verdict, text = False, f"cannot read: {error}"
        print(f"TARGET {name} {'PASS' if verdict else 'FAIL'}: {text}")
        if verdict:
            passed += 1
        else:
            failed += 1
    print(f"targets: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
