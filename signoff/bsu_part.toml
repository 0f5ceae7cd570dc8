# Wadena-BSU partition, tested where it stands in the top
include = "signoff/bsu_part.limits.toml"
design = "designs/bsu_part.json"

[files]
synth = "build/bsu_part/out/synth.v"
def = "build/bsu_part/out/final.def"
gds = "build/bsu_part/out/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
