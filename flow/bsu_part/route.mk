# bsu_part routing and finishing settings

# Global route
# The stock arguments leave out -allow_congestion, so a route that ends with overflow stops the
# flow ahead of detailed routing.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/grt_pre.tcl

# Antennas
# The technology LEF has no antenna rules, so both repairs run and find nothing to mend.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
