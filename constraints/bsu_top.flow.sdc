# bsu_top constraints for synthesis and layout

set core_period 1000
set apb_period 10000
source constraints/bsu_top.sdc

# Hold margin of the north inputs in layout
# The north port registers settle at the lower edge of the north region, 90 to 100 um below their
# pins, so each north input crosses a long wire ahead of its register. The flow repairs hold once,
# after the tree, on placement parasitics, which take that wire at the platform's mean signal RC.
# Routed on the upper layers it is 14 to 19 ps faster, and the clock at those registers moved up
# to 4 ps later, so the 20 ps that the repair kept in hand fell to +3.6 ps at sign-off at 16 lanes
# and +8.2 ps at 8 (the run record top_hold_1). Layout therefore repairs these inputs against a
# least input delay 20 ps earlier than the budget's; sign-off and the hand-off SDC time them at
# the budget's 0 ps. Setup is unchanged.
set_input_delay {*}$core_outside -min -20 $north_inputs

# scan_en is left free here so that layout buffers it at the functional clock and repairs hold on
# the shift paths. The sign-off modes hold it by case analysis.

# scan_en enters at the south edge and fans out to every scan flop of the spine and to the four
# partitions, whose own trees take about 430 ps of the cycle. It changes only between shift and
# capture, and shift runs at 10 ns, so its setup is checked over ten core cycles. Hold keeps the
# single-cycle check.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# scan_en also reaches the APB flops, where the one-cycle bound of the clock crossing would apply
# in place of the ten cycles above. It gets the same ten cycles.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks apb_clk]
