# Setup repair of the placed top
# The placement stage repairs only slew and load, and the long spine wires leave setup to chance,
# so setup is repaired here on placement parasitics with ideal clocks. Hold waits for the tree.

# The detailed placement step sets no dont-use list of its own, and without one the repair takes
# the barred cells.
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
