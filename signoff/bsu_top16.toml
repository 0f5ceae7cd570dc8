# Wadena-BSU top level with 16-lane partitions, the derivative
include = ["signoff/bsu_top16.limits.toml", "signoff/bsu_top.base.toml", "signoff/bsu_top16.bumps.toml"]

# Partition views
# CI runs the early check of the top's synthesized netlist on the placed partition's views
# (-D part_views=build/bsu_part16/placed), so that it never routes the partition.
[vars]
level = "bsu_top16"
part = "bsu_part16"
design = "designs/bsu_top16.json"
part_views = "build/bsu_part16/out"
