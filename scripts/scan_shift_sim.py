#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$")
STITCHED = re.compile(r"SCAN stitched (\d+) flops into (\d+) chains")
FIRST_CHAIN = re.compile(r"^set scan_first_chain (\d+)", re.M)
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        fail(f"{command[0]} exited {result.returncode}, see {log}")


# NETLIST

def normal(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def bits(connection):
    connection = connection.strip()
    if connection.startswith("{"):
        return [normal(part) for part in connection[1:-1].split(",")]
    return [normal(connection)]


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = []
        self.instances = {}
        self.statements = []
        for statement in body.split(";"):
            text = statement.strip()
            if not text:
                continue
            self.statements.append(text)
            declaration = DECLARATION.match(text)
            if declaration:
                direction, msb, lsb, port = declaration.groups()
                width = int(msb) - int(lsb) + 1 if msb else 0
                self.ports.append((direction, port, width))
                continue
            if text.startswith(("wire", "assign", "reg")):
                if text.startswith("assign"):
                    fail(f"{name} has an assign, which the chain trace does not follow: {text[:80]}")
                continue
            match = INSTANCE.match(text)
            if not match:
                continue
            cell, instance, pins = match.groups()
            self.instances[normal(instance)] = (cell, {pin: bits(net) for pin, net in PIN.findall(pins)})

    def loads(self):
        table = {}
        for instance, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for index, net in enumerate(reversed(nets)):
                    key = pin if len(nets) == 1 else f"{pin}[{index}]"
                    table.setdefault(net, []).append((instance, cell, key))
        return table


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"module\s+(\S+)\s*\((.*?)\);(.*?)endmodule", text, re.S):
        modules[match.group(1)] = Module(match.group(1), match.group(3))
    return modules, text


# CHAIN TRACE
# From a net, only buffers and inverters are followed, the repair's clock inverters (CKINVDC) and the hold repair's delay
# cells (HB1xp67 to HB4xp67) among them. Exactly one chain element must be reached: a flop's SI, a scan_out port or a
# partition's scan_in.

def next_element(net, loads, module, partitions):
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, inversions = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in module.output_bits and current.startswith("scan_out["):
            found.append(("port", current, inversions))
        for instance, cell, pin in loads.get(current, []):
            if cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", instance, inversions))
            elif cell in partitions and pin.startswith("scan_in["):
                found.append(("part", (instance, int(pin[8:-1])), inversions))
            elif re.match(r"(BUF|INV|CKINVDC|HB[1-4]xp67)", cell) and pin == "A":
                output = module.instances[instance][1]["Y"][0]
                queue.append((output, inversions + bool(re.match(r"(INV|CKINVDC)", cell))))
    return found


def trace(module, chains, partitions):
    loads = module.loads()
    module.output_bits = set()
    for direction, port, width in module.ports:
        if direction == "output":
            module.output_bits.update([f"{port}[{index}]" for index in range(width)] if width else [port])
    results = {}
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        flops = []
        error = None
        while True:
            found = next_element(net, loads, module, partitions)
            if len(found) != 1:
                error = f"{len(found)} chain elements after net {net}"
                break
            kind, element, path_inversions = found[0]
            inversions += path_inversions
            if kind == "port":
                if element != f"scan_out[{chain}]":
                    error = f"reaches {element}"
                break
            if kind == "flop":
                length += 1
                inversions += 1
                flops.append(element)
                net = module.instances[element][1]["QN"][0]
            else:
                instance, part_chain = element
                part = partitions[module.instances[instance][0]][part_chain]
                if part["error"]:
                    error = f"through {instance} chain {part_chain}: {part['error']}"
                    break
                length += part["length"]
                inversions += part["inversions"]
                outputs = module.instances[instance][1]["scan_out"]
                net = outputs[len(outputs) - 1 - part_chain]
            if length > 100000:
                error = "loop"
                break
        results[chain] = {"length": length, "inversions": inversions, "flops": flops, "error": error}
    return results


