include = "signoff/nds_part.limits.toml"
design = "designs/nds_part.json"

# The layout folder; a trial layout elsewhere is judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "build/syn/nds_part/synth.v"
def = "$flow/nds_part/final.def"
gds = "$flow/nds_part/final.gds"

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
files = ["tb/nds_tb_pkg.sv", "tb/nds_part_tb.sv"]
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
