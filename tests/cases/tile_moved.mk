# A 16-lane partition floorplan one row taller than the tile; check_dropin.py must fail on it.
export DIE_AREA = 0.000 0.000 111.888 178.470
export CORE_AREA = 1.080 1.080 110.808 177.390
