# Wadena-BSU partition at 8 distance lanes, the released build, tested where it stands in the top
include = ["signoff/bsu_part.limits.toml", "signoff/bsu_part.base.toml", "signoff/bsu_part.ports.toml"]

[vars]
level = "bsu_part"
