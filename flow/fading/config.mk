# Fading partition (hardened)
export DESIGN_NAME = fading_generator
export DESIGN_NICKNAME = fading
export MACROS = fakeram7_128x64 fakeram7_256x32

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Floorplan: outline derived from the first synthesis (run record fading_floorplan)
export DIE_AREA = 0 0 107.568 52.38
export CORE_AREA = 1.08 1.08 106.488 51.3
export FLOORPLAN_UTILIZATION = 54
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/fading_macros.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export TAP_ROW_MIN = 14
export SUPPLY_STRAP_PITCH = 5.4
export SUPPLY_STRAP_SPACING = 0.072

# Pins
export PIN_CLOCK = clk
export PIN_CLOCK_SIDE = north
export PIN_WEST = frame_* cfg_* rst_n scan_en scan_in*
export PIN_WEST_RANGE = 26 50
export PIN_EAST = scan_out*
export PIN_EAST_RANGE = 46 50
export PIN_NORTH = gain_*

# Placement
export PLACE_DENSITY = 0.60

# Clock tree: timing is repaired behind the tree, once the port budgets can
# count from its mean arrival
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_wires.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export LEVEL_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
