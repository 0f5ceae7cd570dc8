# bsu_part timing views for the top, as the flow constraints but without boundary drivers

set core_period 1000
set timing_view 1
source constraints/bsu_part.sdc
