# bc_cluster: targets held by scripts/check_floorplan.tcl

export CHECK_UTILIZATION =
export CHECK_ORIENT = north R0 south MX
export CHECK_PIN_SIDES = m_axis_call_* right 105 165, * left 105 165
export CHECK_CHANNEL_MAX = 10
export CHECK_MAX_LAYER = M7
export CHECK_SUPPLY_LAYERS = M9
export CHECK_GRID_LAYERS = M8 M9
