# Fading partition (hardened)
export DESIGN_NAME = fading_generator
export DESIGN_NICKNAME = fading
export MACROS = fakeram7_128x64 fakeram7_256x32

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Floorplan (run record Compact outline). FADING_OUTLINE = block is the
# outline of record: the sine table stands upright (42 um), which sets the
# height, and the width follows from the placed cell area at 54% with a
# two-row core margin. FADING_OUTLINE = strip is the compact outline's strip
# under the engine array with the sine table turned a quarter, kept for its
# trial route (make trial-fading-strip), which found no access to the
# turned table's pins.
FADING_OUTLINE ?= block
export FLOORPLAN_UTILIZATION = 54
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/fading_macros.tcl
export TAP_ROW_MIN = 14
export SUPPLY_STRAP_PITCH = 5.4
export SUPPLY_STRAP_SPACING = 0.072
export PIN_CLOCK = clk
export PIN_CLOCK_SIDE = north

ifeq ($(FADING_OUTLINE),strip)
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export DIE_AREA = 0 0 216 25.92
export CORE_AREA = 0.54 0.54 215.46 25.38
# The sine table lies turned a quarter, its pin edge facing the rows: it
# gets its own M5 straps on its M4 stripes, and the core's straps keep
# clear of it and its pin halo
export TURNED_MACROS = fakeram7_256x32
export SINE_TABLE_X = 60
export TURNED_MACRO_HALO = 1.0
export TURNED_STRAP_EVERY = 4
export TURNED_STRAP_STOP = 1.0
export POST_PDN_TCL = $(FLOW_DIR)/scripts/turned_macro_grid.tcl
# Pins: the clock, frame and gain pins under the mouth of the top's
# vertical channel, configuration, reset and scan inputs west, scan
# outputs north (the state RAM holds the east end)
export PIN_WEST = cfg_* rst_n scan_en scan_in*
export PIN_WEST_RANGE = 1 25
export PIN_NORTH = frame_* gain_*
export PIN_NORTH_RANGE = 102.5 113.5
export PIN_NORTH_EXTRA = scan_out*
export PIN_NORTH_EXTRA_RANGE = 150 190
else
# The upright sine table spans all but the top three rows, which pass
# 0.6 um above it, so that the core's straps over it meet the rails of the
# rest of the core (with a keep-out of 0.8 um or more the row cut took
# these rows too)
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.6
export DIE_AREA = 0 0 123.336 44.55
export CORE_AREA = 0.54 0.54 122.796 44.01
# Pins: the clock, frame and gain pins under the mouth of the top's
# vertical channel, configuration and reset west above the state RAM,
# scan pins north beside the middle (the sine table holds the east edge)
export PIN_WEST = cfg_* rst_n
export PIN_WEST_RANGE = 24 43.5
export PIN_NORTH = frame_* gain_*
export PIN_NORTH_RANGE = 56.2 67.2
export PIN_NORTH_EXTRA = scan_*
export PIN_NORTH_EXTRA_RANGE = 72 112
endif

# Placement
export PLACE_DENSITY = 0.60
# Spare clusters keep 4 um clear of the SRAMs, 2 um beyond their halos
export SPARE_MACRO_KEEPOUT = 4.0

# Clock tree: timing is repaired behind the tree, once the port budgets can
# count from its mean arrival
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_wires.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export LEVEL_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
