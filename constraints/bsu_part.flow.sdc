# bsu_part constraints for synthesis and layout

source constraints/bsu_period.tcl
set core_period $core_cycle
source constraints/bsu_part.sdc

# scan_en is left free here so that layout buffers it at the functional clock and repairs hold on
# the shift paths. The sign-off modes hold it by case analysis.
