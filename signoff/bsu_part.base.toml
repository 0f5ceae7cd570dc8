# Wadena-BSU partition: the sign-off settings of both builds
# Included by signoff/bsu_part.toml (8 distance lanes, the released build), signoff/bsu_part16.toml
# (16 lanes, the derivative) and signoff/bsu_part16_1100.toml (16 lanes at 1.1 GHz), which set $level
# to their own name. The lane count is the define of the
# level's design description; the build, layout and hand-off folders carry the level's name.
design = "designs/$level.json"

[files]
synth = "build/$level/out/synth.v"
def = "build/$level/out/final.def"
gds = "build/$level/out/bsu_part.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Scan is added in layout
# The flops are swapped for scan flops after the floorplan and the chains stitched after global
# placement, so the RTL and the synthesized netlist have the scan ports tied off.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Reset synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "core_rst_n is asynchronous and reaches only the two-flop reset synchronizer"

# Static IR drop in functional mode. The supplies are fed over the block pins, the M5 straps on
# which the top's M6 straps land.
[power]
mode = "func"

# Each mode reads the core period from the level's design description (constraints/bsu_period.tcl).
[[mode]]
name = "func"
sdc = ["constraints/bsu_part.func.sdc"]
vars = { BSU_DESIGN = "designs/$level.json" }

[[mode]]
name = "shift"
sdc = ["constraints/bsu_part.shift.sdc"]
vars = { BSU_DESIGN = "designs/$level.json" }

# The partition's port budgets are bounds keyed by level: signoff/bsu_part.ports.toml for the 1.0 GHz
# levels and signoff/bsu_part16_1100.ports.toml for the 1.1 GHz grade, included by each level.

[[allow]]
what = "unread_input"
names = ["l_head[1]", "q_desc[73]", "q_desc[74]", "q_desc[75]", "q_desc[76]", "q_desc[77]", "q_desc[78]", "q_desc[79]", "q_desc[86]", "q_desc[87]", "q_desc[94]", "q_desc[95]"]
reason = "reserved header bit and unused descriptor bits, which the interface specification says are ignored"
