# Wadena-BSU partition port budgets of the 1.1 GHz grade (bsu_part16_1100), from its own budget
# table, derived again at a core period of 909 ps (Wadena-BSU plan, Faster speed grade)
# The figures of the partition's budget table, as bounds on its constraints in both modes: the
# top's share at least as set there, and on every output a clock-to-pin guarantee of at least 80 ps.
[[timing.port]]
name = "l_*"
input_ns = [0.0, 0.54]
output_ns = [-0.08, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "r_*"
input_ns = [0.0, 0.45]
output_ns = [-0.08, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "q_*"
input_ns = [0.0, 0.45]
output_ns = [-0.08, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "core_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
