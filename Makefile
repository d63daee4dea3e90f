# Synthesis, layout flow and checks of each level

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

comma := ,
DESIGNS ?= designs
LEVELS := engine fading
FLOW_STEPS := floorplan place gpl cts grt route finish

include tools/tools.mk

# Layout flow of a level. The flow's GDS merge depends on a phony check
# of its own (check-klayout), which would merge the GDS again at every
# finish and give the file new time stamps; taken as done, the merge runs
# only when the final layout is newer, which the content stamps below
# allow only when the flow's inputs changed.
results = build/$(1)/results/asap7/$(1)/base
flow = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) $(ORFS_TOOLS) \
	-o $(CURDIR)/$(call results,$(1))/1_2_yosys.v -o $(CURDIR)/$(call results,$(1))/1_2_yosys.sdc -o check-klayout

# Content stamps: the hash file is rewritten only when the content of its
# inputs changes, so a fresh checkout or a copied build folder redoes nothing
.PHONY: FORCE
FORCE:
content_stamp = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }

# A level's flow settings: its configuration, the common one, the hook
# scripts that they name and the scripts that those hooks source
flow_hooks = $(wildcard $(addprefix flow/,$(shell grep -ho 'scripts/[a-z_]*\.tcl' flow/$(1)/config.mk flow/common.mk | sort -u)))
flow_inputs = flow/$(1)/config.mk flow/common.mk $(call flow_hooks,$(1)) $(filter-out tools/synth.tcl,$(wildcard tools/*.tcl)) \
	$(addprefix flow/scripts/,$(shell cat $(call flow_hooks,$(1)) | grep -o '\[info script\]\] [a-z_]*\.tcl' | cut -d' ' -f3 | sort -u))

# A new netlist, constraints or flow setting restarts the flow
build/hash/netlist-%.sha: build/synth/%/netlist.stamp FORCE
	@$(call content_stamp,$@,build/synth/$*/$*.v constraints/$*.sdc $(call flow_inputs,$*))

build/%/flow.stamp: build/hash/netlist-%.sha
	rm -rf build/$*/results build/$*/logs build/$*/reports build/$*/objects
	mkdir -p $(call results,$*)
	cp build/synth/$*/$*.v $(call results,$*)/1_2_yosys.v
	cp constraints/$*.sdc $(call results,$*)/1_2_yosys.sdc
	touch $@

.PHONY: $(foreach level,$(LEVELS),synth-$(level) $(foreach step,$(FLOW_STEPS),$(step)-$(level)))
$(addprefix synth-,$(LEVELS)): synth-%: build/synth/%/netlist.stamp
	@cat build/synth/$*/$*.results.txt

# FROM=STEP (such as 3_3_place_gp) reruns the flow from that step on
flow_target = $(if $(filter gpl,$(1)),$(CURDIR)/$(call results,$(2))/3_3_place_gp.odb,$(1))

$(foreach step,$(FLOW_STEPS),$(addprefix $(step)-,$(LEVELS))): %: build/$$(lastword $$(subst -, ,$$*))/flow.stamp
	$(eval level := $(lastword $(subst -, ,$@)))
	$(if $(FROM),rm -f $(call results,$(level))/$(FROM)*.odb)
	$(call flow,$(level)) $(call flow_target,$(firstword $(subst -, ,$@)),$(level))

# A script on a level's saved layout, through the flow's run target
flow_run = $(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2) RUN_LOG_NAME_STEM=$(basename $(2)) $(3)

# Placed timing and cell mix
PLACED_STAGE ?= 3_place
.PHONY: $(addprefix report-,$(LEVELS))
$(addprefix report-,$(LEVELS)): report-%:
	$(call flow_run,$*,report_placed.tcl,PLACED_STAGE=$(PLACED_STAGE)) > /dev/null
	@head -3 $(call results,$*)/../../../../reports/asap7/$*/base/$(PLACED_STAGE)_timing.rpt
	@tail -1 $(call results,$*)/../../../../reports/asap7/$*/base/$(PLACED_STAGE)_timing.rpt

# Timing and clock tree of a stage behind the tree (REPORT_STAGE: 4_cts,
# 5_1_grt, 5_route or 6_final)
REPORT_STAGE ?= 6_final
.PHONY: $(addprefix report-stage-,$(LEVELS))
$(addprefix report-stage-,$(LEVELS)): report-stage-%:
	$(call flow_run,$*,report_stage.tcl,REPORT_STAGE=$(REPORT_STAGE)) > build/$*/report_$(REPORT_STAGE).log
	@head -4 build/$*/reports/asap7/$*/base/$(REPORT_STAGE)_timing.rpt

# Hold buffers' share of the cell area, at most HOLD_SHARE_LIMIT percent
HOLD_STAGE ?= 6_final
HOLD_SHARE_LIMIT ?= 8
.PHONY: $(addprefix hold-share-,$(LEVELS))
$(addprefix hold-share-,$(LEVELS)): hold-share-%:
	$(call flow_run,$*,hold_buffer_share.tcl,HOLD_STAGE=$(HOLD_STAGE) HOLD_SHARE_LIMIT=$(HOLD_SHARE_LIMIT)) > build/$*/hold_share.log \
		|| { grep -E "hold buffers|Error" build/$*/hold_share.log; exit 1; }
	@cat build/$*/reports/asap7/$*/base/hold_buffer_share.txt

# Picture of a level's final layout, drawn by openroad
LAYOUT_RESOLUTION ?= 0.25
macros.engine := fakeregfile_128x64 fakeram7_128x64
macros.fading := fakeram7_128x64 fakeram7_256x32
.PHONY: $(addprefix image-,$(LEVELS))
$(addprefix image-,$(LEVELS)): image-%:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(call results,$*)/6_final.def LAYOUT_IMAGE=doc/images/$*.png \
		LAYOUT_RESOLUTION=$(LAYOUT_RESOLUTION) MACROS="$(macros.$*)" \
		openroad -exit -no_init -threads 1 flow/scripts/layout_image.tcl > build/$*/layout_image.log 2>&1 \
		|| { tail -5 build/$*/layout_image.log; exit 1; }

# Equivalence of a placed stage's netlist with the RTL
EQUIV_STAGE ?= 3_3_place_gp
.PHONY: $(addprefix equiv-,$(LEVELS))
$(addprefix equiv-,$(LEVELS)): equiv-%: build/equiv/%/job.yaml
	$(call flow_run,$*,write_views.tcl,VIEW_STAGE=$(EQUIV_STAGE)) > /dev/null
	$(call equiv_run,$*,$(call results,$*)/$(EQUIV_STAGE).functional.v)

# DEF and functional netlist of a placed stage
CHECK_STAGE ?= 3_place
views = $(call flow_run,$(1),write_views.tcl,VIEW_STAGE=$(2)) > /dev/null

# Floorplan and scan targets on the placed layout
.PHONY: $(addprefix check-,$(LEVELS))
$(addprefix check-,$(LEVELS)): check-%:
	$(call views,$*,$(CHECK_STAGE))
	python3 scripts/check_floorplan.py $* $(call results,$*)/$(CHECK_STAGE).def

# Each planted fault must fail the floorplan check
FLOORPLAN_FAULTS := utilization keepout pin_side orientation chain off_chain layer turned_room
.PHONY: $(addprefix check-faults-,$(LEVELS))
$(addprefix check-faults-,$(LEVELS)): check-faults-%:
	for fault in $(FLOORPLAN_FAULTS); do \
		if python3 scripts/check_floorplan.py $* $(call results,$*)/$(CHECK_STAGE).def --fault $$fault > /dev/null; then \
			echo "fault $$fault passed the check"; exit 1; \
		fi; \
		echo "fault $$fault caught"; \
	done

# Trial of the compact outline's fading strip, with the sine table turned a
# quarter (run record Compact outline), in a work folder of its own:
# check-fading-strip places it and holds it to the floorplan check, whose
# pin-room rule must catch the turned table's pins put facing the core
# edge; trial-fading-strip then runs the router's pin access and global
# route, and fails while any pin has no access point.
STRIP_WORK := build/fading_strip
STRIP_RESULTS := $(STRIP_WORK)/results/asap7/fading/base
strip_flow = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/fading/config.mk \
	WORK_HOME=$(CURDIR)/$(STRIP_WORK) $(ORFS_TOOLS) FADING_OUTLINE=strip \
	-o $(CURDIR)/$(STRIP_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(STRIP_RESULTS)/1_2_yosys.sdc
.PHONY: check-fading-strip trial-fading-strip
check-fading-strip: build/fading/flow.stamp
	rm -rf $(STRIP_WORK) && mkdir -p $(STRIP_RESULTS)
	cp $(call results,fading)/1_2_yosys.v $(call results,fading)/1_2_yosys.sdc $(STRIP_RESULTS)/
	$(strip_flow) $(CURDIR)/$(STRIP_RESULTS)/3_place.odb > $(STRIP_WORK)/place.log 2>&1 || { tail -5 $(STRIP_WORK)/place.log; exit 1; }
	grep -hE "^Turned macro|^Sine table" $(STRIP_WORK)/logs/asap7/fading/base/2_*.log
	$(strip_flow) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=write_views VIEW_STAGE=3_place > /dev/null
	python3 scripts/check_floorplan.py fading $(STRIP_RESULTS)/3_place.def --set FADING_OUTLINE=strip | tail -2
	if python3 scripts/check_floorplan.py fading $(STRIP_RESULTS)/3_place.def --set FADING_OUTLINE=strip --fault turned_room > $(STRIP_WORK)/fault.log; then \
		echo "the turned table's pins facing the core edge passed the check"; exit 1; fi
	grep "faces its pins" $(STRIP_WORK)/fault.log

# Picture of the placed strip (doc/images/fading_strip.png)
.PHONY: image-fading-strip
image-fading-strip: check-fading-strip
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(STRIP_RESULTS)/3_place.def LAYOUT_IMAGE=doc/images/fading_strip.png \
		LAYOUT_RESOLUTION=$(LAYOUT_RESOLUTION) MACROS="$(macros.fading)" \
		openroad -exit -no_init -threads 1 flow/scripts/layout_image.tcl > $(STRIP_WORK)/layout_image.log 2>&1 \
		|| { tail -5 $(STRIP_WORK)/layout_image.log; exit 1; }

trial-fading-strip: check-fading-strip
	$(strip_flow) $(CURDIR)/$(STRIP_RESULTS)/5_1_grt.odb > $(STRIP_WORK)/trial.log 2>&1; \
		status=$$?; grep -E "#access points|PinNoAp|DRT-0073|overflow" $(STRIP_WORK)/trial.log | cut -c1-160; exit $$status

# Spare maps: each level's spare clusters, their cells by function and
# their share of the cell area, from its final layout. The maps in
# doc/spares are generated by spare-maps and committed; check-spares holds
# the layouts to them and to the clusters' rules (scripts/spare_map.py).
SPARE_LEVELS := engine fading slice
SPARE_MAPS := doc/spares
SPARE_KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
SPARE_LEFS := $(SPARE_KIT_LEFS) $(foreach design,tap_engine fading_generator,build/slice/views/$(design).lef)
spare_map = python3 scripts/spare_map.py $(1) $(call results,$(1))/6_final.def --lef $(SPARE_LEFS)
.PHONY: spare-maps check-spares $(addprefix spares-placed-,$(LEVELS))
# A partition's clusters on its placed layout (CI), without a map to match
$(addprefix spares-placed-,$(LEVELS)): spares-placed-%:
	$(call views,$*,$(CHECK_STAGE))
	python3 scripts/spare_map.py $* $(call results,$*)/$(CHECK_STAGE).def --lef $(SPARE_KIT_LEFS) | tail -1

spare-maps:
	mkdir -p $(SPARE_MAPS)
	$(foreach level,$(SPARE_LEVELS),$(call spare_map,$(level)) --output $(SPARE_MAPS)/$(level).txt &&) true

check-spares:
	$(foreach level,$(SPARE_LEVELS),$(call spare_map,$(level)) --check $(SPARE_MAPS)/$(level).txt &&) true

# Pictures of spare cells, highlighted, drawn by openroad: $(1) DEF, $(2)
# LEFs beside the kit's, $(3) resolution (um a pixel), $(4) the picture,
# $(5) more settings (PICTURE_AREA, PICTURE_NETS), $(6) the log
spare_picture = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(1) PICTURE_LEFS="$(2)" \
	PICTURE_RESOLUTION=$(3) PICTURE_PNG=$(4) $(5) openroad -no_init -no_splash -exit flow/scripts/spare_picture.tcl \
	> $(6) 2>&1 || { tail -5 $(6); exit 1; }

# The engine's clusters over its final layout (doc/images/engine_spares.png)
.PHONY: picture-spares
picture-spares:
	mkdir -p doc/images
	$(call spare_picture,$(call results,engine)/6_final.def,$(foreach macro,$(macros.engine),$(PLATFORM_DIR)/lef/$(macro).lef),0.2,doc/images/engine_spares.png,,build/engine/spare_picture.log)

# Sign-off's early check on the placed layout
.PHONY: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%:
	$(call views,$*,$(CHECK_STAGE))
	signoff run signoff/$*.toml --early $(call results,$*)/$(CHECK_STAGE).def

# CI: the engine through global placement, its layout checks, and the
# equivalence of that netlist with the RTL
.PHONY: ci-flow ci
ci-flow: build/equiv/engine/job.yaml
	$(MAKE) gpl-engine
	$(call flow_run,engine,check_layout.tcl,CHECK_STAGE=3_3_place_gp CHECK_MODES="func shift") > build/engine/check_layout.log \
		|| { grep -E "FAULT|Error" build/engine/check_layout.log; exit 1; }
	grep "Layout checks" build/engine/check_layout.log
	$(MAKE) equiv-engine EQUIV_STAGE=3_3_place_gp

# Every check of a landing, with a closing count
ci:
	bash scripts/ci.sh

-include flow/slice/slice.mk
include flow/metal_eco.mk
include drill/drill.mk
include scripts/checks.mk

# Hand-off views for chip integration, from the final layouts above
-include flow/handoff.mk
