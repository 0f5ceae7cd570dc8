# The 16-lane tile's outline, which the 1.1 GHz grade keeps (Wadena-BSU plan, Faster speed grade).
# Copied from bsu_part16's floorplan as make floorplan-part16 wrote it at f6dc185 (release 1.3);
# make check-tile16-1100 fails when the 16-lane build's floorplan differs from it.
export DIE_AREA = 0.000 0.000 111.888 178.200
export CORE_AREA = 1.080 1.080 110.808 177.120
