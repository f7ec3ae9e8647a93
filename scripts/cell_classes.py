#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

# BUDGET RULES
# Each class must come within this share of its budget.
TOLERANCE = 0.25
# Ports that never switch in the functional mode get no port buffer.
CONSTANT_PORTS = {"clk", "scan_en", "test_mode"}
# The top also sends every output through a buffer of its own.
OUTPUT_PORT_BUFFERS = {"nds_part": False, "nds_top": True}
END_CAPS_PER_ROW = 2
# A tap every 25 um in every other row.
TAP_PITCH_UM = 50.0
# The placement's repair splits a tie cell that holds too many pins.
CONSTANT_PINS_PER_TIE = 2
# Eight flops, 32 gates and their 10 tie cells in the partition's ECO region.
SPARE_CELLS = {"nds_part": 50, "nds_top": 0}
# Clusters of at most 20 sinks within 40 um, and the levels above them.
SINKS_PER_TREE_BUFFER = 12
# A scan flop's SI is fed from the next flop in the row, so some hops are shorter than the hold time.
HOLD_PER_SCAN_HOP = 0.2
# An input with no minimum delay, captured by a register clocked later than the mean that the SDC counts from.
HOLD_PER_REGISTERED_INPUT = 3.5
# A bit that passes straight between a port and a partition pin at the top.
HOLD_PER_PASSED_BIT = 0.3
REPAIR_PER_LOGIC_CELL = 0.08
# Nets longer than LONG_NET_UM (half perimeter over their placed pins) get a repeater every REPEATER_PITCH_UM.
# The texture bus is left out of that term, because its repeaters are planned: two a bit cross the spine.
LONG_NET_UM = 100.0
REPEATER_PITCH_UM = 40.0
TEXTURE_PLANNED_REPEATERS_PER_BIT = 2

# AREA TARGETS
# Fixed limits, derived in the specification's Area section from the causes of each class, not from a layout.
# The ECO revision's partition is held to the base partition's limits.
HOLD_LIMIT = {"nds_part": 800, "nds_top": 1200}
PLACED_LIMIT = {"nds_part": 35500, "nds_top": 31000}
PLACED_TOTAL_LIMIT = 173000
TEXTURE_BITS = 528
TEXTURE_REPEATERS_PER_BIT = 3
TEXTURE_LAUNCH = re.compile(r"^u_tex_west\.data_out\[(\d+)\]")
TEXTURE_CAPTURE = re.compile(r"^u_tex_east\.data_out\[(\d+)\]")

CLASSES = ["synthesized logic", "port buffers", "taps and end caps", "tie cells", "spare cells", "clock tree",
           "hold cells", "repair cells"]
# The ECO revision's partition adds one class: the cells that its patch placed under names that neither the frozen
# netlist nor the base revision's layout holds (new gates, and the added registers on the spare flops they took).
# Its budget is the patch's own size, gates and registers, as found from the two netlists before any spare is used.
ECO_CLASS = "ECO patch cells"
PATCH_SIZE = re.compile(r"^patch: (\d+) cells, (\d+) registers", re.M)
UNCOUNTED = ["fill", "macros"]

FILL_MASTER = re.compile(r"^FILLER(xp5)?_ASAP7_75t_(L|R|SL)$")
TAP_MASTER = re.compile(r"^TAPCELL_ASAP7_75t_(L|R|SL)$")
TIE_MASTER = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_(L|R|SL)$")
TAP_NAME = re.compile(r"^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_\w+$")
SPARE_NAME = re.compile(r"^spare_(flop|gate|tie)_\d+$")
TREE_NAME = re.compile(r"^(clkbuf_\w+|macro_clock_leaf_\d+|macro_clock_trunk|(\w+)_clock_buffer)$")
PORT_NAME = re.compile(r"^port_buffer(\d+|_out_\d+)$")
HOLD_NAME = re.compile(r"^hold\d+$")
# The texture bus's repeaters are placed by the layout script in place of the repair's long-wire buffers.
REPAIR_NAME = re.compile(r"^(rebuffer|split|clone|load_slew|wire|max_length|remap|texture_repeater)\d+$")
REGISTER_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP_MASTER = re.compile(r"^DFFHQNx\d_ASAP7_75t_(L|R|SL)$")
PASS_MASTER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_(L|R|SL)$")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


def bit_name(name):
    return re.sub(r"\[\d+\]$", "", name)


