# Layout settings that break the floorplan rules

export CORE_AREA         = 2.16 2.16 97.84 97.84
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
