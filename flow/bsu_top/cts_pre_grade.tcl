# bsu_top clock tree hook of the 1.1 GHz grade, ahead of the tree

source $::env(BSU_ROOT)/flow/bsu_top/cts_pre.tcl

# Root cell
# Free to pick any of the four buffers at the root, the builder started the grade's trunk with a BUFx8
# and a BUFx4, ended it 13 to 21 um further south than bsu_top16's and balanced the lower stages to
# that split, about 60 ps later than bsu_top16. Started with bsu_top16's root cell (BUFx6f), it builds
# bsu_top16's trunk of BUFx6f, BUFx6f and BUFx12 on the grade's placement, and its lower stages from
# there. The flow reads CTS_ARGS after this hook.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -root_buf BUFx6f_ASAP7_75t_L"
puts "cts_pre_grade: tree rooted on BUFx6f_ASAP7_75t_L"
