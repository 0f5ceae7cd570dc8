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
