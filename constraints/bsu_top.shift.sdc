# bsu_top scan shift mode

set core_period 10000
set apb_period 10000
source constraints/bsu_top.sdc

# Shift mode
set_case_analysis 1 [get_ports scan_en]
