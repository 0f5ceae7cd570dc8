# Wadena-BSU top level: the sign-off settings of both builds
# Included by signoff/bsu_top.toml (8-lane partitions, the released build) and signoff/bsu_top16.toml
# (16 lanes, the derivative). They set $level, $part (the partition's level), $design and $part_views,
# and include the bumps of their own die.
design = "$design"

[files]
synth = "build/$level/out/synth.v"
def = "build/$level/out/final.def"
gds = "build/$level/out/final.gds"

[[macro]]
name = "bsu_part"
lef = "$part_views/bsu_part.lef"
gds = "build/$part/out/bsu_part.gds"
report = "build/signoff/$part/report.json"
lib = { slow = "$part_views/bsu_part_slow.lib", fast = "$part_views/bsu_part_fast.lib", typical = "$part_views/bsu_part_typical.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Static IR drop in functional mode, fed from the bumps
# Each rail's bumps stand on a 50 um grid over its M9 straps, the VSS grid offset by half a pitch from
# the VDD grid. A bump is a 16 um pad, so each feeds its strap at five points over that length. The
# points of each die are in the level's bumps file.
[power]
mode = "func"

# Scan is added in layout
# The flops are swapped for scan flops after the floorplan and the chains stitched after global
# placement, so the RTL and the synthesized netlist have the scan ports tied off.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, after u_part3 and ahead of the scan_out pins, with a lockup latch on chain 7"

[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "lockup latch on core_clk between the core-domain flops and the APB-domain flops that end scan chain 7"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the interface specification ignores byte address bits 1:0, and no APB register has bits above 15"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "core_rst_n is asynchronous and reaches the two-flop reset synchronizer of the core domain"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
modes = ["func"]
reason = "apb_rst_n is asynchronous and reaches the two-flop reset synchronizer of the APB domain"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_apb.u_core_running_sync.stage1"]
reason = "the APB side watches the raw core reset through a two-flop synchronizer on apb_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_part*.core_rst_n"]
reason = "each partition synchronizes the raw core reset in its own two-flop reset synchronizer, which the partition's sign-off checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack", "u_apb.config_loaded", "u_apb.req"]
reason = "configuration transfer handshake, each signal through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.transfer_narrow_step", "u_apb.transfer_hash_seed"]
to = ["u_apb.cfg_narrow_step", "u_apb.cfg_hash_seed"]
reason = "the snapshot is held for the whole handshake and the core copy loads on the synchronized request"

# Each mode reads the core period from the partition level's design description, whose period the
# top's equals (constraints/bsu_period.tcl).
[[mode]]
name = "func"
sdc = ["constraints/bsu_top.func.sdc"]
vars = { BSU_DESIGN = "designs/$part.json" }

[[mode]]
name = "shift"
sdc = ["constraints/bsu_top.shift.sdc"]
vars = { BSU_DESIGN = "designs/$part.json" }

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