# LEF
def read_lefs(paths):
    """Size, class and pins (direction and the middle of the first shape) of every LEF macro."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                master = {"size": None, "class": None, "pins": {}}
                masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and len(words) >= 2 and pin is None:
                master["class"] = words[1]
            elif words[0] == "PIN" and len(words) >= 2:
                pin = {"direction": None, "point": None}
                master["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "RECT" and pin is not None and pin["point"] is None and len(words) >= 5:
                pin["point"] = ((float(words[1]) + float(words[3])) / 2, (float(words[2]) + float(words[4])) / 2)
            elif words[0] == "END" and len(words) >= 2:
                pin = None
    if not masters:
        raise Unreadable("no MACRO in " + ", ".join(paths))
    return masters


# FROZEN NETLIST
def read_netlist(path, masters):
    """Ports and instances of a flat structural netlist. Every statement must be one that is understood."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise Unreadable(f"{path}: no module header")
    ports = {}
    instances = {}
    for statement in text[header.end():].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output"):
            match = re.fullmatch(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement, re.S)
            if not match:
                raise Unreadable(f"{path}: unparsed port '{statement[:80]}'")
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{index}]"] = direction
        elif words[0] == "wire":
            continue
        elif words[0] == "endmodule":
            if len(words) > 1:
                raise Unreadable(f"{path}: a second module follows ({words[1]})")
        else:
            match = re.fullmatch(r"(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)", statement, re.S)
            if not match or match.group(1) not in masters:
                raise Unreadable(f"{path}: unparsed statement '{statement[:80]}'")
            master, name, body = match.groups()
            pins = {}
            for connection in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", body):
                net = re.sub(r"\s+", "", plain(connection.group(2)))
                if net.startswith("{"):
                    items = net[1:-1].split(",")
                    for index, item in enumerate(items):
                        pins[f"{connection.group(1)}[{len(items) - 1 - index}]"] = item
                elif net:
                    pins[connection.group(1)] = net
            instances[plain(name)] = (master, pins)
    if not instances or not ports:
        raise Unreadable(f"{path}: no instance or no port")
    return ports, instances


def pin_direction(masters, master, pin):
    pins = masters[master]["pins"]
    entry = pins.get(pin) or pins.get(bit_name(pin))
    if entry is None or entry["direction"] is None:
        raise Unreadable(f"no direction of pin {pin} of {master}")
    return entry["direction"]


# LAYOUT
def read_layout(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS")
    dbu = float(units.group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise Unreadable(f"{path}: no ROW")
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    components = {}
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            raise Unreadable(f"{path}: unparsed component '{entry.strip()[:80]}'")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        location = (int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4)) if place else None
        components[plain(match.group(1))] = (match.group(2), location)
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(components)} components parsed, {section.group(1)} declared")
    pins = {}
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no PINS section")
    for entry in section.group(2).split(";"):
        name = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and place:
            pins[plain(name.group(1))] = (int(place.group(2)) / dbu, int(place.group(3)) / dbu)
    row_length = sum(int(row[2]) * int(row[4]) for row in rows) / dbu
    return {"rows": len(rows), "row_length": row_length, "components": components, "pins": pins}


def block_pin_point(masters, master, location, pin):
    entry = masters[master]["pins"].get(pin)
    if entry is None or entry["point"] is None:
        raise Unreadable(f"no shape of pin {pin} of {master}")
    x, y = entry["point"]
    width, height = masters[master]["size"]
    left, bottom, orient = location
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("FS", "S"):
        y = height - y
    if orient not in ("N", "FN", "FS", "S"):
        raise Unreadable(f"block placed in orientation {orient}")
    return left + x, bottom + y


