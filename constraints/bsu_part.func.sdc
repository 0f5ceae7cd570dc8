# bsu_part functional mode

source constraints/bsu_period.tcl
set core_period $core_cycle
source constraints/bsu_part.sdc

# Functional mode
# scan_en stays low outside shift, so the scan inputs are not timed.
set_case_analysis 0 [get_ports scan_en]
