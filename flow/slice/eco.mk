# Functional ECO on the released slice. The frozen RTL and flow rebuild the
# released layout; the patches in eco/ are applied to a copy of the RTL, the
# changed logic is synthesized alone, and a script changes the routed
# database. The root Makefile includes this file after flow/slice/slice.mk.

ECO := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_PATCH_LOGIC := eco/engine_hold_patch
ECO_RESULTS := build/slice/results/asap7/slice/eco
ECO_DESIGN := $(ECO)/designs/slice.json

# Sign-off, our own checks and the hand-off read the ECO'd slice
SLICE_FINAL_VARIANT := eco
SLICE_FINAL_RESULTS := $(ECO_RESULTS)

# Patched copy of the RTL and its design file
build/hash/eco-source.sha: FORCE
	@$(call content_stamp,$@,$(ECO_PATCHES) $(DESIGNS)/slice.json $(call level_files,slice) scripts/eco_design.py)

$(ECO)/source.stamp: build/hash/eco-source.sha
	rm -rf $(ECO)/source $(ECO)/designs && mkdir -p $(ECO)/source
	cp --parents $(call level_files,slice) $(ECO)/source/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO)/source < $$patch || exit 1; done
	python3 scripts/eco_design.py $(DESIGNS)/slice.json $(ECO)/source $(ECO_DESIGN)
	touch $@

eco_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

# The patched top, synthesized whole as the released top was: the netlist
# that sign-off compares the final layout with, and runs the bench on
build/hash/eco-synth.sha: $(ECO)/source.stamp FORCE
	@$(call content_stamp,$@,$(ECO_DESIGN) $(eco_files) constraints/slice.sdc tools/synth.tcl $(SLICE_VIEW_LIBS))

$(ECO)/synth.stamp: build/hash/eco-synth.sha $(SLICE_VIEW_STAMPS)
$(ECO)/synth.stamp: SYNTH_LIBS += $(SLICE_VIEW_LIBS)
$(ECO)/synth.stamp: SYNTH_LEFS += $(SLICE_VIEW_LEFS)
$(ECO)/synth.stamp: SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))
$(ECO)/synth.stamp: THREADS := $(SLICE_THREADS)
$(ECO)/synth.stamp:
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth
	$(call synth_run,convolver_slice,slice,$(ECO)/synth,$(eco_files),constraints/slice.sdc)
	touch $@

# The changed logic alone, mapped for the slow corner
build/hash/eco-patch.sha: FORCE
	@$(call content_stamp,$@,$(ECO_PATCH_LOGIC).v $(ECO_PATCH_LOGIC).sdc tools/synth.tcl)

$(ECO)/patch.stamp: build/hash/eco-patch.sha
	rm -rf $(ECO)/patch && mkdir -p $(ECO)/patch
	$(call synth_run,engine_hold_patch,engine_hold_patch,$(ECO)/patch,$(ECO_PATCH_LOGIC).v,$(ECO_PATCH_LOGIC).sdc)
	touch $@

# The ECO stage on the released routed database, then the flow's final
# report and GDS merge on its result
eco_flow = $(call flow,slice) NUM_CORES=$(SLICE_THREADS) FLOW_VARIANT=eco

build/hash/eco-layout.sha: $(ECO)/patch.stamp FORCE
	@$(call content_stamp,$@,$(call results,slice)/6_final.odb $(call results,slice)/6_final.sdc \
		$(call results,slice)/5_route.sdc $(ECO)/patch/engine_hold_patch.v flow/scripts/slice_eco.tcl \
		flow/scripts/slice_final.tcl flow/slice/config.mk)

# A restart of the slice's flow empties its results, the ECO's among them
$(ECO)/layout.stamp: build/hash/eco-layout.sha build/slice/flow.stamp
	rm -rf $(ECO_RESULTS) build/slice/logs/asap7/slice/eco build/slice/reports/asap7/slice/eco
	mkdir -p $(ECO_RESULTS)
	cp $(call results,slice)/6_final.odb $(ECO_RESULTS)/6_0_released.odb
	cp $(call results,slice)/6_final.sdc $(ECO_RESULTS)/6_0_released.sdc
	cp $(call results,slice)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(call results,slice)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(eco_flow) ECO_START=6_0_released ECO_PATCH_NETLIST=$(CURDIR)/$(ECO)/patch/engine_hold_patch.v \
		ECO_REPORT=$(CURDIR)/$(ECO)/eco_report.txt RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_eco.tcl \
		RUN_LOG_NAME_STEM=slice_eco run > $(ECO)/eco.log 2>&1 || { tail -20 $(ECO)/eco.log; exit 1; }
	$(eco_flow) do-6_final.sdc do-6_report do-gds > $(ECO)/finish.log 2>&1 || { tail -20 $(ECO)/finish.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.def $(ECO)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO)/final.gds
	touch $@

# Setup and hold through the changed logic at both corners, before the ECO
# and after it
eco_hold_nets = $(shell sed -n -e 's/^engine [0-3]: hold (active low) \([^,]*\),.*/\1/p' \
	-e 's/^fading gate enable, inverted: \([^ ]*\) .*/\1/p' $(ECO)/eco_report.txt)

$(ECO)/paths.stamp: $(ECO)/layout.stamp
	$(eco_flow) PATHS_DB=6_0_released PATHS_SPEF=$(CURDIR)/$(call results,slice)/6_final.spef \
		'PATHS_NETS=$(eco_hold_nets)' PATHS_REPORT=$(CURDIR)/$(ECO)/paths_released.txt \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_eco_paths.tcl RUN_LOG_NAME_STEM=slice_eco_paths_released run \
		> $(ECO)/paths_released.log 2>&1 || { tail -20 $(ECO)/paths_released.log; exit 1; }
	$(eco_flow) PATHS_DB=6_final PATHS_SPEF=$(CURDIR)/$(ECO_RESULTS)/6_final.spef \
		'PATHS_NETS=$(eco_hold_nets) $(foreach engine,0 1 2 3,eco_engine_hold_$(engine))' \
		PATHS_REPORT=$(CURDIR)/$(ECO)/paths_eco.txt \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_eco_paths.tcl RUN_LOG_NAME_STEM=slice_eco_paths_eco run \
		> $(ECO)/paths_eco.log 2>&1 || { tail -20 $(ECO)/paths_eco.log; exit 1; }
	cat $(ECO)/paths_released.txt $(ECO)/paths_eco.txt > $(ECO)/paths.txt
	touch $@

.PHONY: eco-source eco-synth eco-slice
eco-source: $(ECO)/source.stamp

eco-synth: $(ECO)/synth.stamp
	@cat $(ECO)/synth/slice.results.txt

eco-slice: final-slice
	$(MAKE) --no-print-directory $(ECO)/synth.stamp $(ECO)/paths.stamp
	@cat $(ECO)/eco_report.txt
	@cat $(ECO)/paths.txt
