# bsu_top constraints for synthesis and layout

source constraints/bsu_period.tcl
set core_period $core_cycle
set apb_period 10000
source constraints/bsu_top.sdc

# Hold of the north inputs
# The north port registers settle at the lower edge of the north region, 90 to 100 um below their
# pins, so each north input crosses a long wire ahead of its register. The flow's hold repair after
# the tree sees that wire at the platform's mean signal RC; routed on the upper layers it is 14 to
# 19 ps faster (run record top_hold_1). Release 1.2 therefore repaired these inputs in layout against
# a least input delay 20 ps earlier than the budget's. The post-route ECO stage now repairs their hold
# on the routed layout with the sign-off's parasitics, up to the same 20 ps margin, so layout times
# them at the budget's 0 ps, as sign-off and the hand-off SDC do; make port-hold reports their routed
# hold against that margin.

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
