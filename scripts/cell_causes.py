#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_classes as classes  # noqa: E402
from cell_classes import Unreadable  # noqa: E402

# A group with more cells than this gets a row of its own.
OWN_ROW = 200
# Bounds of the search through logic for the named registers and ports behind an unnamed gate.
CONE_DEPTH = 6
CONE_NODES = 3000

PARTITION_MASTER = "nds_part"
TEXTURE_SOURCE = "u_tex_west."
TEXTURE_SINK = "u_tex_east."
SCAN_ENABLE = "scan_en"
CONSTANT_NET = re.compile(r"^\d*'[bh][01x]+$")
ANONYMOUS = re.compile(r"^(_\d+_|net\d+|clknet_\w+)$")
# A hold chain with ends of several kinds is counted by the first of its kinds in this order.
END_ORDER = ["scan input", "register D", "macro input", "partition pin", "output port", "clock-gate enable",
             "scan enable", "logic input"]
ICG_MASTER = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")


def inserted(name):
    return bool(classes.HOLD_NAME.match(name) or classes.REPAIR_NAME.match(name) or classes.PORT_NAME.match(name))


def group_name(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"\d+", "*", name)


# CONNECTIVITY
class Level:
    def __init__(self, netlist_path, masters):
        try:
            with open(netlist_path, "rb") as handle:
                handle.seek(max(0, os.path.getsize(netlist_path) - 4096))
                tail = handle.read()
        except OSError as error:
            raise Unreadable(f"{netlist_path}: {error.strerror}")
        if not re.search(rb"\bendmodule\s*$", tail):
            raise Unreadable(f"{netlist_path}: does not end with endmodule")
        self.ports, self.instances = classes.read_netlist(netlist_path, masters)
        self.masters = masters
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.outputs = {}
        self.inputs = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if classes.pin_direction(masters, master, pin) == "OUTPUT":
                    if net in self.drivers:
                        raise Unreadable(f"net {net} has two drivers, {self.drivers[net]} and {name}/{pin}")
                    self.drivers[net] = (name, pin)
                    self.outputs.setdefault(name, []).append(net)
                else:
                    self.loads[net].append((name, pin))
                    self.inputs[name].append((pin, net))
        # A netlist cut short at a statement boundary still parses, so its loads without a driver must fail it.
        undriven = sorted(net for net in self.loads if net not in self.drivers and not CONSTANT_NET.match(net))
        if undriven:
            raise Unreadable(f"{netlist_path}: {len(undriven)} nets with loads and no driver, first {undriven[0]}")
        self.forward_cache = {}
        self.backward_cache = {}

    def master(self, name):
        return self.instances[name][0]

    def kind(self, name):
        master = self.master(name)
        if master == PARTITION_MASTER:
            return "partition"
        if self.masters[master]["class"] == "BLOCK":
            return "macro"
        if classes.REGISTER_MASTER.match(master):
            return "register"
        if ICG_MASTER.match(master):
            return "clock gate"
        return "logic"

    def passes(self, name):
        """An inserted buffer or inverter, which the chain runs through."""
        return inserted(name) and bool(classes.PASS_MASTER.match(self.master(name))) and \
            len(self.inputs[name]) == 1 and len(self.outputs.get(name, [])) == 1

    def driver(self, net):
        if net not in self.drivers:
            if CONSTANT_NET.match(net):
                return ("constant", net)
            raise Unreadable(f"net {net} has no driver")
        return self.drivers[net]

    def forward(self, name):
        """Pins and output ports that the chain through this inserted cell ends on."""
        if name in self.forward_cache:
            return self.forward_cache[name]
        ends = set()
        stack = [name]
        seen = set()
        while stack:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            if cell != name and cell in self.forward_cache:
                ends |= self.forward_cache[cell]
                continue
            for net in self.outputs.get(cell, []):
                for load in self.loads.get(net, []):
                    if load[0] != "port" and self.passes(load[0]):
                        stack.append(load[0])
                    else:
                        ends.add(load)
        ends = frozenset(ends)
        self.forward_cache[name] = ends
        return ends

    def chain_cells(self, name):
        """The inserted cells that the chain runs through from this one towards its loads."""
        cells = []
        stack = [name]
        while stack:
            cell = stack.pop()
            if cell in cells:
                continue
            cells.append(cell)
            for net in self.outputs.get(cell, []):
                stack.extend(load[0] for load in self.loads.get(net, []) if load[0] != "port" and self.passes(load[0]))
        return cells

    def backward(self, name):
        """The driver that starts the chain through this inserted cell, and the cells of the chain on the way."""
        if name in self.backward_cache:
            return self.backward_cache[name]
        if not self.passes(name):
            result = ((name, "cell"), ())
        else:
            start = self.driver(self.inputs[name][0][1])
            if start[0] not in ("port", "constant") and self.passes(start[0]):
                upstream, path = self.backward(start[0])
                result = (upstream, (start[0],) + path)
            else:
                result = (start, ())
        self.backward_cache[name] = result
        return result

    def cone(self, net, towards_loads):
        """Named registers, ports, partition pins and macros within a few logic levels of a net, with the level
        each is first met at."""
        found = {}
        frontier = [net]
        seen = {net}
        for depth in range(CONE_DEPTH):
            following = []
            while frontier:
                current = frontier.pop()
                points = self.loads.get(current, []) if towards_loads else [self.driver(current)]
                for cell, pin in points:
                    group = None
                    if cell == "port":
                        group = f"port {group_name(pin)}"
                    elif cell == "constant":
                        group = "constant"
                    elif self.kind(cell) == "partition":
                        group = f"partition pin {group_name(pin)}"
                    elif self.kind(cell) in ("macro", "register"):
                        group = f"{self.kind(cell)} {group_name(cell)}"
                    if group is not None:
                        first, count = found.get(group, (depth, 0))
                        found[group] = (first, count + 1)
                        continue
                    nets = self.outputs.get(cell, []) if towards_loads else [other for _, other in self.inputs[cell]]
                    # Inserted buffers take no logic level, so a long repeated wire stays within reach.
                    queue = frontier if self.passes(cell) else following
                    for other in nets:
                        if other not in seen:
                            seen.add(other)
                            queue.append(other)
            if not following or len(seen) > CONE_NODES:
                break
            frontier = following
        return found

    def named(self, point, towards_loads):
        """A group name for a driver or load, through the logic cone where the cell itself has no name: the
        nearest named group, a port or partition pin before a register at the same level."""
        cell, pin = point
        if cell == "port":
            return f"port {group_name(pin)}"
        if cell == "constant":
            return "constant"
        kind = self.kind(cell)
        if kind == "partition":
            return f"partition pin {group_name(pin)}"
        if kind in ("macro", "register", "clock gate"):
            return f"{kind} {group_name(cell)}"
        if not ANONYMOUS.match(cell) and not inserted(cell):
            return f"logic {group_name(cell)}"
        nets = self.outputs.get(cell, []) if towards_loads else [net for _, net in self.inputs[cell]]
        found = {}
        for net in nets:
            for group, (depth, count) in self.cone(net, towards_loads).items():
                first, total = found.get(group, (depth, 0))
                found[group] = (min(first, depth), total + count)
        if not found:
            return "logic (no named register within reach)"
        best = min(found, key=lambda group: (found[group][0], not group.startswith(("port", "partition pin")),
                                             -found[group][1], group))
        return ("logic to " if towards_loads else "logic from ") + best


