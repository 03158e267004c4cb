# bc_engine: targets held by scripts/check_floorplan.tcl

export CHECK_UTILIZATION = 69
export CHECK_UTILIZATION_BAND = 5
export CHECK_ORIENT = west MY east R0
export CHECK_PIN_SIDES = * bottom
export CHECK_MAX_LAYER = M5
export CHECK_SUPPLY_LAYERS = M5
export CHECK_GRID_LAYERS = M5
