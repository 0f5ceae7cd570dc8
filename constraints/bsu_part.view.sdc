# bsu_part timing views for the top, as the flow constraints but without boundary drivers

source constraints/bsu_period.tcl
set core_period $core_cycle
set timing_view 1
source constraints/bsu_part.sdc