# CAUSES
def end_kind(level, end):
    cell, pin = end
    if cell == "port":
        return "output port"
    kind = level.kind(cell)
    if kind == "register":
        return {"SI": "scan input", "D": "register D", "SE": "scan enable"}.get(pin, f"register {pin}")
    if kind == "clock gate":
        return "clock-gate enable" if pin == "ENA" else f"clock gate {pin}"
    if kind == "partition":
        return "partition pin"
    if kind == "macro":
        return "macro input"
    return "logic input"


def leaf(level, register):
    net = level.instances[register][1].get("CLK")
    if net is None:
        raise Unreadable(f"register {register} has no CLK connection")
    return net


def open_chain(level, name):
    """The cell at the end of a chain whose last net has no load, which the repair left behind."""
    for cell in level.chain_cells(name):
        for net in level.outputs.get(cell, []):
            if not level.loads.get(net):
                return cell
    raise Unreadable(f"{name}: the chain ends on no pin, and no net of it is without loads")


def hold_cause(level, name):
    ends = level.forward(name)
    if not ends:
        return ("hold", "drives no pin", f"open at {open_chain(level, name)}")
    start_point, path = level.backward(name)
    kinds = {end_kind(level, end) for end in ends}
    kind = min(kinds, key=lambda each: (END_ORDER.index(each) if each in END_ORDER else len(END_ORDER), each))
    if len(kinds) > 1:
        ends = frozenset(end for end in ends if end_kind(level, end) == kind)
    if kind == "scan input":
        if start_point[0] != "port" and level.kind(start_point[0]) == "register":
            same = all(leaf(level, start_point[0]) == leaf(level, end[0]) for end in ends)
            return ("hold", "scan input", "hop on one clock leaf" if same else "hop across clock leaves")
        return ("hold", "scan input", "from " + level.named(start_point, False))
    if kind == "output port":
        through = any(classes.PORT_NAME.match(cell) for cell in path) or \
            any(classes.PORT_NAME.match(str(level.drivers.get(end[1], ("",))[0])) for end in ends)
        return ("hold", "output port, through its port buffer" if through else "output port", "from "
                + level.named(start_point, False))
    if kind == "register D":
        return ("hold", "register D", "from " + level.named(start_point, False))
    if kind in ("partition pin", "macro input"):
        pins = sorted({group_name(end[1]) for end in ends})
        return ("hold", kind, ", ".join(pins[:2]) + (" and more" if len(pins) > 2 else ""))
    loads = sorted({level.named(end, True) for end in ends})
    return ("hold", kind, f"from {level.named(start_point, False)} -> {loads[0]}"
            + (f" (+{len(loads) - 1} more)" if len(loads) > 1 else ""))


