# The 8-lane tile's outline, which release 1.5 keeps (Wadena-BSU plan, Power recovery at 8 lanes).
# Copied from bsu_top's floorplan as make floorplan-top wrote it at f2faaf7 (release 1.4).
export DIE_AREA = 0.000 0.000 277.182 359.640
export CORE_AREA = 1.080 1.080 276.102 358.560