# BUDGETS
def budgets(level, masters, ports, instances, layout):
    blocks = {name for name, (master, _) in instances.items() if masters[master]["class"] == "BLOCK"}
    loads = {}
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin_direction(masters, master, pin) == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    logic = sum(1 for name, (master, _) in instances.items()
                if name not in blocks and not TIE_MASTER.match(master))
    constant_pins = sum(len(loads.get(net, [])) for master, pins in instances.values() if TIE_MASTER.match(master)
                        for net in pins.values())

    switching = [port for port in ports if bit_name(port) not in CONSTANT_PORTS]
    inputs = [port for port in switching if ports[port] == "input"]
    outputs = [port for port in switching if ports[port] == "output"]
    buffered = 0
    if OUTPUT_PORT_BUFFERS[level]:
        for port in outputs:
            others = loads.get(port, []) + ([drivers[port]] if port in drivers else [])
            if len(others) != 1 or not instances[others[0][0]][0].startswith("BUF"):
                buffered += 1
    port_buffers = len(inputs) + buffered

    sinks = 0
    for name, (master, pins) in instances.items():
        if "CLK" in pins and (REGISTER_MASTER.match(master) or master.startswith("ICG")):
            sinks += 1
        elif name in blocks and ("clk" in pins):
            sinks += 1

    def reaches_register(net, depth=0):
        for name, pin in loads.get(net, []):
            master = instances[name][0]
            if REGISTER_MASTER.match(master) and pin == "D":
                return True
            if PASS_MASTER.match(master) and depth < 8:
                output = [other for other in instances[name][1] if pin_direction(masters, master, other) == "OUTPUT"]
                if output and reaches_register(instances[name][1][output[0]], depth + 1):
                    return True
        return False

    scan_hops = sum(1 for master, _ in instances.values() if SCAN_FLOP_MASTER.match(master))
    registered_inputs = sum(1 for port in inputs if reaches_register(port))
    passed = sum(1 for port in switching if any(name in blocks for name, _ in loads.get(port, []))
                 or (port in drivers and drivers[port][0] in blocks))

    # Long nets, measured over the cells that are still placed, the pins and the partitions' pins
    components = layout["components"]
    long_repeaters = 0
    long_nets = 0
    clock_nets = {net for master, pins in instances.values() for pin, net in pins.items() if pin in ("CLK", "clk")}
    nets = {}
    for name, (master, pins) in instances.items():
        if name not in components or components[name][1] is None:
            continue
        for pin, net in pins.items():
            if name in blocks:
                if masters[master]["pins"].get(pin) is None:
                    continue
                point = block_pin_point(masters, components[name][0], components[name][1], pin)
            else:
                point = components[name][1][:2]
            nets.setdefault(net, []).append(point)
    for port, point in layout["pins"].items():
        if port in nets:
            nets[port].append(point)
    bus_nets = texture_nets(masters, instances) if level == "nds_top" else set()
    for net, points in nets.items():
        if net in clock_nets or net in bus_nets or len(points) < 2:
            continue
        length = max(x for x, _ in points) - min(x for x, _ in points) + \
            max(y for _, y in points) - min(y for _, y in points)
        if length > LONG_NET_UM:
            long_nets += 1
            long_repeaters += int(length // REPEATER_PITCH_UM)

    figures = {
        "logic": logic, "constant pins": constant_pins, "switching inputs": len(inputs),
        "outputs without a buffer": buffered, "rows": layout["rows"], "row length": layout["row_length"],
        "clock sinks": sinks, "scan hops": scan_hops, "registered inputs": registered_inputs,
        "passed bits": passed, "long nets": long_nets, "long-net repeaters": long_repeaters,
        "macros": len(blocks),
    }
    planned = 0
    if bus_nets:
        planned = TEXTURE_PLANNED_REPEATERS_PER_BIT * TEXTURE_BITS
        figures["texture bus nets"] = len(bus_nets)
        figures["planned texture repeaters"] = planned
    budget = {
        "synthesized logic": logic,
        "port buffers": port_buffers,
        "taps and end caps": END_CAPS_PER_ROW * layout["rows"] + layout["row_length"] / TAP_PITCH_UM,
        "tie cells": constant_pins / CONSTANT_PINS_PER_TIE,
        "spare cells": SPARE_CELLS[level],
        "clock tree": sinks / SINKS_PER_TREE_BUFFER,
        "hold cells": HOLD_PER_SCAN_HOP * scan_hops + HOLD_PER_REGISTERED_INPUT * registered_inputs
        + HOLD_PER_PASSED_BIT * passed,
        "repair cells": REPAIR_PER_LOGIC_CELL * logic + long_repeaters + planned,
        "macros": len(blocks),
    }
    return budget, figures


def read_patch_size(path):
    """Gates and registers of the ECO patch, from the patch report's summary line."""
    match = PATCH_SIZE.search(read_text(path))
    if not match:
        raise Unreadable(f"{path}: no 'patch: N cells, M registers' line")
    return int(match.group(1)) + int(match.group(2))


# CLASSES
def classify(masters, instances, layout, base_components=None):
    components = layout["components"]
    blocks = {name for name, (master, _) in instances.items() if masters[master]["class"] == "BLOCK"}
    counts = {name: 0 for name in CLASSES + UNCOUNTED + ([ECO_CLASS] if base_components is not None else [])}
    unmatched = []
    for name, (master, _) in components.items():
        tree = TREE_NAME.match(name)
        if FILL_MASTER.match(master):
            kind = "fill"
        elif name in blocks:
            kind = "macros"
        elif TAP_MASTER.match(master):
            kind = "taps and end caps" if TAP_NAME.match(name) else None
        elif SPARE_NAME.match(name):
            kind = "spare cells"
        elif tree and (tree.group(2) is None or tree.group(2) in blocks):
            kind = "clock tree"
        elif PORT_NAME.match(name):
            kind = "port buffers"
        elif HOLD_NAME.match(name):
            kind = "hold cells"
        elif REPAIR_NAME.match(name):
            kind = "repair cells"
        elif TIE_MASTER.match(master):
            kind = "tie cells"
        elif name in instances:
            kind = "synthesized logic"
        elif base_components is not None and name not in base_components:
            kind = ECO_CLASS
        else:
            kind = None
        if kind is None:
            unmatched.append(f"{name} ({master})")
        else:
            counts[kind] += 1
    return counts, unmatched


# TEXTURE BUS
def texture_bits(masters, instances, path):
    """Each stage-2 register's D followed back through cells of one input to the stage-1 register of the same bit.
    Gives, bit by bit, the nets on the way and the cells passed."""
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin_direction(masters, master, pin) == "OUTPUT":
                drivers[net] = name
    bits = {}
    for name, (master, pins) in instances.items():
        capture = TEXTURE_CAPTURE.match(name)
        if not capture or not REGISTER_MASTER.match(master):
            continue
        bit = int(capture.group(1))
        net = pins.get("D")
        nets = []
        cells = []
        for _ in range(64):
            nets.append(net)
            driver = drivers.get(net)
            if driver is None:
                raise Unreadable(f"{path}: texture bit {bit}: no driver of {net}")
            driver_master, driver_pins = instances[driver]
            launch = TEXTURE_LAUNCH.match(driver)
            if launch and REGISTER_MASTER.match(driver_master):
                if int(launch.group(1)) != bit:
                    raise Unreadable(f"{path}: texture bit {bit} comes from {driver}")
                break
            inputs = [pin for pin in driver_pins if pin_direction(masters, driver_master, pin) == "INPUT"]
            if len(inputs) != 1:
                raise Unreadable(f"{path}: texture bit {bit} passes {driver} ({driver_master})")
            cells.append(driver)
            net = driver_pins[inputs[0]]
        else:
            raise Unreadable(f"{path}: texture bit {bit}: no stage-1 register found")
        bits[bit] = (nets, cells)
    if len(bits) != TEXTURE_BITS:
        raise Unreadable(f"{path}: {len(bits)} texture stage-2 registers, not {TEXTURE_BITS}")
    return bits


def texture_nets(masters, instances):
    """Nets of the frozen netlist between the two texture stages."""
    return {net for nets, _ in texture_bits(masters, instances, "frozen netlist").values() for net in nets}


def texture_repeaters(routed_path, masters, frozen):
    """Cells that the layout put between the two texture stages, bit by bit. Cells of the frozen netlist (the bus's
    own inverter) are not counted."""
    _, instances = read_netlist(routed_path, masters)
    bits = texture_bits(masters, instances, routed_path)
    return {bit: sum(1 for cell in cells if cell not in frozen) for bit, (_, cells) in bits.items()}


def level_breakdown(level, layout_path, netlist_path, masters, base_layout_path=None, patch_path=None,
                    routed_path=None):
    layout = read_layout(layout_path)
    ports, instances = read_netlist(netlist_path, masters)
    base_components = None
    classes = list(CLASSES)
    if base_layout_path is not None:
        base_components = set(read_layout(base_layout_path)["components"])
        classes.append(ECO_CLASS)
    counts, unmatched = classify(masters, instances, layout, base_components)
    budget, figures = budgets(level, masters, ports, instances, layout)
    if base_layout_path is not None:
        budget[ECO_CLASS] = read_patch_size(patch_path)
        figures["patch gates and registers"] = budget[ECO_CLASS]
    budget["hold cells"] = HOLD_LIMIT[level]
    rows = []
    for kind in classes + ["macros"]:
        target = budget[kind]
        ratio = counts[kind] / target if target else (1.0 if counts[kind] == 0 else float("inf"))
        if kind == "macros":
            verdict = counts[kind] == target
        elif kind == "hold cells":
            verdict = counts[kind] <= target
        else:
            verdict = abs(ratio - 1.0) <= TOLERANCE
        rows.append((kind, counts[kind], target, ratio, verdict))
    placed = sum(counts[kind] for kind in classes if kind != "taps and end caps")
    rows.append(("placed cells", placed, PLACED_LIMIT[level], placed / PLACED_LIMIT[level],
                 placed <= PLACED_LIMIT[level]))
    if routed_path is not None:
        per_bit = texture_repeaters(routed_path, masters, instances)
        total = sum(per_bit.values())
        limit = TEXTURE_REPEATERS_PER_BIT * TEXTURE_BITS
        rows.append(("texture repeaters", total, limit, total / limit,
                     max(per_bit.values()) <= TEXTURE_REPEATERS_PER_BIT))
        figures["most texture repeaters on one bit"] = max(per_bit.values())
    return {"rows": rows, "placed": placed, "counts": counts, "unmatched": unmatched, "figures": figures}


def lef_paths(platform, flow, part_layout="nds_part"):
    names = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
        [f"{macro}.lef" for macro in ("fakeram7_64x256", "fakeram7_64x21", "fakeram_256x128", "fakeram7_256x32")]
    return [os.path.join(platform, "lef", name) for name in names] + [os.path.join(flow, part_layout, "nds_part.lef")]


# The ECO revision's partition is read from a layout folder of its own, against the base's frozen netlist, the
# base's layout (to tell the patch's cells) and the patch report in the ECO's folder.
def breakdown(flow, syn, platform, part_layout="nds_part"):
    masters = read_lefs(lef_paths(platform, flow, part_layout))
    eco = {}
    if part_layout != "nds_part":
        eco = {"base_layout_path": os.path.join(flow, "nds_part", "final.def"),
               "patch_path": os.path.join(flow, part_layout, "patch.rpt")}
    layouts = {"nds_part": part_layout, "nds_top": "nds_top"}
    texture = {"routed_path": os.path.join(flow, "nds_top", "final.v")}
    return {level: level_breakdown(level, os.path.join(flow, layouts[level], "final.def"),
                                   os.path.join(syn, level, "synth.v"), masters,
                                   **(eco if level == "nds_part" else texture))
            for level in ("nds_part", "nds_top")}


def report(results, estimate=None):
    lines = []
    passed = True
    for level, result in results.items():
        for kind, count, target, ratio, verdict in result["rows"]:
            lines.append(f"CELLS {level:8} {kind:18} {count:7d} budget {target:9.0f} ({ratio:5.2f}) "
                         f"{'PASS' if verdict else 'FAIL'}")
            passed = passed and verdict
        lines.append(f"CELLS {level:8} placed {result['placed']} (taps and end caps, "
                     f"{result['counts']['fill']} fill and {result['counts']['macros']} macros apart)")
        figures = ", ".join(f"{name} {value:.0f}" for name, value in result["figures"].items())
        lines.append(f"CELLS {level:8} figures: {figures}")
        if result["unmatched"]:
            passed = False
            lines.append(f"CELLS {level:8} FAIL: {len(result['unmatched'])} cells in no class: "
                         + ", ".join(result["unmatched"][:10]))
    return passed, lines


def main():
    parser = argparse.ArgumentParser(description="Placed cells of both levels by class against their budgets")
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--syn", default="build/syn")
    parser.add_argument("--part-layout", default="nds_part", help="the partition's layout folder under --flow")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7"))
    args = parser.parse_args()
    try:
        results = breakdown(args.flow, args.syn, args.platform, args.part_layout)
    except Unreadable as error:
        print(f"CELLS FAIL cannot read: {error}")
        return 1
    passed, lines = report(results)
    print("\n".join(lines))
    total = 4 * results["nds_part"]["placed"] + results["nds_top"]["placed"]
    passed = passed and total <= PLACED_TOTAL_LIMIT
    print(f"CELLS {'PASS' if passed else 'FAIL'}: {total} placed over all levels "
          f"(4 x {results['nds_part']['placed']} + {results['nds_top']['placed']}), limit {PLACED_TOTAL_LIMIT}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
