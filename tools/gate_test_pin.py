#!/usr/bin/env python3
import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source, encoding="utf-8") as handle:
        text = handle.read()

    if not re.search(r"^\s*input\s+scan_en\s*;", text, re.M):
        print(f"gate_test_pin: {source} has no input scan_en")
        return 1

    # gatesyn ties the test pin of the clock gates that it infers (clockgate$_N) low. Shift needs every gate
    # open, so those pins move onto scan_en, as the RTL's own gates have them.
    gate = re.compile(r"(ICGx\w+_ASAP7_75t_\w+\s+clockgate\$_\d+\s*\((?:[^;]*?))\.SE\(([^)]*)\)")
    tied = set()

    def connect(match):
        tied.add(match.group(2).strip())
        return match.group(1) + ".SE(scan_en)"

    text, moved = gate.subn(connect, text)
    inferred = len(re.findall(r"\sclockgate\$_\d+\s*\(", text))
    if moved != inferred:
        print(f"gate_test_pin: {inferred} inferred clock gates, {moved} test pins moved")
        return 1

    for net in tied:
        if not re.search(r"TIELO\w*\s+\S+\s*\(\s*\.L\(" + re.escape(net) + r"\)", text):
            print(f"gate_test_pin: {net} on a gate's test pin is not a tie-low net")
            return 1

    with open(target, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"gate_test_pin: {moved} inferred clock gates now take scan_en (were on {', '.join(sorted(tied)) or 'nothing'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