def repair_cause(level, name):
    ends = level.forward(name)
    if not ends:
        return ("repair", "drives no pin", f"open at {open_chain(level, name)}")
    start = level.backward(name)[0]
    kinds = {end_kind(level, end) for end in ends}
    if start == ("port", SCAN_ENABLE) or kinds == {"scan enable"}:
        return ("repair", "scan enable tree", "")
    if "clock-gate enable" in kinds:
        return ("repair", "clock-gate enables", "")
    source = level.named(start, False)
    loads = collections.Counter(level.named(end, True) for end in ends)
    if TEXTURE_SOURCE in source and any(TEXTURE_SINK in load for load in loads):
        return ("repair", "texture bus", "u_tex_west to u_tex_east")
    if source == "port tex_in":
        return ("repair", "texture bus", "tex_in to u_tex_west")
    if TEXTURE_SINK in source and "port tex_out" in loads:
        return ("repair", "texture bus", "u_tex_east to tex_out")
    start_partition = start[0] not in ("port", "constant") and level.kind(start[0]) == "partition"
    end_partition = any(cell != "port" and level.kind(cell) == "partition" for cell, _ in ends)
    end_port = any(cell == "port" for cell, _ in ends)
    if start[0] == "port" and end_partition:
        pins = sorted({group_name(pin) for cell, pin in ends if cell != "port" and level.kind(cell) == "partition"})
        return ("repair", "partition pin to top port", f"{source} -> partition pin {', '.join(pins)}")
    if start_partition and end_port:
        outputs = sorted({group_name(pin) for cell, pin in ends if cell == "port"})
        return ("repair", "partition pin to top port", f"{source} -> port {', '.join(outputs)}")
    load = max(loads, key=lambda group: (loads[group], group))
    if len(loads) > 1:
        load += f" (+{len(loads) - 1} more)"
    return ("repair", "other", f"{source} -> {load}")


def explain(level, name):
    if name not in level.instances:
        raise Unreadable(f"no cell {name} in the netlist")
    if classes.HOLD_NAME.match(name):
        return hold_cause(level, name)
    if classes.REPAIR_NAME.match(name):
        return repair_cause(level, name)
    raise Unreadable(f"{name} ({level.master(name)}) is neither a hold nor a repair cell")


def scan_hops(level):
    """Every register-to-register scan hop: on one clock leaf or across leaves, and how many carry hold cells."""
    counts = collections.Counter()
    for name, (master, pins) in level.instances.items():
        if "SI" not in pins or level.kind(name) != "register":
            continue
        driver = level.driver(pins["SI"])
        holds = 0
        while driver[0] not in ("port", "constant") and level.passes(driver[0]):
            holds += bool(classes.HOLD_NAME.match(driver[0]))
            driver = level.driver(level.inputs[driver[0]][0][1])
        if driver[0] in ("port", "constant") or level.kind(driver[0]) != "register":
            counts["from elsewhere", bool(holds)] += 1
            continue
        where = "on one leaf" if leaf(level, driver[0]) == leaf(level, name) else "across leaves"
        counts[where, bool(holds)] += 1
    lines = []
    for where in ("on one leaf", "across leaves", "from elsewhere"):
        total = counts[where, True] + counts[where, False]
        lines.append(f"{where}: {total} hops, {counts[where, True]} with hold cells")
    return lines


