# Settings of every level

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NICKNAME).sdc
export NUM_CORES = 8

# Synthesis runs outside the flow, which starts from its netlist
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/$(DESIGN_NICKNAME)/$(DESIGN_NICKNAME).v

# Libraries: RVT gives the flops, ties, taps and clock buffers
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS += $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# The platform sets this list after us, so it is overridden here. DFFHQx4
# has no scan twin, and the scan flops (SDFH) must stay free for sizing.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG* DFFASRHQN* DHL* DLL*

# Floorplan
# Synthesis buffers go before the floorplan: repairing timing there, with
# no placement, swaps thousands of cells to SLVT on wire-load guesses.
export REMOVE_ABC_BUFFERS = 1
export MAX_ROUTING_LAYER = M5
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pin_sides.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
# Spare cells, once the cells have their global places: clusters for 1.1%
# of the standard-cell area then, which leaves about 1% of the final area
# (floorplan document, section Spare cells), 5 um from the core's edges and
# 4 um either side of the clock pin's column
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/spare_cells.tcl
export SPARE_SHARE = 1.1
export SPARE_EDGE_KEEPOUT = 5.0
export SPARE_CLOCK_KEEPOUT = 4.0
export SPARE_CLOCK_PIN = clk
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan
export SCAN_CHAINS = 8
export SCAN_CHAIN_MAX = 500
