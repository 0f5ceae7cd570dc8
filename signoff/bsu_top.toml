# Wadena-BSU top level with 8-lane partitions, the released build
include = ["signoff/bsu_top.limits.toml", "signoff/bsu_top.base.toml", "signoff/bsu_top.bumps.toml"]

# Partition views
# CI runs the early check of the top's synthesized netlist on the placed partition's views
# (-D part_views=build/bsu_part/placed), so that it never routes the partition.
[vars]
level = "bsu_top"
part = "bsu_part"
design = "design.json"
part_views = "build/bsu_part/out"
