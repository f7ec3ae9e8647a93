include = "signoff/nds_part.limits.toml"
design = "designs/nds_part_eco.json"

# The layout and synthesis folders; a trial elsewhere is judged with -D flow=FOLDER -D syn=FOLDER. The ECO
# revision's layout is the base revision's routed partition with the revised arbiter laid in.
[vars]
flow = "build/flow"
syn = "build/syn"

[files]
synth = "$syn/nds_part_eco/synth.v"
def = "$flow/nds_part_eco/final.def"
gds = "$flow/nds_part_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nds_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nds_part_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.sv"]

# The top's macros, which the bench around the partition holds.
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# The partition's own bench drives what the partition interface allows and the top never sends, such as a fill
# that matches no decoding entry.
[[extra_bench]]
top = "nds_part_tb"
files = ["build/eco/tb/nds_tb_pkg.sv", "build/eco/tb/nds_part_tb.sv"]
plusargs = ["+test=traffic +seed=1", "+test=traffic +seed=2", "+test=dropped_fill"]
timescale = "1ns/1ps"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top applies the test-mode reset bypass before rst_n reaches the partition, so this scan-interface port has no reader inside"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the 24 chains after placement"

# Port budgets of the partition, as its constraints give them and give their reasons. The first entry that
# matches a port binds, so the catch-all comes last.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rd_*"
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# ECO LIMITS
# The layout starts from the base revision's routed partition. The clock tree, the pins and their order, the
# outline and every cell's place are kept; logic changes. The exceptions are the four spare flops that take the
# revised rule's count, each renamed to its register, so that the start's name is gone from the placement and
# the clock tree, and the old driver of the arbiter's read request (_35854_), which the patch replaces and the
# sweep removes.
[frozen]
start = "$flow/nds_part/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_flop_*", "u_bank_arb.passed_count_q*", "_35854_"]
reason = "spare flops renamed to the count registers of the revised rule; the read request's old driver swept"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"
