# bsu_part functional mode at 900 ps, which the routed partition must fail

set core_period 900
set bsu_level bsu_part
set core_cycle 1000
source constraints/bsu_part.sdc
set_case_analysis 0 [get_ports scan_en]
