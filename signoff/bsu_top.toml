# Wadena-BSU top level
include = "signoff/bsu_top.limits.toml"
design = "design.json"

[files]
synth = "build/bsu_top/out/synth.v"
def = "build/bsu_top/out/final.def"
gds = "build/bsu_top/out/final.gds"

[[macro]]
name = "bsu_part"
lef = "build/bsu_part/out/bsu_part.lef"
gds = "build/bsu_part/out/bsu_part.gds"
lib = { slow = "build/bsu_part/out/bsu_part_slow.lib", fast = "build/bsu_part/out/bsu_part_fast.lib", typical = "build/bsu_part/out/bsu_part_typical.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/bsu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsu_top.shift.sdc"]

# Port budgets that the specification leaves to the project
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "core_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "apb_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "apb_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
