# bsu_top constraints for synthesis and layout

set core_period 1000
set apb_period 10000
source constraints/bsu_top.sdc

# scan_en is left free here so that layout buffers it at the functional clock and repairs hold on
# the shift paths. The sign-off modes hold it by case analysis.
