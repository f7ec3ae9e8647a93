#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "cell_causes.py")

PARTITION_LEF = """MACRO nds_part
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END nds_part
"""

HEADER = """module nds_top (clk, d, q);
 input clk;
 input d;
 output q;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(d), .QN(n1));
 BUFx2_ASAP7_75t_R hold1 (.A(n1), .Y(n2));
 DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(n2), .QN(q));
"""

CASES = {
    # The repair left an inverter behind whose output drives nothing: counted, not a failure.
    "open": (HEADER + " INVx1_ASAP7_75t_R rebuffer7 (.A(n1), .Y(n3));\nendmodule\n",
             0, "CAUSES nds_top     repair drives no pin"),
    # Two buffers that drive each other end on no pin and leave no net open: the netlist is not understood.
    "loop": (HEADER + " BUFx2_ASAP7_75t_R rebuffer8 (.A(n4), .Y(n3));\n"
             " BUFx2_ASAP7_75t_R rebuffer9 (.A(n3), .Y(n4));\nendmodule\n",
             1, "CAUSES FAIL cannot read: rebuffer"),
}


def run(name, netlist, expected_status, expected_text, platform):
    with tempfile.TemporaryDirectory() as folder:
        for level in ("nds_top", "nds_part"):
            os.makedirs(os.path.join(folder, level))
        with open(os.path.join(folder, "nds_part", "nds_part.lef"), "w") as handle:
            handle.write(PARTITION_LEF)
        with open(os.path.join(folder, "nds_top", "final.v"), "w") as handle:
            handle.write(netlist)
        result = subprocess.run([sys.executable, SCRIPT, "--flow", folder, "--level", "nds_top",
                                 "--platform", platform], capture_output=True, text=True)
    passed = result.returncode == expected_status and expected_text in result.stdout
    print(f"{'pass' if passed else 'FAIL'} {name}: exit {result.returncode}, "
          f"{(result.stdout.strip().splitlines() or [result.stderr.strip()])[-1 if result.returncode else 0]}")
    return passed


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    results = [run(name, *case, platform) for name, case in CASES.items()]
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
