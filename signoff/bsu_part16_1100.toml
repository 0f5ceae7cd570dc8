# Wadena-BSU partition at 16 distance lanes, the faster grade at 1.1 GHz (core period 0.909 ns), tested
# where it stands in the top. Its outline, pins and blockages are bsu_part16's; its port budgets are its own.
include = ["signoff/bsu_part16_1100.limits.toml", "signoff/bsu_part.base.toml", "signoff/bsu_part16_1100.ports.toml"]

[vars]
level = "bsu_part16_1100"
