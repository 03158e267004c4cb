# Wire parasitics for placement-based estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# The clock is routed on M4 and M5, and the platform's estimate of 51 ohm/um is
# nearly three times that of M5. Estimating the clock on M5 keeps the insertion
# delay that repair sees close to the routed one.
set_wire_rc -clock -layer M5
