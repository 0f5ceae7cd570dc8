# bsu_top routing and finishing settings

# Global route
# Without -allow_congestion, a route that ends with overflow stops the flow ahead of detailed routing.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/grt_pre.tcl
# The repair on global-route parasitics buffered 54,621 nets and left 1.26 million tracks of
# overflow, so the top keeps the repair of the tree step.
export SKIP_INCREMENTAL_REPAIR = 1

# Antennas
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Final report
export PRE_FINAL_REPORT_TCL = $(flow_dir)/final_pre.tcl
