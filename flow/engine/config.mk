# Tap engine (hardened, placed four times at the top)
export DESIGN_NAME = tap_engine
export DESIGN_NICKNAME = engine
export MACROS = fakeregfile_128x64 fakeram7_128x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Floorplan: outline derived from the first synthesis (run record engine_floorplan)
export DIE_AREA = 0 0 103.518 103.41
export CORE_AREA = 1.08 1.08 102.438 102.33
export FLOORPLAN_UTILIZATION = 52
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/engine_macros.tcl
# The banks' pin edges stand on the global router's gcell grid (0.57 um from
# the origin, which the global route's hook checks), and each channel is 13
# gcells wide (run record Routing overflow)
export ROUTER_GCELL = 0.57
export BANK_CHANNEL = 7.41
export MACRO_GAP = 8.0
export MACRO_ROWS_HALO_X = 2.0
# The banks' read and write data run along the band under the bank row to
# the window logic in the middle: 8 um of it stays free of cells (run
# record Routing overflow). 7 um served with supply straps every 5.4 um,
# and left 2 tracks over at the bank corners with them every 3.6 um.
export MACRO_ROWS_HALO_Y = 8.0
export TAP_ROW_MIN = 14
# Supply pins: M5 straps of each rail every 3.6 um, so that each of the 28
# pins carries 1.9 mA of the engine's 52 mA into the top's grid. The two
# rails' straps alternate 1.8 um apart, so that a gcell holds the via stacks
# of one strap at most, not of a pair (run record Routing overflow).
export SUPPLY_STRAP_PITCH = 3.6
export SUPPLY_STRAP_SPACING = 1.68

# Pins
export PIN_CLOCK = clk
export PIN_CLOCK_SIDE = south
export PIN_WEST = feed_* cfg_* rst_n engine_id* scan_en scan_in*
export PIN_WEST_RANGE = 2 40
export PIN_EAST = result_* scan_out*
export PIN_EAST_RANGE = 2 64
export PIN_SOUTH = gain_*

# Placement: a free site either side of every legalized cell leaves the
# window logic's pins room under the bank row
export PLACE_DENSITY = 0.60
# The placer swells cells where routes crowd until demand is 90% of
# capacity, not 100%, which leaves room for the repairs' buffers and sizing
# (run record Routing overflow)
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.90
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# Spare clusters keep clear of the banks' 8 um band and the register file
export SPARE_MACRO_KEEPOUT = 10.0
# Slew is repaired to 80% of the limit on estimated wires: the routed
# write-mask nets (32 bank pins each) came out up to 3% over the limit at
# a margin of 0, and at 909 ps one net driving the masks of two banks (64
# pins) came out 5% over it at a margin of 10 (runs record Speed grade)
export SLEW_MARGIN = 20

# Clock tree: timing is repaired behind the tree, once the port budgets can
# count from its mean arrival
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_wires.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export LEVEL_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# Global route: the gcell grid that the bank placement assumed
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/gcell_check.tcl
