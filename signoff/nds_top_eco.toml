include = "signoff/nds_top.limits.toml"
design = "designs/nds_top_eco.json"

# The layout and synthesis folders, and the ECO partition's own sign-off run; a trial elsewhere is judged with
# -D flow=FOLDER -D syn=FOLDER -D part_signoff=FOLDER. The top's own cells and wires are the base revision's,
# and its GDS holds the ECO partition's layout.
[vars]
flow = "build/flow"
syn = "build/syn"
part_signoff = "build/signoff/nds_part_eco"

[files]
synth = "$syn/nds_top/synth.v"
def = "$flow/nds_top/final.def"
gds = "$flow/nds_top_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nds_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nds_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.sv"]

[[macro]]
name = "nds_part"
lef = "$flow/nds_part_eco/nds_part.lef"
gds = "$flow/nds_part_eco/final.gds"
lib = { slow = "$flow/nds_part_eco/nds_part_slow.lib", typical = "$flow/nds_part_eco/nds_part_typical.lib", fast = "$flow/nds_part_eco/nds_part_fast.lib" }
report = "$part_signoff/report.json"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every burst is two beats (ARLEN 1), and the read master counts the beats of each ID itself, so that a third beat is dropped as stray"

[[allow]]
what = "unread_input"
names = ["lite_awaddr[0]", "lite_awaddr[1]", "lite_araddr[0]", "lite_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset inside a word is not decoded"

[[allow]]
what = "constant_output"
names = ["axi_arlen*", "axi_arsize*", "axi_arburst*"]
reason = "every read is one burst of two 32-byte beats, INCR, so ARLEN, ARSIZE and ARBURST are fixed by the specification"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the top's 8 chains and the partitions' 96"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "scan data, captured only while scan_en is 1, which the functional mode holds at 0; the shift mode times these paths"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_lite_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through a two-stage synchronizer on their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_lite_n"]
modes = ["shift"]
reason = "test_mode passes the pins straight to the registers' reset logic, and the tester holds them inactive while it shifts"

# Budgets of the ports that the specification leaves to the project, and of every port in shift, as the
# constraints give them and give their reasons.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk_lite_en"
input_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rd*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "tex_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "lite_*"
modes = ["shift"]
input_ns = [0.0, 0.94]
output_ns = [0.0, 0.94]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0
