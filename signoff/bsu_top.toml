# Wadena-BSU top level
include = "signoff/bsu_top.limits.toml"
design = "design.json"

[files]
synth = "build/bsu_top/out/synth.v"
def = "build/bsu_top/out/final.def"
gds = "build/bsu_top/out/final.gds"

# Partition views
# CI runs the early check of the top's synthesized netlist on the placed partition's views
# (-D part_views=build/bsu_part/placed), so that it never routes the partition.
[vars]
part_views = "build/bsu_part/out"

[[macro]]
name = "bsu_part"
lef = "$part_views/bsu_part.lef"
gds = "build/bsu_part/out/bsu_part.gds"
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
# the VDD grid. A bump is a 16 um pad, so each feeds its strap at five points over that length.
[power]
mode = "func"
sources.VDD = [
  ["M9", 9.76, 26.76], ["M9", 9.76, 30.76], ["M9", 9.76, 34.76], ["M9", 9.76, 38.76], ["M9", 9.76, 42.76],
  ["M9", 59.76, 26.76], ["M9", 59.76, 30.76], ["M9", 59.76, 34.76], ["M9", 59.76, 38.76], ["M9", 59.76, 42.76],
  ["M9", 109.76, 26.76], ["M9", 109.76, 30.76], ["M9", 109.76, 34.76], ["M9", 109.76, 38.76], ["M9", 109.76, 42.76],
  ["M9", 159.76, 26.76], ["M9", 159.76, 30.76], ["M9", 159.76, 34.76], ["M9", 159.76, 38.76], ["M9", 159.76, 42.76],
  ["M9", 209.76, 26.76], ["M9", 209.76, 30.76], ["M9", 209.76, 34.76], ["M9", 209.76, 38.76], ["M9", 209.76, 42.76],
  ["M9", 259.76, 26.76], ["M9", 259.76, 30.76], ["M9", 259.76, 34.76], ["M9", 259.76, 38.76], ["M9", 259.76, 42.76],
  ["M9", 9.76, 76.76], ["M9", 9.76, 80.76], ["M9", 9.76, 84.76], ["M9", 9.76, 88.76], ["M9", 9.76, 92.76],
  ["M9", 59.76, 76.76], ["M9", 59.76, 80.76], ["M9", 59.76, 84.76], ["M9", 59.76, 88.76], ["M9", 59.76, 92.76],
  ["M9", 109.76, 76.76], ["M9", 109.76, 80.76], ["M9", 109.76, 84.76], ["M9", 109.76, 88.76], ["M9", 109.76, 92.76],
  ["M9", 159.76, 76.76], ["M9", 159.76, 80.76], ["M9", 159.76, 84.76], ["M9", 159.76, 88.76], ["M9", 159.76, 92.76],
  ["M9", 209.76, 76.76], ["M9", 209.76, 80.76], ["M9", 209.76, 84.76], ["M9", 209.76, 88.76], ["M9", 209.76, 92.76],
  ["M9", 259.76, 76.76], ["M9", 259.76, 80.76], ["M9", 259.76, 84.76], ["M9", 259.76, 88.76], ["M9", 259.76, 92.76],
  ["M9", 9.76, 126.76], ["M9", 9.76, 130.76], ["M9", 9.76, 134.76], ["M9", 9.76, 138.76], ["M9", 9.76, 142.76],
  ["M9", 59.76, 126.76], ["M9", 59.76, 130.76], ["M9", 59.76, 134.76], ["M9", 59.76, 138.76], ["M9", 59.76, 142.76],
  ["M9", 109.76, 126.76], ["M9", 109.76, 130.76], ["M9", 109.76, 134.76], ["M9", 109.76, 138.76], ["M9", 109.76, 142.76],
  ["M9", 159.76, 126.76], ["M9", 159.76, 130.76], ["M9", 159.76, 134.76], ["M9", 159.76, 138.76], ["M9", 159.76, 142.76],
  ["M9", 209.76, 126.76], ["M9", 209.76, 130.76], ["M9", 209.76, 134.76], ["M9", 209.76, 138.76], ["M9", 209.76, 142.76],
  ["M9", 259.76, 126.76], ["M9", 259.76, 130.76], ["M9", 259.76, 134.76], ["M9", 259.76, 138.76], ["M9", 259.76, 142.76],
  ["M9", 9.76, 176.76], ["M9", 9.76, 180.76], ["M9", 9.76, 184.76], ["M9", 9.76, 188.76], ["M9", 9.76, 192.76],
  ["M9", 59.76, 176.76], ["M9", 59.76, 180.76], ["M9", 59.76, 184.76], ["M9", 59.76, 188.76], ["M9", 59.76, 192.76],
  ["M9", 109.76, 176.76], ["M9", 109.76, 180.76], ["M9", 109.76, 184.76], ["M9", 109.76, 188.76], ["M9", 109.76, 192.76],
  ["M9", 159.76, 176.76], ["M9", 159.76, 180.76], ["M9", 159.76, 184.76], ["M9", 159.76, 188.76], ["M9", 159.76, 192.76],
  ["M9", 209.76, 176.76], ["M9", 209.76, 180.76], ["M9", 209.76, 184.76], ["M9", 209.76, 188.76], ["M9", 209.76, 192.76],
  ["M9", 259.76, 176.76], ["M9", 259.76, 180.76], ["M9", 259.76, 184.76], ["M9", 259.76, 188.76], ["M9", 259.76, 192.76],
  ["M9", 9.76, 226.76], ["M9", 9.76, 230.76], ["M9", 9.76, 234.76], ["M9", 9.76, 238.76], ["M9", 9.76, 242.76],
  ["M9", 59.76, 226.76], ["M9", 59.76, 230.76], ["M9", 59.76, 234.76], ["M9", 59.76, 238.76], ["M9", 59.76, 242.76],
  ["M9", 109.76, 226.76], ["M9", 109.76, 230.76], ["M9", 109.76, 234.76], ["M9", 109.76, 238.76], ["M9", 109.76, 242.76],
  ["M9", 159.76, 226.76], ["M9", 159.76, 230.76], ["M9", 159.76, 234.76], ["M9", 159.76, 238.76], ["M9", 159.76, 242.76],
  ["M9", 209.76, 226.76], ["M9", 209.76, 230.76], ["M9", 209.76, 234.76], ["M9", 209.76, 238.76], ["M9", 209.76, 242.76],
  ["M9", 259.76, 226.76], ["M9", 259.76, 230.76], ["M9", 259.76, 234.76], ["M9", 259.76, 238.76], ["M9", 259.76, 242.76],
  ["M9", 9.76, 276.76], ["M9", 9.76, 280.76], ["M9", 9.76, 284.76], ["M9", 9.76, 288.76], ["M9", 9.76, 292.76],
  ["M9", 59.76, 276.76], ["M9", 59.76, 280.76], ["M9", 59.76, 284.76], ["M9", 59.76, 288.76], ["M9", 59.76, 292.76],
  ["M9", 109.76, 276.76], ["M9", 109.76, 280.76], ["M9", 109.76, 284.76], ["M9", 109.76, 288.76], ["M9", 109.76, 292.76],
  ["M9", 159.76, 276.76], ["M9", 159.76, 280.76], ["M9", 159.76, 284.76], ["M9", 159.76, 288.76], ["M9", 159.76, 292.76],
  ["M9", 209.76, 276.76], ["M9", 209.76, 280.76], ["M9", 209.76, 284.76], ["M9", 209.76, 288.76], ["M9", 209.76, 292.76],
  ["M9", 259.76, 276.76], ["M9", 259.76, 280.76], ["M9", 259.76, 284.76], ["M9", 259.76, 288.76], ["M9", 259.76, 292.76],
  ["M9", 9.76, 326.76], ["M9", 9.76, 330.76], ["M9", 9.76, 334.76], ["M9", 9.76, 338.76], ["M9", 9.76, 342.76],
  ["M9", 59.76, 326.76], ["M9", 59.76, 330.76], ["M9", 59.76, 334.76], ["M9", 59.76, 338.76], ["M9", 59.76, 342.76],
  ["M9", 109.76, 326.76], ["M9", 109.76, 330.76], ["M9", 109.76, 334.76], ["M9", 109.76, 338.76], ["M9", 109.76, 342.76],
  ["M9", 159.76, 326.76], ["M9", 159.76, 330.76], ["M9", 159.76, 334.76], ["M9", 159.76, 338.76], ["M9", 159.76, 342.76],
  ["M9", 209.76, 326.76], ["M9", 209.76, 330.76], ["M9", 209.76, 334.76], ["M9", 209.76, 338.76], ["M9", 209.76, 342.76],
  ["M9", 259.76, 326.76], ["M9", 259.76, 330.76], ["M9", 259.76, 334.76], ["M9", 259.76, 338.76], ["M9", 259.76, 342.76],
]
sources.VSS = [
  ["M9", 32.16, 49.16], ["M9", 32.16, 53.16], ["M9", 32.16, 57.16], ["M9", 32.16, 61.16], ["M9", 32.16, 65.16],
  ["M9", 82.16, 49.16], ["M9", 82.16, 53.16], ["M9", 82.16, 57.16], ["M9", 82.16, 61.16], ["M9", 82.16, 65.16],
  ["M9", 132.16, 49.16], ["M9", 132.16, 53.16], ["M9", 132.16, 57.16], ["M9", 132.16, 61.16], ["M9", 132.16, 65.16],
  ["M9", 182.16, 49.16], ["M9", 182.16, 53.16], ["M9", 182.16, 57.16], ["M9", 182.16, 61.16], ["M9", 182.16, 65.16],
  ["M9", 232.16, 49.16], ["M9", 232.16, 53.16], ["M9", 232.16, 57.16], ["M9", 232.16, 61.16], ["M9", 232.16, 65.16],
  ["M9", 32.16, 99.16], ["M9", 32.16, 103.16], ["M9", 32.16, 107.16], ["M9", 32.16, 111.16], ["M9", 32.16, 115.16],
  ["M9", 82.16, 99.16], ["M9", 82.16, 103.16], ["M9", 82.16, 107.16], ["M9", 82.16, 111.16], ["M9", 82.16, 115.16],
  ["M9", 132.16, 99.16], ["M9", 132.16, 103.16], ["M9", 132.16, 107.16], ["M9", 132.16, 111.16], ["M9", 132.16, 115.16],
  ["M9", 182.16, 99.16], ["M9", 182.16, 103.16], ["M9", 182.16, 107.16], ["M9", 182.16, 111.16], ["M9", 182.16, 115.16],
  ["M9", 232.16, 99.16], ["M9", 232.16, 103.16], ["M9", 232.16, 107.16], ["M9", 232.16, 111.16], ["M9", 232.16, 115.16],
  ["M9", 32.16, 149.16], ["M9", 32.16, 153.16], ["M9", 32.16, 157.16], ["M9", 32.16, 161.16], ["M9", 32.16, 165.16],
  ["M9", 82.16, 149.16], ["M9", 82.16, 153.16], ["M9", 82.16, 157.16], ["M9", 82.16, 161.16], ["M9", 82.16, 165.16],
  ["M9", 132.16, 149.16], ["M9", 132.16, 153.16], ["M9", 132.16, 157.16], ["M9", 132.16, 161.16], ["M9", 132.16, 165.16],
  ["M9", 182.16, 149.16], ["M9", 182.16, 153.16], ["M9", 182.16, 157.16], ["M9", 182.16, 161.16], ["M9", 182.16, 165.16],
  ["M9", 232.16, 149.16], ["M9", 232.16, 153.16], ["M9", 232.16, 157.16], ["M9", 232.16, 161.16], ["M9", 232.16, 165.16],
  ["M9", 32.16, 199.16], ["M9", 32.16, 203.16], ["M9", 32.16, 207.16], ["M9", 32.16, 211.16], ["M9", 32.16, 215.16],
  ["M9", 82.16, 199.16], ["M9", 82.16, 203.16], ["M9", 82.16, 207.16], ["M9", 82.16, 211.16], ["M9", 82.16, 215.16],
  ["M9", 132.16, 199.16], ["M9", 132.16, 203.16], ["M9", 132.16, 207.16], ["M9", 132.16, 211.16], ["M9", 132.16, 215.16],
  ["M9", 182.16, 199.16], ["M9", 182.16, 203.16], ["M9", 182.16, 207.16], ["M9", 182.16, 211.16], ["M9", 182.16, 215.16],
  ["M9", 232.16, 199.16], ["M9", 232.16, 203.16], ["M9", 232.16, 207.16], ["M9", 232.16, 211.16], ["M9", 232.16, 215.16],
  ["M9", 32.16, 249.16], ["M9", 32.16, 253.16], ["M9", 32.16, 257.16], ["M9", 32.16, 261.16], ["M9", 32.16, 265.16],
  ["M9", 82.16, 249.16], ["M9", 82.16, 253.16], ["M9", 82.16, 257.16], ["M9", 82.16, 261.16], ["M9", 82.16, 265.16],
  ["M9", 132.16, 249.16], ["M9", 132.16, 253.16], ["M9", 132.16, 257.16], ["M9", 132.16, 261.16], ["M9", 132.16, 265.16],
  ["M9", 182.16, 249.16], ["M9", 182.16, 253.16], ["M9", 182.16, 257.16], ["M9", 182.16, 261.16], ["M9", 182.16, 265.16],
  ["M9", 232.16, 249.16], ["M9", 232.16, 253.16], ["M9", 232.16, 257.16], ["M9", 232.16, 261.16], ["M9", 232.16, 265.16],
  ["M9", 32.16, 299.16], ["M9", 32.16, 303.16], ["M9", 32.16, 307.16], ["M9", 32.16, 311.16], ["M9", 32.16, 315.16],
  ["M9", 82.16, 299.16], ["M9", 82.16, 303.16], ["M9", 82.16, 307.16], ["M9", 82.16, 311.16], ["M9", 82.16, 315.16],
  ["M9", 132.16, 299.16], ["M9", 132.16, 303.16], ["M9", 132.16, 307.16], ["M9", 132.16, 311.16], ["M9", 132.16, 315.16],
  ["M9", 182.16, 299.16], ["M9", 182.16, 303.16], ["M9", 182.16, 307.16], ["M9", 182.16, 311.16], ["M9", 182.16, 315.16],
  ["M9", 232.16, 299.16], ["M9", 232.16, 303.16], ["M9", 232.16, 307.16], ["M9", 232.16, 311.16], ["M9", 232.16, 315.16],
]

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
