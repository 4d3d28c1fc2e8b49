# Flow settings that let signals route on M9, for the floorplan check
export DIE_AREA = 0 0 280.8 140.4
export CORE_AREA = 2.7 1.35 278.1 139.05
export PASSTHRU_COLUMN_WIDTH = 10
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
