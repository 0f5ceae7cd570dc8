# Wadena-BSU top level with 16-lane partitions, the faster grade at 1.1 GHz (core period 0.909 ns)
# Its die, partition placements and bumps are bsu_top16's, so it includes the 16-lane top's bumps.
include = ["signoff/bsu_top16_1100.limits.toml", "signoff/bsu_top.base.toml", "signoff/bsu_top16.bumps.toml"]

# Partition views
# CI runs the early check of the top's synthesized netlist on the placed partition's views
# (-D part_views=build/bsu_part16_1100/placed), so that it never routes the partition.
[vars]
level = "bsu_top16_1100"
part = "bsu_part16_1100"
design = "designs/bsu_top16_1100.json"
part_views = "build/bsu_part16_1100/out"
