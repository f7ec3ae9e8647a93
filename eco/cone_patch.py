#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys
import zlib
from collections import defaultdict, deque


# LIBERTY
# Each cell's output functions, and the kind of cell: plain logic, a flop, a clock gate or a macro.
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            lines = handle.read().split("\n")
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        for line in lines:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = {"kind": "logic", "outputs": {}, "inputs": set(), "directions": {}}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match and depth == cell_depth + 1:
                    pin = match.group(2)
                elif re.match(r"\s*(ff|latch)\s*\(", line) or "statetable" in line:
                    if cell["kind"] == "logic":
                        cell["kind"] = "flop"
                elif "clock_gating_integrated_cell" in line:
                    cell["kind"] = "gate"
                else:
                    match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                    if match and pin is not None and depth == cell_depth + 2:
                        cell["directions"][pin] = match.group(1)
                        if match.group(1) == "input":
                            cell["inputs"].add(pin)
                    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if match and pin is not None:
                        cell["outputs"][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if cell is not None and depth <= cell_depth:
                cell = None
                pin = None
            elif cell is not None and depth <= cell_depth + 1:
                pin = None
    for cell in cells.values():
        outputs = [pin for pin, direction in cell["directions"].items() if direction == "output"]
        if cell["kind"] == "logic" and any(pin not in cell["outputs"] for pin in outputs):
            cell["kind"] = "macro"
        if cell["kind"] == "logic":
            cell["compiled"] = {pin: compile_function(text) for pin, text in cell["outputs"].items()}
    return cells


def compile_function(text):
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "mask", expression)
    return eval("lambda v, mask: (" + expression + ") & mask")


# VERILOG
# A flat netlist: ports, instances with their pin connections (a bus pin as a list, most significant bit
# first) and assignments.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhH][0-9a-fA-F_]+|\d+|\[[^\]]*\]|[.(){},=:]")


def net_name(name):
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def parse_expression(tokens, position):
    token = tokens[position]
    if token == "{":
        items = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            item, position = parse_expression(tokens, position)
            items.extend(item)
        return items, position + 1
    if "'" in token:
        size, value = token.split("'")
        base = 2 if value[0] in "bB" else 16
        bits = bin(int(value[1:].replace("_", ""), base))[2:].zfill(int(size))
        return ["1'b" + bit for bit in bits], position + 1
    name = net_name(token)
    position += 1
    if position < len(tokens) and tokens[position].startswith("[") and ":" not in tokens[position]:
        name += tokens[position]
        position += 1
    return [name], position