# ARRIVALS
def sink_arrivals(path):
    """Clock and clock arrival in ps of every register clock pin, from sign-off's timing table."""
    arrivals = {}
    try:
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                if line.startswith("sink\t"):
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 4 or not re.fullmatch(r"-?\d+(\.\d+)?(e-?\d+)?", fields[3]):
                        raise Unreadable(f"{path}: unparsed sink line '{line.strip()}'")
                    arrivals[fields[2]] = (fields[1], float(fields[3]) * 1000.0)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not arrivals:
        raise Unreadable(f"{path}: no sink line")
    return arrivals


def port_captures(level, causes):
    """Registers whose D a hold chain from a port or partition pin ends on, by source group."""
    registers = collections.defaultdict(set)
    for name, cause in causes.items():
        if cause[1] == "register D" and ("port" in cause[2] or "partition pin" in cause[2]):
            for cell, pin in level.forward(name):
                if pin == "D":
                    registers[cause[2]].add(cell)
    return registers


def spread(values):
    return f"{sum(values) / len(values):+.1f} ps ({min(values):+.1f} to {max(values):+.1f})"


def capture_arrivals(level, causes, timing_dir, corners):
    """Clock arrival of the capture registers against the mean of all registers of their clock at the level, and
    against the registers of the same group that need no hold cell."""
    registers = port_captures(level, causes)
    lines = []
    for corner in corners:
        arrivals = sink_arrivals(os.path.join(timing_dir, "func", corner, "sta.tsv"))
        clocks = collections.defaultdict(list)
        for clock, arrival in arrivals.values():
            clocks[clock].append(arrival)
        means = {clock: sum(values) / len(values) for clock, values in clocks.items()}
        lines.append(f"{corner}: mean of all register clock pins, " + ", ".join(
            f"{clock} {means[clock]:.1f} ps ({len(clocks[clock])})" for clock in sorted(clocks)))

        def offset(cell):
            if f"{cell}/CLK" not in arrivals:
                raise Unreadable(f"no arrival of {cell}/CLK at {corner}")
            clock, arrival = arrivals[f"{cell}/CLK"]
            return arrival - means[clock]

        for source, cells in sorted(registers.items(), key=lambda item: -len(item[1])):
            values = [offset(cell) for cell in cells]
            groups = {group_name(cell) for cell in cells}
            others = [offset(pin[:-len("/CLK")]) for pin in arrivals
                      if pin.endswith("/CLK") and group_name(pin[:-len("/CLK")]) in groups
                      and pin[:-len("/CLK")] not in cells]
            early = sum(1 for value in values if value < 0)
            text = f"{corner}: {source}: {len(values)} registers {spread(values)}, {early} before the mean"
            if others:
                text += f"; {len(others)} of their groups without hold cells {spread(others)}"
            lines.append(text)
    return lines


def flat_arrivals(level, causes, flat_dir, partition):
    """The same registers in the flat analysis of both levels, where they are port registers of it."""
    registers = port_captures(level, causes)
    lines = []
    for corner in ("slow", "fast"):
        mean_path = os.path.join(flat_dir, f"flat_register_mean_{corner}.txt")
        words = classes.read_text(mean_path).split()
        if len(words) != 2:
            raise Unreadable(f"{mean_path}: expected 'count mean'")
        mean = float(words[1])
        latency = collections.defaultdict(list)
        path = os.path.join(flat_dir, f"flat_port_registers_{corner}.txt")
        for number, line in enumerate(classes.read_text(path).splitlines(), 1):
            fields = line.split()
            if len(fields) != 4 or not re.fullmatch(r"-?\d+(\.\d+)?", fields[2]):
                raise Unreadable(f"{path} line {number}: unparsed '{line}'")
            if partition != (fields[0] != "top"):
                continue
            register = fields[1].split("/", 1)[1] if partition else fields[1]
            latency[register].append(float(fields[2]))
        for source, cells in sorted(registers.items(), key=lambda item: -len(item[1])):
            counted = [cell for cell in cells if cell in latency]
            if not counted:
                lines.append(f"flat {corner}: {source}: none of {len(cells)} registers is a port register")
                continue
            values = [value - mean for cell in counted for value in latency[cell]]
            lines.append(f"flat {corner}: {source}: {len(counted)} of {len(cells)} registers, {len(values)} copies, "
                         f"{spread(values)} from the mean of all {words[0]} ({mean:.1f} ps), "
                         f"{sum(1 for value in values if value < 0)} before it")
    return lines


