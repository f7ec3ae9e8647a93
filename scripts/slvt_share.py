#!/usr/bin/env python3
import argparse
import re
import sys

CELL_NAME = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def count(path):
    flavours = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    others = {}
    modules = 0
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    for statement in statements(text):
        words = statement.split()
        head = words[0]
        if head == "endmodule" and len(words) > 1:
            head = words[1]
            words = words[1:]
        if head == "module":
            modules += 1
            continue
        if head in KEYWORDS:
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:80]}")
        cell = match.group(1)
        flavour = CELL_NAME.search(cell)
        if flavour:
            flavours[flavour.group(1)] += 1
        else:
            others[cell] = others.get(cell, 0) + 1
    if not modules:
        raise ValueError("no module in the netlist")
    return flavours, others


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a gate netlist")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        flavours, others = count(args.netlist)
    except (OSError, ValueError) as error:
        print(f"SLVT FAIL: {args.netlist}: {error}")
        return 2

    total = sum(flavours.values())
    if total == 0:
        print(f"SLVT FAIL: {args.netlist}: no standard cell found")
        return 2

    share = 100.0 * flavours["SL"] / total
    print(f"netlist {args.netlist}")
    print(f"cells {total} (SLVT {flavours['SL']}, LVT {flavours['L']}, RVT {flavours['R']}, SRAM {flavours['SRAM']})")
    for cell, number in sorted(others.items()):
        print(f"not counted {number} {cell}")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"SLVT {verdict}: {share:.1f}% of cells, limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
