# bc_engine, one hardened partition of the cluster

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../lib/asap7.mk)
ENGINE_FLOW := $(FLOW_LIB)/../engine

export DESIGN_NAME = bc_engine
export DESIGN_NICKNAME = engine

# Sources and constraints
export VERILOG_FILES = $(RTL_DIR)/bc_pkg.sv \
  $(sort $(wildcard $(RTL_DIR)/common/*.sv)) \
  $(sort $(wildcard $(RTL_DIR)/engine/*.sv))
export SDC_FILE = $(REPO_ROOT)/constraints/engine_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# SRAMs
ENGINE_SRAMS = fakeram_256x64 fakeram7_128x64 fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach ram,$(ENGINE_SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(ENGINE_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export MACRO_SLOW_LIBS = $(ADDITIONAL_LIBS)
export MACRO_FAST_LIBS = $(ADDITIONAL_LIBS)
export MACRO_TYPICAL_LIBS = $(ADDITIONAL_LIBS)

# Floorplan
export DIE_AREA = 0 0 $(ENGINE_WIDTH) $(ENGINE_HEIGHT)
# The core starts one row up and four sites in, so that no rail or rail via
# reaches the block's edge, where the grid would make it a supply pin.
export CORE_AREA = 0.216 0.27 $(shell awk 'BEGIN { print $(ENGINE_WIDTH) - 0.216 }') $(ENGINE_HEIGHT)
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export SRAM_STACK_GAP = 1.08
export SRAM_PIN_ROOM = 3
export SRAM_PIN_ROOM_DENSITY = 50
export PDN_TCL = $(ENGINE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(ENGINE_FLOW)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# Placement
# About 59% of the free core is taken by the synthesized cells, and 69% after the tree and repair
export PLACE_DENSITY = 0.74

# Repair after detailed routing
# Up to two rounds follow the two full ones while a target is missed, each
# rerouting only what it touched: run w8's second round left setup at -2.6 ps
# on one endpoint, and a round of that kind took about half an hour there.
export ROUTE_REPAIR_FINAL_ROUNDS = 2

# Scan
export SCAN_CHAINS = 4
export SCAN_EXCLUDE =

# Targets held by the floorplan check, kept apart so that a change to them
# redoes no stage
include $(ENGINE_FLOW)/targets.mk