# TABLE
def coarse(detail):
    detail = re.sub(r" \(\+\d+ more\)", "", detail)
    return re.sub(r"\blogic (from|to) ", "", detail)


def unit(side):
    words = side.split()
    if not words or words[0] in ("port", "constant"):
        return "ports" if words and words[0] == "port" else side
    if words[0] == "partition":
        return "partitions"
    if words[0] == "logic" and len(words) < 2:
        return side
    return words[-1].split(".")[0]


def table(level_name, causes):
    lines = []
    for kind in ("hold", "repair"):
        chosen = {name: cause for name, cause in causes.items() if cause[0] == kind}
        lines.append(f"CAUSES {level_name:11} {kind:6} {'all':64} {len(chosen):6d}")
        counts = collections.Counter(cause[1] for cause in chosen.values())
        for reason, count in counts.most_common():
            lines.append(f"CAUSES {level_name:11} {kind:6} {reason:64} {count:6d}")
            groups = collections.Counter(coarse(cause[2]) for cause in chosen.values()
                                         if cause[1] == reason and cause[2])
            units = collections.Counter()
            for group, number in groups.most_common():
                if number > OWN_ROW:
                    lines.append(f"CAUSES {level_name:11} {kind:6}   {group[:90]:62} {number:6d}")
                else:
                    units[" -> ".join(unit(side) for side in group.split(" -> "))] += number
            rest = 0
            for pair, number in units.most_common():
                if number > OWN_ROW:
                    lines.append(f"CAUSES {level_name:11} {kind:6}   {'other ' + pair:62} {number:6d}")
                else:
                    rest += number
            if rest:
                lines.append(f"CAUSES {level_name:11} {kind:6}   {'smaller groups':62} {rest:6d}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Hold and repair cells of routed levels by the cause they serve")
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--level", action="append", help="layout folder under --flow (repeatable)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7"))
    parser.add_argument("--explain", action="append", default=[], help="print the chain and cause of this cell")
    parser.add_argument("--groups", action="store_true", help="print every group with its count")
    parser.add_argument("--signoff", help="sign-off's output folder, for the clock arrival of capture registers")
    parser.add_argument("--flat-dir", help="folder with flat_port_registers_*.txt and flat_register_mean_*.txt")
    args = parser.parse_args()
    levels = args.level or ["nds_part", "nds_top"]
    try:
        masters = classes.read_lefs(classes.lef_paths(args.platform, args.flow))
        explained = set()
        for level_name in levels:
            level = Level(os.path.join(args.flow, level_name, "final.v"), masters)
            for name in args.explain:
                if name not in level.instances:
                    continue
                explained.add(name)
                cause = explain(level, name)
                start, path = level.backward(name)
                ends = sorted(level.forward(name))
                print(f"EXPLAIN {level_name} {name} ({level.master(name)}): {' / '.join(part for part in cause if part)}")
                print(f"EXPLAIN   start {start[0]}/{start[1]}, chain {' '.join(reversed(path))} {name}")
                print(f"EXPLAIN   {len(ends)} ends: " + ", ".join(f"{cell}/{pin}" for cell, pin in ends[:6]))
            causes = {name: explain(level, name) for name in level.instances
                      if classes.HOLD_NAME.match(name) or classes.REPAIR_NAME.match(name)}
            print("\n".join(table(level_name, causes)))
            if args.groups:
                members = collections.defaultdict(list)
                for name, cause in causes.items():
                    members[cause].append(name)
                for cause, names in sorted(members.items(), key=lambda item: -len(item[1])):
                    kinds = collections.Counter(re.sub(r"\d+$", "", name) for name in names)
                    starts = len({level.backward(name)[0] for name in names})
                    print(f"GROUP {level_name} {len(names):6d} {' / '.join(cause)} [{starts} starts; "
                          + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()) + "]")
            for line in scan_hops(level):
                print(f"SCAN {level_name} {line}")
            partition = level_name != "nds_top"
            if args.signoff:
                for line in capture_arrivals(level, causes, os.path.join(args.signoff, level_name, "timing"),
                                             ("SS", "TT", "FF")):
                    print(f"ARRIVAL {level_name} {line}")
            if args.flat_dir and level_name in ("nds_part", "nds_top"):
                for line in flat_arrivals(level, causes, args.flat_dir, partition):
                    print(f"ARRIVAL {level_name} {line}")
        missing = [name for name in args.explain if name not in explained]
        if missing:
            raise Unreadable(f"no cell {', '.join(missing)} in {', '.join(levels)}")
    except Unreadable as error:
        print(f"CAUSES FAIL cannot read: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
