# The 8-lane tile's outline, which release 1.5 keeps (Wadena-BSU plan, Power recovery at 8 lanes).
# Copied from bsu_part's floorplan as make floorplan-part wrote it at f2faaf7 (release 1.4).
export DIE_AREA = 0.000 0.000 109.728 174.420
export CORE_AREA = 1.080 1.080 108.648 173.340
