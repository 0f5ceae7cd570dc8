# Wadena-BSU partition at 16 distance lanes, the derivative, tested where it stands in the top
include = ["signoff/bsu_part16.limits.toml", "signoff/bsu_part.base.toml", "signoff/bsu_part.ports.toml"]

[vars]
level = "bsu_part16"
