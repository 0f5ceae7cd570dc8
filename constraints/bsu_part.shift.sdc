# bsu_part scan shift mode

set core_period 10000
source constraints/bsu_part.sdc

# Shift mode
set_case_analysis 1 [get_ports scan_en]
