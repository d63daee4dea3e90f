# Convolver slice (top level)
export DESIGN_NAME = convolver_slice
export DESIGN_NICKNAME = slice
export MACROS =

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export NUM_CORES = 4

# Partitions: hardened blocks, by the views that make views-slice writes
export PARTITION_VIEWS = $(PROJECT_DIR)/build/slice/views
PARTITION_DESIGNS = tap_engine fading_generator
export ADDITIONAL_LEFS += $(foreach design,$(PARTITION_DESIGNS),$(PARTITION_VIEWS)/$(design).lef)
export ADDITIONAL_LIBS += $(foreach design,$(PARTITION_DESIGNS),$(PARTITION_VIEWS)/$(design)_slow.lib)
export SLOW_LIB_FILES += $(foreach design,$(PARTITION_DESIGNS),$(PARTITION_VIEWS)/$(design)_slow.lib)
export FAST_LIB_FILES += $(foreach design,$(PARTITION_DESIGNS),$(PARTITION_VIEWS)/$(design)_fast.lib)

# Floorplan: outline derived from the partitions' outlines in the top-level floorplan (Outline)
export DIE_AREA = 0 0 229.23 288.9
export CORE_AREA = 1.08 1.08 228.15 287.82
export MAX_ROUTING_LAYER = M7
# The H-tree and the upper levels of the top's own tree route on M6 and M7
export MIN_CLK_ROUTING_LAYER = M6
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/slice_floorplan.tcl
export CHANNEL_WIDTH = 12.0
export FADING_OFFSET = 3.24
# Free lane inside each strip, outside its logic region (um)
export STRIP_LANE = 3.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO = 1 1
export TAPCELL_TCL = $(FLOW_DIR)/scripts/slice_tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/slice_pdn.tcl
# Supply mesh: M9 straps at 6.666 um a rail put three straps of each rail
# under every bump and a strap of its rail under each bump's centre, and
# M8 keeps 12 um, since every M8 strap brings via stacks through M6 and M7
export MESH_WIDTH = 2.0
export MESH_M8_PITCH = 12.0
export MESH_M8_OFFSET = 3.0
export MESH_M9_PITCH = 6.666
export MESH_M9_OFFSET = 1.468
export MESH_STACK_ROWS = 5
# Middle rows of each row of partitions: narrow M8 straps, each with a stack at
# every pin of its rail, 1.02 um apart so that the deck's M8 spacing holds
export MESH_MIDDLE_WIDTH = 0.48
export MESH_MIDDLE_GAP = 1.02
export MESH_MIDDLE_STRAPS = 8

# Pins, 2 um apart at least, so that the chip's wires can reach them
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/slice_pins.tcl
export PLACE_PINS_ARGS = -min_distance 2 -corner_avoidance 12

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/slice_scan.tcl
export PLACE_DENSITY = 0.60
# Spare clusters stand in the pockets' regions and join their groups (the
# placer keeps any other cell out of a region), 8 um from the partitions,
# which keeps them off the channels' mouths, and 8 um from the core's
# edges, where the ports' registers stand
export SPARE_GROUPS = ingress crossbar
export SPARE_MACRO_KEEPOUT = 8.0
export SPARE_EDGE_KEEPOUT = 8.0
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/scripts/slice_repair.tcl
export PLACE_REPAIR_MARGIN = 40

# Scan: the top's own chains 0 to 3
export SCAN_CHAINS = 4
export SCAN_CHAIN_MAX = 500

# Clock tree: the scripted H-tree to the partitions' tap gates, then the
# tree builder on the top's own registers alone (clk_top), then timing
# repair once the port budgets can count from the tree's mean arrival
export HTREE_BUFFER = BUFx12f_ASAP7_75t_R
export HTREE_DELAY_CELL = BUFx2_ASAP7_75t_R
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/slice_htree.tcl
export CTS_ARGS = -clk_nets clk_top -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/slice_cts.tcl
export SLICE_SDC := $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
# The specification's limit on the four engine taps' spread (ps)
export TAP_SPREAD_LIMIT = 15

# Final layout: the partitions' own GDS are merged into the slice's
# Repair behind detailed routing, on the routed wires as sign-off extracts
# them, so that hold on the links into the partitions is repaired as
# sign-off reads it (at the global route the flow read those links 25 ps
# better on the mean; runs record Speed grade). The tools' make include
# names the hook.
ifeq ($(ROUTED_REPAIR_TCL),)
$(error ROUTED_REPAIR_TCL is not set: run the flow through the project's make)
endif
export POST_DETAIL_ROUTE_TCL = $(ROUTED_REPAIR_TCL)
export ROUTED_REPAIR_SDC := $(SDC_FILE)
export ROUTED_HOLD_MARGIN = 5

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/slice_final.tcl
export ADDITIONAL_GDS = $(foreach level,engine fading,$(PROJECT_DIR)/build/$(level)/results/asap7/$(level)/base/6_final.gds)
