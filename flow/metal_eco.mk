# Metal-only ECO stage on a level's routed database: a patch of spare-cell
# gates (flow/scripts/metal_eco.tcl), then the flow's final report and GDS
# merge on the result, and the check that only the changed nets' wires
# differ from the released layout (scripts/eco_wires.py). The root
# Makefile includes this file.
#
#     make metal-eco METAL_ECO_PATCH=drill/input_select.eco
#
# The stage reads the level's final layout as released (6_final) and
# writes its own variant of the flow's results (metal_eco), so that the
# released layout stays as it is; each run replaces that variant. METAL_ECO_OUT holds the final DEF, GDS,
# netlist and parasitics, the released DEF it started from, the stage's
# report and the wire check's.

METAL_ECO_LEVEL ?= slice
METAL_ECO_PATCH ?= drill/input_select.eco
# A spare farther than this from its register is out of reach (um)
METAL_ECO_REACH_UM ?= 50
METAL_ECO_OUT ?= build/metal_eco/$(METAL_ECO_LEVEL)
METAL_ECO_THREADS := 8

metal_eco_results = build/$(1)/results/asap7/$(1)/metal_eco
metal_eco_flow = $(call flow,$(1)) NUM_CORES=$(METAL_ECO_THREADS) FLOW_VARIANT=metal_eco

.PHONY: metal-eco
metal-eco:
	$(eval level := $(METAL_ECO_LEVEL))
	rm -rf $(call metal_eco_results,$(level)) build/$(level)/logs/asap7/$(level)/metal_eco \
		build/$(level)/reports/asap7/$(level)/metal_eco $(METAL_ECO_OUT)
	mkdir -p $(call metal_eco_results,$(level)) $(METAL_ECO_OUT)
	cp $(call results,$(level))/6_final.odb $(call metal_eco_results,$(level))/6_0_released.odb
	cp $(call results,$(level))/6_final.sdc $(call metal_eco_results,$(level))/6_0_released.sdc
	cp $(call results,$(level))/6_final.sdc $(call metal_eco_results,$(level))/6_1_fill.sdc
	cp $(call results,$(level))/5_route.sdc $(call metal_eco_results,$(level))/5_route.sdc
	cp $(call results,$(level))/6_final.def $(METAL_ECO_OUT)/released.def
	$(call metal_eco_flow,$(level)) ECO_START=6_0_released ECO_PATCH=$(CURDIR)/$(METAL_ECO_PATCH) \
		ECO_REACH_UM=$(METAL_ECO_REACH_UM) ECO_REPORT=$(CURDIR)/$(METAL_ECO_OUT)/eco_report.txt \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/metal_eco.tcl RUN_LOG_NAME_STEM=metal_eco run \
		> $(METAL_ECO_OUT)/eco.log 2>&1 || { grep -E "^Error|ERROR|metal ECO:" $(METAL_ECO_OUT)/eco.log | tail -5; exit 1; }
	$(call metal_eco_flow,$(level)) do-6_final.sdc do-6_report do-gds \
		> $(METAL_ECO_OUT)/finish.log 2>&1 || { tail -20 $(METAL_ECO_OUT)/finish.log; exit 1; }
	$(foreach kind,def gds v spef,cp $(call metal_eco_results,$(level))/6_final.$(kind) $(METAL_ECO_OUT)/final.$(kind);)
	cat $(METAL_ECO_OUT)/eco_report.txt
	python3 scripts/eco_wires.py $(METAL_ECO_OUT)/released.def $(METAL_ECO_OUT)/final.def \
		--changed $(METAL_ECO_OUT)/eco_report.txt > $(METAL_ECO_OUT)/wires.txt; \
		status=$$?; cat $(METAL_ECO_OUT)/wires.txt; exit $$status
