#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys


def drop_output(netlist, top, name):
    """Turns an output of the top module into an inner wire, so the scan chains' ends are not compared."""
    start = netlist.index(f"module {top} ")
    end = netlist.index("endmodule", start)
    module = netlist[start:end]
    header_end = module.index(");") + 2
    header = re.sub(rf",\s*{name}\b|\b{name}\s*,", "", module[:header_end], count=1)
    body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{name}\s*;", rf"\1wire\2 {name};",
                          module[header_end:], count=1, flags=re.M)
    if count != 1 or header == module[:header_end]:
        raise SystemExit(f"equiv_job: no output {name} in module {top}")
    return netlist[:start] + header + body + netlist[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--folder", required=True, help="working folder, with ref.v already in its in/")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--drop-output", action="append", default=[],
                        help="an output taken off the netlist copy, as the reference was written with --remove-port")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses inputs in its working folder and paths through a link, so the job lives in the real
    # folder and its inputs one folder below it.
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    if not os.path.isfile(os.path.join(inputs, "ref.v")):
        print(f"equiv_job: no reference in {inputs}")
        return 1
    with open(args.netlist, encoding="utf-8") as handle:
        netlist = handle.read()
    for name in args.drop_output:
        netlist = drop_output(netlist, args.top, name)
    with open(os.path.join(inputs, "netlist.v"), "w", encoding="utf-8") as handle:
        handle.write(netlist)
    shutil.rmtree(os.path.join(inputs, "hints"), ignore_errors=True)
    shutil.copytree(args.hints, os.path.join(inputs, "hints"))

    # The reference holds one constant x, which golden_x: dont_care lets take any value.
    libs = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.libs)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libs}]",
        "mode: replace",
        "golden_x: dont_care",
        "coarse_cells: true",
        "clock: ['clk']",
        "hints: ['in/hints']",
        "clock_gates: as_enables",
        "constants: {scan_en: 0}",
        "budget_wall_s: 1800",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(folder, "job.yaml"), "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
