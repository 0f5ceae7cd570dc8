# bsu_part scan shift mode

source constraints/bsu_period.tcl
set core_period 10000
set budget_mode shift
source constraints/bsu_part.sdc

# Shift mode
# scan_en is held high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