def read_netlist(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    assigns = []
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens or tokens[0] in ("module", "endmodule", "wire"):
            continue
        head = tokens[0]
        if head in ("input", "output", "inout"):
            width = None
            for token in tokens[1:]:
                if token.startswith("["):
                    width = [int(value) for value in token[1:-1].split(":")]
                elif token != ",":
                    if width is None:
                        ports[net_name(token)] = head
                    else:
                        for bit in range(min(width), max(width) + 1):
                            ports[f"{net_name(token)}[{bit}]"] = head
            continue
        if head == "assign":
            left, _ = parse_expression(tokens, 1)
            right, _ = parse_expression(tokens, tokens.index("=") + 1)
            assigns.extend(zip(left, right))
            continue
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    pins[pin] = []
                    position += 1
                    continue
                nets, position = parse_expression(tokens, position)
                pins[pin] = nets
            position += 1
        instances[net_name(tokens[1])] = (head, pins)
    return ports, instances, assigns


# SIGNATURES
# Every net gets a word of patterns. Ports, register states and macro outputs take values fixed by their
# names, so that both netlists see the same patterns, and held inputs take their constants.
class Netlist:
    def __init__(self, ports, instances, assigns, cells, width, seed, constants, forced):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.constants = constants
        self.forced = forced
        self.alias = dict(assigns)
        self.driver = {}
        self.loads = defaultdict(list)
        self.points = {}
        self.registers = set()
        for name, (cell, pins) in instances.items():
            self.add_pins(name, cell, pins)
        for port, direction in ports.items():
            if direction == "output":
                self.points["port " + port] = self.resolve(port)
        self.values = {}

    def kind(self, name):
        library = self.cells.get(self.instances[name][0])
        return library["kind"] if library else "other"

    def add_pins(self, name, cell, pins):
        library = self.cells.get(cell)
        directions = library["directions"] if library else {}
        for pin, nets in pins.items():
            for index, net in enumerate(nets):
                bit = len(nets) - 1 - index
                net = self.resolve(net)
                if directions.get(pin) == "output":
                    self.driver[net] = (name, pin, bit)
                elif directions.get(pin) == "input":
                    self.loads[net].append((name, pin, bit))
        kind = self.kind(name)
        if kind == "flop":
            self.registers.add(name)
            self.points["register " + name] = self.resolve(pins["D"][0])
        elif kind == "gate":
            self.points["gate " + name] = self.resolve(pins["ENA"][0])
        elif kind == "macro":
            for pin, nets in pins.items():
                if directions.get(pin) == "input" and pin != "clk":
                    for index, net in enumerate(nets):
                        self.points[f"macro {name} {pin} {len(nets) - 1 - index}"] = self.resolve(net)

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def source_word(self, key):
        if key in self.forced:
            return self.forced[key] & self.mask
        return random_word(key, self.width, self.seed)

    def inputs_of(self, name):
        cell, pins = self.instances[name]
        inputs = self.cells[cell]["inputs"] if cell in self.cells else ()
        return {pin: self.resolve(nets[0]) for pin, nets in pins.items() if pin in inputs and nets}

    def value(self, net):
        net = self.resolve(net)
        stack = [net]
        expanded = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result = None
            driver = self.driver.get(current)
            if current.startswith("1'b"):
                result = self.mask if current.endswith("1") else 0
            elif current in self.constants:
                result = self.mask if self.constants[current] else 0
            elif driver is None:
                result = self.source_word("port " + current) if self.ports.get(current) == "input" else 0
            elif self.kind(driver[0]) == "flop":
                state = self.source_word("register " + driver[0])
                result = state if driver[1] == "Q" else state ^ self.mask
            elif self.kind(driver[0]) == "macro":
                result = self.source_word(f"macro {driver[0]} {driver[1]} {driver[2]}")
            elif self.kind(driver[0]) != "logic":
                result = 0
            else:
                inputs = self.inputs_of(driver[0])
                waiting = [net for net in inputs.values() if net not in self.values]
                if waiting:
                    if current in expanded:
                        raise ValueError(f"combinational loop through {current}")
                    expanded.add(current)
                    stack.extend(waiting)
                    continue
                function = self.cells[self.instances[driver[0]][0]]["compiled"][driver[1]]
                result = function({pin: self.values[net] for pin, net in inputs.items()}, self.mask)
            self.values[current] = result
            stack.pop()
        return self.values[net]


# Each run of 32 patterns has its own bias, so that wide ANDs and ORs of sources, such as a table with no
# entry ready, are met as often as plain values.
BIASES = (("plain", 1), ("and", 3), ("and", 5), ("or", 3), ("or", 5))


def random_word(key, width, seed):
    word = 0
    for part in range(0, width, 32):
        mode, count = BIASES[(part // 32) % len(BIASES)]
        bits = [zlib.crc32(f"{seed} {part} {draw} {key}".encode()) for draw in range(count)]
        value = bits[0]
        for other in bits[1:]:
            value = value & other if mode == "and" else value | other
        word |= value << part
    return word


def main():
    parser = argparse.ArgumentParser(description="Finds the gates that a routed netlist needs to equal a netlist "
                                                 "synthesized from changed RTL, and writes them as a Tcl patch.")
    parser.add_argument("--old", required=True, help="the routed netlist")
    parser.add_argument("--new", required=True, help="the netlist synthesized from the changed RTL")
    parser.add_argument("--out", required=True, help="Tcl file of the patch, for the layout ECO step")
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=8192, help="patterns per net")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE, an input held at a constant")
    parser.add_argument("--ignore", action="append", default=[], help="points not compared, such as 'port scan_out*'")
    parser.add_argument("--spare", default="spare_*", help="cells and nets of the spares, never reused")
    parser.add_argument("--def", dest="def_file", help="the routed DEF, for the places of the cells")
    parser.add_argument("--near", help="cells whose middle is where the change lies, to choose among equal nets")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    cells = read_liberty(args.libs)
    constants = {item.split("=")[0]: int(item.split("=")[1]) for item in args.hold}
    old_ports, old_instances, old_assigns = read_netlist(args.old)
    new_ports, new_instances, new_assigns = read_netlist(args.new)
    added_registers = sorted(name for name, (cell, pins) in new_instances.items()
                             if cells.get(cell, {}).get("kind") == "flop" and name not in old_instances)

    # The added registers count through all their states over the patterns, so that a state that the change
    # makes rare (a count at its end) is still met often.
    forced = {}
    for index, name in enumerate(added_registers):
        period = 1 << min(index, 12)
        block = "1" * period + "0" * period
        forced["register " + name] = int((block * (args.width // len(block) + 1))[:args.width], 2)
    old = Netlist(old_ports, old_instances, old_assigns, cells, args.width, args.seed, constants, forced)
    new = Netlist(new_ports, new_instances, new_assigns, cells, args.width, args.seed, constants, forced)
    quiet = Netlist(new_ports, new_instances, new_assigns, cells, args.width, args.seed, constants,
                    {"register " + name: 0 for name in added_registers})
    ignored = lambda point: any(fnmatch.fnmatchcase(point, pattern) for pattern in args.ignore)
    spare = lambda name: fnmatch.fnmatchcase(name, args.spare)
    report = [f"added registers: {len(added_registers)}"]

    # ROUTED NETS BY SIGNATURE
    # A net nearer its source is preferred, so that buffer trees and hold cells are not tapped.
    level = {}

    def depth(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in level:
                stack.pop()
                continue
            driver = old.driver.get(current)
            if driver is None or old.kind(driver[0]) != "logic":
                level[current] = 0
                stack.pop()
                continue
            inputs = list(old.inputs_of(driver[0]).values())
            waiting = [net for net in inputs if net not in level]
            if waiting:
                stack.extend(waiting)
                continue
            level[current] = 1 + max([level[net] for net in inputs] or [0])
            stack.pop()
        return level[net]

    by_signature = defaultdict(list)
    for net in list(old.driver):
        driver = old.driver.get(net)
        if spare(net) or (driver and (spare(driver[0]) or old.kind(driver[0]) in ("gate", "other"))):
            continue
        signature = old.value(net)
        if signature not in (0, old.mask):
            by_signature[signature].append(net)
    for nets in by_signature.values():
        nets.sort(key=lambda net: (depth(net), net))

    # Of the equal nets that lie nearest the source, the one whose driver is nearest the change is tapped.
    places = read_places(args.def_file) if args.def_file else {}
    near = None
    if args.near:
        chosen = [place for name, place in places.items() if fnmatch.fnmatchcase(name, args.near)]
        if not chosen:
            sys.exit(f"cone_patch: no placed cell matches {args.near}")
        near = [sum(place[axis] for place in chosen) / len(chosen) for axis in (0, 1)]

    def nearest(nets):
        if not near:
            return nets[0]
        first = depth(nets[0])
        close = [net for net in nets if depth(net) <= first + 1]
        distance = lambda net: (abs(places.get(old.driver[net][0], near)[0] - near[0]) +
                                abs(places.get(old.driver[net][0], near)[1] - near[1]), net)
        return min(close, key=distance)

    # CHANGED POINTS
    # A point differs by its patterns, or reads an added register.
    tainted = fanout(new, [net for name in added_registers for net in outputs_of(new, name)])
    changed = []
    for point, net in sorted(new.points.items()):
        if ignored(point):
            continue
        if point not in old.points or new.value(net) != old.value(old.points[point]) or net in tainted:
            changed.append(point)
        if point in old.points and quiet.value(net) != old.value(old.points[point]):
            report.append(f"differs with the added registers at 0: {point}")
    lost = [point for point in old.points if point not in new.points and not ignored(point)]
    report.append(f"points: {len(new.points)} new, {len(old.points)} routed, {len(changed)} changed, "
                  f"{len(lost)} routed with no new one")
    report.extend(f"lost {point}" for point in lost)

    # FRONTIER
    # Nets that the added registers reach, searched forward from them, nearest first. Where such a net equals a
    # routed net once the added registers are at 0, that routed net is given the new function and its loads
    # follow. A net that only the added registers read is never taken, since its routed equal serves other ends.
    useful = set()
    stack = [new.points[point] for point in changed if point in old.points]
    while stack:
        net = stack.pop()
        if net in useful or net not in tainted:
            continue
        useful.add(net)
        driver = new.driver.get(net)
        if driver and new.kind(driver[0]) == "logic":
            stack.extend(new.inputs_of(driver[0]).values())
    # Each frontier net that the self-check below finds wrong is given up, and the patch is found again
    # without it.
    reference = Netlist(new_ports, new_instances, new_assigns, cells, args.width, args.seed + 1, constants, {})
    forced_reference = Netlist(new_ports, new_instances, new_assigns, cells, args.width, args.seed + 2, constants,
                               forced)

    def attempt(rejected):
        frontier = {}
        redriven = set()
        seen = set()
        queue = deque()
        for name in added_registers:
            queue.extend(outputs_of(new, name))
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            matches = by_signature.get(quiet.value(net), [])
            driver = new.driver.get(net)
            if net in useful and net not in rejected and matches and new.kind(driver[0]) == "logic" \
                    and matches[0] not in redriven:
                frontier[net] = matches[0]
                redriven.add(matches[0])
                continue
            for name, pin, bit in new.loads[net]:
                if new.kind(name) == "logic":
                    queue.extend(outputs_of(new, name))

        # Routed nets behind a new driver, and all that they reach, change function: no copied cone may use them.
        affected = fanout(old, redriven)
        usable = lambda signature: [net for net in by_signature.get(signature, []) if net not in affected]

        # The old driver of a routed net with a new driver stays on a net of its own where the copy reads its
        # old function.
        kept = {old.value(net): net for net in redriven}

        # CONES
        # Each changed point's fan-in in the new netlist is copied down to nets that the routed netlist has.
        mapped = {}
        patch_cells = []
        patch_registers = []

        def need(net):
            stack = [net]
            while stack:
                current = stack.pop()
                if current in mapped:
                    continue
                signature = new.value(current)
                if current in frontier:
                    mapped[current] = ("routed", frontier[current])
                elif current not in tainted and signature in kept:
                    mapped[current] = ("kept", kept[signature])
                    continue
                elif current not in tainted and usable(signature):
                    mapped[current] = ("routed", nearest(usable(signature)))
                    continue
                elif structural_constant(new, current) is not None:
                    mapped[current] = ("constant", structural_constant(new, current))
                    continue
                else:
                    mapped[current] = ("new", f"eco_net_{len(mapped)}")
                driver = new.driver.get(current)
                if driver is None:
                    sys.exit(f"cone_patch: net {current} has no driver and no routed equal")
                name = driver[0]
                if name in added_registers:
                    patch_registers.append((name, driver[1], current))
                    stack.append(new.points["register " + name])
                elif new.kind(name) == "logic":
                    if name not in patch_cells:
                        patch_cells.append(name)
                    stack.extend(new.inputs_of(name).values())
                else:
                    sys.exit(f"cone_patch: net {current} from {name} has no routed equal")

        for net in frontier:
            need(net)
        direct = []
        for point in changed:
            net = new.points[point]
            if point in old.points and (net not in tainted or bypasses(new, net, frontier, tainted, added_registers)):
                need(net)
                direct.append(point)
            elif point not in old.points:
                need(net)
        for name, pin, net in patch_registers:
            need(new.points["register " + name])

        # SELF-CHECK
        # The routed netlist with the patch applied is simulated again against the new netlist at every point.
        patched = dict(old_instances)

        def routed_net(net):
            kind, value = mapped[net]
            return {"routed": value, "new": value, "kept": f"eco_kept.{value}", "constant": f"1'b{value}"}[kind]

        for name in patch_cells:
            cell, pins = new_instances[name]
            patched["eco." + name] = (cell, {pin: [routed_net(new.resolve(nets[0]))] if nets and new.resolve(nets[0]) in mapped
                                             else [f"eco_open.{name}.{pin}"] for pin, nets in pins.items()})
        for name, pin, net in patch_registers:
            cell, pins = new_instances[name]
            patched[name] = (cell, {"D": [routed_net(new.points["register " + name])], pin: [routed_net(net)],
                                    "CLK": ["clk"]})
        for net, routed in frontier.items():
            driver, pin, bit = old.driver[routed]
            cell, pins = patched[driver]
            pins = dict(pins)
            pins[pin] = [f"eco_kept.{routed}"]
            patched[driver] = (cell, pins)
        for point in direct:
            kind, name = point.split(" ", 1)
            if kind == "port":
                sys.exit(f"cone_patch: output {name} would need a new driver")
            if kind == "macro":
                name, pin, bit = name.split(" ")
            else:
                pin, bit = ("D" if kind == "register" else "ENA"), 0
            cell, pins = patched[name]
            pins = dict(pins)
            nets = list(pins[pin])
            nets[len(nets) - 1 - int(bit)] = routed_net(new.points[point])
            pins[pin] = nets
            patched[name] = (cell, pins)
        check = Netlist(old_ports, patched, old_assigns, cells, args.width, args.seed + 1, constants, {})
        forced_check = Netlist(old_ports, patched, old_assigns, cells, args.width, args.seed + 2, constants, forced)
        mismatches = []
        for point, net in sorted(reference.points.items()):
            if ignored(point):
                continue
            for patched_netlist, netlist in ((check, reference), (forced_check, forced_reference)):
                if patched_netlist.value(patched_netlist.points[point]) != netlist.value(net):
                    mismatches.append(point)
                    break
        return frontier, mapped, patch_cells, patch_registers, direct, mismatches

    rejected = set()
    while True:
        frontier, mapped, patch_cells, patch_registers, direct, mismatches = attempt(rejected)
        wrong = set()
        for net, routed in frontier.items():
            reach = fanout(old, [routed])
            if any(old.points[point] in reach for point in mismatches if point in old.points):
                wrong.add(net)
        if not mismatches or not wrong:
            break
        report.append(f"frontier given up: {' '.join(sorted(frontier[net] for net in wrong))}")
        rejected |= wrong
    report.append(f"patch: {len(patch_cells)} cells, {len(patch_registers)} registers, {len(frontier)} routed nets "
                  f"given a new driver, {len(direct)} points reconnected")
    report.append(f"self-check: {len(mismatches)} of {len(reference.points)} points differ")
    report.extend(f"differs {point}" for point in mismatches[:50])

    # TCL PATCH
    def reference_text(net):
        kind, value = mapped[net]
        return f"constant {value}" if kind == "constant" else f"{kind} {{{value}}}"

    lines = ["# Generated by eco/cone_patch.py from the routed netlist and the netlist of the changed RTL."]
    lines.append("set eco_cells {")
    for name in patch_cells:
        cell, pins = new_instances[name]
        connections = []
        for pin, nets in pins.items():
            direction = cells[cell]["directions"].get(pin)
            if not nets or direction not in ("input", "output"):
                continue
            net = new.resolve(nets[0])
            if net in mapped:
                connections.append(f"{pin} {{{reference_text(net)}}}")
        lines.append(f"  {{{{{name}}} {cell} {{{' '.join(connections)}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for name, pin, net in patch_registers:
        cell, _ = new_instances[name]
        lines.append(f"  {{{{{name}}} {cell} {pin} {{{reference_text(net)}}} "
                     f"{{{reference_text(new.points['register ' + name])}}}}}")
    lines.append("}")
    lines.append("set eco_points {")
    for point in direct:
        lines.append(f"  {{{{{point}}} {{{reference_text(new.points[point])}}}}}")
    lines.append("}")
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")

    for net, routed in sorted(frontier.items()):
        report.append(f"new driver for routed net {routed} (new net {net})")
    report.extend(f"reconnected {point}" for point in direct)
    report.extend(f"cell {new_instances[name][0]} {name}" for name in patch_cells)
    with open(args.report, "w", encoding="utf-8") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("cell ")))
    return 1 if mismatches else 0


def read_places(path):
    places = {}
    scale = 1000.0
    inside = False
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[net_name(match.group(1))] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    return places


def structural_constant(netlist, net):
    if net.startswith("1'b"):
        return int(net[-1])
    if net in netlist.constants:
        return netlist.constants[net]
    driver = netlist.driver.get(net)
    if driver and netlist.kind(driver[0]) == "logic" and not netlist.inputs_of(driver[0]):
        return 1 if netlist.value(net) else 0
    return None


# A set of nets and every net that logic takes from them
def fanout(netlist, nets):
    reached = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, pin, bit in netlist.loads[net]:
            if netlist.kind(name) == "logic":
                stack.extend(outputs_of(netlist, name))
    return reached


def outputs_of(netlist, name):
    if not hasattr(netlist, "outputs"):
        netlist.outputs = defaultdict(list)
        for net, (driver, pin, bit) in netlist.driver.items():
            netlist.outputs[driver].append(net)
    return netlist.outputs[name]


# Whether a path from an added register reaches the net without passing a frontier net
def bypasses(netlist, net, frontier, tainted, added_registers):
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current in frontier:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver and driver[0] in added_registers:
            return True
        if driver and netlist.kind(driver[0]) == "logic":
            stack.extend(value for value in netlist.inputs_of(driver[0]).values() if value in tainted)
    return False


if __name__ == "__main__":
    sys.exit(main())