def flow_lengths(level):
    with open(os.path.join(ROOT, "build/flow", level, "place.log")) as handle:
        match = STITCHED.search(handle.read())
    if not match:
        fail(f"no stitch report in build/flow/{level}/place.log")
    total, chains = int(match.group(1)), int(match.group(2))
    with open(os.path.join(ROOT, "flow", level, "setup.tcl")) as handle:
        first = int(FIRST_CHAIN.search(handle.read()).group(1))
    return {first + chain: total // chains + (chain < total % chains) for chain in range(chains)}


# MUTANTS

def mutate(kind, module, chains, text):
    # The level's own chains: at the top the partitions' chains hold no flop of the top's netlist.
    own = sorted(index for index, chain in chains.items() if len(chain["flops"]) > 200)
    if kind == "swap":
        first = chains[own[0]]["flops"][100]
        second = chains[own[1]]["flops"][200]
        nets = {first: module.instances[second][1]["SI"][0], second: module.instances[first][1]["SI"][0]}
        print(f"MUTANT SI of {first} (chain {own[0]} flop 101) and {second} (chain {own[1]} flop 201) swapped")
    else:
        first = chains[own[2]]["flops"][50]
        nets = {first: None}
        print(f"MUTANT SI of {first} (chain {own[2]} flop 51) tied to 0")
    for instance, net in nets.items():
        pattern = re.compile(r"(\s" + re.escape(("\\" + instance + " ") if not re.fullmatch(r"\w+", instance) else instance)
                             + r"\s*\(.*?\.SI\()([^)]*)(\))", re.S)
        replacement = "1'b0" if net is None else ("\\" + net + " " if not re.fullmatch(r"\w+", net) else net)
        text, count = pattern.subn(lambda match: match.group(1) + replacement + match.group(3), text, count=1)
        if count != 1:
            fail(f"mutant not applied to {instance}")
    return text


# SIMULATION FILES

def strip_physical(text):
    kept = []
    for statement in text.split(";"):
        if PHYSICAL.match(statement.strip()):
            continue
        kept.append(statement)
    return ";".join(kept)


def cell_models(build, cells):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    libraries = []
    for vt in ("L", "R", "SL"):
        name = VT_NAMES[vt]
        libraries += [f"{platform}/asap7sc7p5t_AO_{name}_TT_nldm_211120.lib.gz",
                      f"{platform}/asap7sc7p5t_INVBUF_{name}_TT_nldm_220122.lib.gz",
                      f"{platform}/asap7sc7p5t_OA_{name}_TT_nldm_211120.lib.gz",
                      f"{platform}/asap7sc7p5t_SIMPLE_{name}_TT_nldm_211120.lib.gz",
                      f"{platform}/asap7sc7p5t_SEQ_{name}_TT_nldm_220123.lib"]
    script = "".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
    script += "write_verilog -noattr cells.v\n"
    with open(os.path.join(build, "cells.ys"), "w") as handle:
        handle.write(script)
    run(["yosys", "-q", "-s", "cells.ys"], os.path.join(build, "cells.log"), cwd=build)

    # The clock gate has a latch that read_liberty does not model, so it takes the latch model of the macros folder.
    macro_folder = os.path.join(ROOT, "tb/macros")
    with open(os.path.join(macro_folder, "ICGx1_ASAP7_75t_R.sv")) as handle:
        template = handle.read()
    template = "\n".join(line for line in template.splitlines() if not line.startswith("//"))
    with open(os.path.join(build, "cells.v")) as handle:
        modelled = set(re.findall(r"^module (\S+)\(", handle.read(), re.M))
    with open(os.path.join(build, "clock_gates.sv"), "w") as handle:
        for cell in sorted(cells):
            if cell.startswith("ICG") and cell != "ICGx1_ASAP7_75t_R":
                handle.write(template.replace("ICGx1_ASAP7_75t_R", cell) + "\n")
    missing = [cell for cell in cells if cell not in modelled and not cell.startswith(("ICG", "fakeram", "nds_part")) and not PHYSICAL.match(cell)]
    if missing:
        fail(f"no cell model for {' '.join(sorted(missing))}")
    return [os.path.join(build, "cells.v"), os.path.join(build, "clock_gates.sv"),
            os.path.join(macro_folder, "ICGx1_ASAP7_75t_R.sv")] + \
        sorted(os.path.join(macro_folder, name) for name in os.listdir(macro_folder)
               if name.endswith(".sv") and not name.startswith("ICG"))


def bench(build, module, chains, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_tb;", "  logic clk = 1'b0;",
             f"  logic [{chains - 1}:0] scan_in = '0;", f"  logic [{chains - 1}:0] stimulus [{cycles}];",
             "  integer log;", "", "  always #5 clk = ~clk;", ""]
    connections = []
    for direction, port, width in module.ports:
        if port in ("clk", "scan_in"):
            connections.append(f".{port}({port})")
        elif direction == "output":
            if port == "scan_out":
                lines.insert(4, f"  wire [{chains - 1}:0] scan_out;")
                connections.append(".scan_out(scan_out)")
            else:
                connections.append(f".{port}()")
        elif port in ("scan_en", "test_mode", "rst_n", "rst_lite_n"):
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines += ["", "  initial begin", '    $readmemh("stimulus.hex", stimulus);', '    log = $fopen("scan_out.hex", "w");',
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin", "      @(negedge clk);",
              '      $fwrite(log, "%h\\n", scan_out);', "      scan_in = stimulus[cycle];", "    end",
              "    $fclose(log);", "    $finish;", "  end", "", "endmodule", ""]
    path = os.path.join(build, "scan_tb.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["nds_part", "nds_top"], default="nds_part")
    parser.add_argument("--build", default=os.path.join(ROOT, "build/scan_sim"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mutate", choices=["swap", "tie"])
    parser.add_argument("--netlist", help="netlist of the level, instead of its routed final.v")
    parser.add_argument("--part-netlist", help="the partition's netlist inside the top (the ECO revision's)")
    parser.add_argument("--tag", default="", help="suffix of the run's build folder")
    options = parser.parse_args()
    start = time.time()
    build = os.path.join(options.build, options.level + (f"_{options.mutate}" if options.mutate else "") + options.tag)
    netlists = {level: os.path.join(ROOT, "build/flow", level, "final.v") for level in ("nds_part", "nds_top")}
    if options.part_netlist:
        netlists["nds_part"] = os.path.abspath(options.part_netlist)
    if options.netlist:
        netlists[options.level] = os.path.abspath(options.netlist)
    os.makedirs(build, exist_ok=True)

    # trace
    part_modules, part_text = read_modules(netlists["nds_part"])
    part = part_modules["nds_part"]
    part_chains = trace(part, 24, {})
    expected = {chain: length for chain, length in flow_lengths("nds_part").items()}
    if options.level == "nds_part":
        module, chains, text = part, part_chains, part_text
        count = 24
        sources = [part_text]
    else:
        top_modules, text = read_modules(netlists["nds_top"])
        module = top_modules["nds_top"]
        chains = trace(module, 104, {"nds_part": part_chains})
        expected = {24 * p + chain: length for p in range(4) for chain, length in expected.items()}
        expected.update(flow_lengths("nds_top"))
        count = 104
        sources = [part_text]
    if options.mutate:
        text = mutate(options.mutate, module, chains, text)
        modules = {module.name: Module(module.name, re.search(r"module\s+\S+\s*\(.*?\);(.*?)endmodule", text, re.S).group(1))}
        modules[module.name].ports = module.ports
        chains = trace(modules[module.name], count, {"nds_part": part_chains})
    if options.level == "nds_top":
        sources.append(text)
    else:
        sources = [text]
    print(f"NETLIST {netlists[options.level]}")
    print(f"TRACE {options.level}: {count} chains, {sum(chain['length'] for chain in chains.values())} scan flops "
          f"({time.time() - start:.0f} s)")

    # simulation
    cells = set(cell for _, (cell, _) in part.instances.items()) | set(cell for _, (cell, _) in module.instances.items())
    models = cell_models(build, cells)
    netlist = os.path.join(build, "netlist.v")
    with open(netlist, "w") as handle:
        for source in sources:
            handle.write(strip_physical(source))
    longest = max(list(expected.values()) + [chain["length"] for chain in chains.values()])
    cycles = 2 * longest + 256
    generator = random.Random(options.seed)
    stimulus = [generator.getrandbits(count) for _ in range(cycles)]
    with open(os.path.join(build, "stimulus.hex"), "w") as handle:
        handle.write("".join(f"{word:0{(count + 3) // 4}x}\n" for word in stimulus))
    testbench = bench(build, module, count, cycles)
    compile_start = time.time()
    run(["verilator", "--binary", "--timing", "-O1", "-j", str(options.threads), "--build-jobs", str(options.threads),
         "--top-module", "scan_tb", "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-MULTIDRIVEN", "-Mdir", "obj"] + models + [netlist, testbench],
        os.path.join(build, "verilator.log"), cwd=build)
    compiled = time.time() - compile_start
    run([os.path.join(build, "obj/Vscan_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{options.seed}"],
        os.path.join(build, "run.log"), cwd=build)
    with open(os.path.join(build, "scan_out.hex")) as handle:
        observed = [int(line, 16) if re.fullmatch(r"[0-9a-fA-F]+", line.strip()) else None for line in handle]
    if len(observed) != cycles or None in observed:
        fail(f"scan_out.hex has {len(observed)} lines for {cycles} cycles or an X/Z value")
    print(f"SIM {cycles} shift cycles, compile {compiled:.0f} s, total {time.time() - start:.0f} s")

    # compare
    # Output sampled before the input of the same cycle is applied, so out[t] = in[t - length], inverted
    # when the chain has an odd number of inversions.
    def delays(stream_out, stream_in):
        matches = []
        for delay in range(1, cycles - 255):
            mask = (1 << (cycles - delay)) - 1
            difference = ((stream_out >> delay) ^ stream_in) & mask
            if difference == 0:
                matches.append((delay, "same"))
            elif difference == mask:
                matches.append((delay, "inverted"))
        return matches

    streams_in = [sum(((word >> chain) & 1) << cycle for cycle, word in enumerate(stimulus)) for chain in range(count)]
    mismatches = 0
    print(f"{'chain':>5} {'flow':>5} {'netlist':>7} {'inv':>4} {'measured':>8} {'polarity':>8}  result")
    for chain in range(count):
        stream_out = sum(((word >> chain) & 1) << cycle for cycle, word in enumerate(observed))
        matches = delays(stream_out, streams_in[chain])
        traced = chains[chain]
        polarity = "inverted" if traced["inversions"] % 2 else "same"
        problems = []
        if traced["error"]:
            problems.append("trace " + traced["error"])
        if traced["length"] != expected.get(chain):
            problems.append("netlist length differs from flow")
        if len(matches) != 1:
            problems.append(f"{len(matches)} delays match")
            measured, measured_polarity = "-", "-"
            for source in range(count):
                for delay, sense in delays(stream_out, streams_in[source]) if source != chain else []:
                    problems.append(f"shows scan_in[{source}] after {delay} cycles ({sense})")
        else:
            measured, measured_polarity = matches[0]
            if measured != expected.get(chain) or measured != traced["length"]:
                problems.append("length")
            if measured_polarity != polarity:
                problems.append("polarity")
        mismatches += bool(problems)
        print(f"{chain:5d} {expected.get(chain, '-'):>5} {traced['length']:7d} {traced['inversions']:4d} {measured:>8} "
              f"{measured_polarity:>8}  {'ok' if not problems else 'MISMATCH ' + ', '.join(problems)}")
    if mismatches:
        fail(f"{options.level} scan shift: {mismatches} of {count} chains mismatch")
    print(f"PASS {options.level} scan shift: {count} chains, longest {longest} flops, {cycles} cycles")


if __name__ == "__main__":
    main()
