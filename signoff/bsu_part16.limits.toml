# Wadena-BSU partition at 16 distance lanes: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 1.5

# Outline at the derivative's RTL freeze: the core at 54% starting utilization of the
# synthesized 16-lane netlist with its scan flops and macros, 1.6:1 tall, and its die margin
[[goal]]
figure = "die_area_um2"
max = 20300
