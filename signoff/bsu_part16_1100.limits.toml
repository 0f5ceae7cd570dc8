# Wadena-BSU partition at 16 distance lanes, faster grade at 1.1 GHz: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

# Crossings are bounded at one core period
[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# The specification's macro powers at 1.0 GHz, scaled with the clock to 1.1 GHz
[power]
macro_mw.fakeram_256x128 = 4.4
macro_mw.fakeram_256x64 = 2.2
macro_mw.fakeregfile_128x64 = 1.65

# Outline of the 16-lane tile, which this grade keeps
[[goal]]
figure = "die_area_um2"
max = 20300
