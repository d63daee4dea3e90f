# Hand-off views for chip integration, from each level's final layout

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_THREADS := 4
HANDOFF_LEVELS := engine fading slice
# Modes: the specification's functional and shift modes, and the 1.1 GHz
# grade's functional mode (func_1100), whose budgets SDC stands beside the
# 1.0 GHz one
HANDOFF_MODES := func shift func_1100
HANDOFF_CORNERS := slow fast
corner_label.slow := ss
corner_label.fast := ff
handoff_design.engine := tap_engine
handoff_design.fading := fading_generator
handoff_design.slice := convolver_slice

# The flow's session on a level's saved layout, with the corners named
handoff_run = $(call flow,$(1)) NUM_CORES=$(HANDOFF_THREADS) CORNERS="$(2)" \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/$(3) RUN_LOG_NAME_STEM=$(basename $(3))_$(4) $(5) run

# Layout: GDS (the slice's with both partitions merged), netlist, and the
# parasitics. The kit has one set of extraction rules, so each corner's
# SPEF is the one extraction of the final layout.
$(HANDOFF_WORK)/%/layout.stamp: $$(call results,$$*)/6_final.odb
	rm -rf $(HANDOFF)/$* && mkdir -p $(HANDOFF)/$* $(HANDOFF_WORK)/$*
	cp $(call results,$*)/6_final.gds $(HANDOFF)/$*/$(handoff_design.$*).gds
	cp $(call results,$*)/6_final.v $(HANDOFF)/$*/$(handoff_design.$*).v
	for label in $(foreach corner,$(HANDOFF_CORNERS),$(corner_label.$(corner))); do \
		cp $(call results,$*)/6_final.spef $(HANDOFF)/$*/$(handoff_design.$*).$$label.spef; \
	done
	touch $@

# Partitions' LEF and Liberty: the views the slice was built on, one corner
# a session, from an SDC without the driving cells
$(HANDOFF_WORK)/engine/views.stamp $(HANDOFF_WORK)/fading/views.stamp: $(HANDOFF_WORK)/%/views.stamp: $$(SLICE_VIEWS)/%.stamp $(HANDOFF_WORK)/%/layout.stamp
	cp $(SLICE_VIEWS)/$(handoff_design.$*).lef $(HANDOFF)/$*/
	$(foreach corner,$(HANDOFF_CORNERS),cp $(SLICE_VIEWS)/$(handoff_design.$*)_$(corner).lib \
		$(HANDOFF)/$*/$(handoff_design.$*).$(corner_label.$(corner)).lib;)
	touch $@

# The slice's own LEF and Liberty, in the same way: one corner a session,
# from its final SDC without the driving cells
slice_abstract = $(HANDOFF_WORK)/slice_views/results/asap7/slice/base
$(HANDOFF_WORK)/slice/views.stamp: $(call results,slice)/6_final.odb $(HANDOFF_WORK)/slice/layout.stamp
	rm -rf $(HANDOFF_WORK)/slice_views && mkdir -p $(slice_abstract)
	cp $< $(slice_abstract)/6_final.odb
	cp $(call results,slice)/6_final.spef $(slice_abstract)/
	sed '/^set_driving_cell/d' $(call results,slice)/6_final.sdc > $(slice_abstract)/6_final.sdc
	for corner in $(HANDOFF_CORNERS); do \
		$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk \
			WORK_HOME=$(CURDIR)/$(HANDOFF_WORK)/slice_views $(ORFS_TOOLS) NUM_CORES=$(HANDOFF_THREADS) \
			CORNERS=$$corner ABSTRACT_SOURCE=6_final do-generate_abstract \
			> $(HANDOFF_WORK)/slice_views_$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/slice_views_$$corner.log; exit 1; }; \
	done
	$(foreach corner,$(HANDOFF_CORNERS),cp $(slice_abstract)/convolver_slice_$(corner).lib \
		$(HANDOFF)/slice/convolver_slice.$(corner_label.$(corner)).lib;)
	cp $(slice_abstract)/convolver_slice.lef $(HANDOFF)/slice/
	touch $@

# Stand-alone SDC of each mode at each corner, with the port budgets
# resolved to numbers, each checked in a second session against the
# budgets as written (a partition's link budgets also go into a file of
# their own)
$(HANDOFF_WORK)/%/sdc.stamp: $$(call results,$$*)/6_final.odb $(HANDOFF_WORK)/%/layout.stamp constraints/%.sdc constraints/%_func.sdc constraints/%_shift.sdc constraints/%_func_1100.sdc
	for mode in $(HANDOFF_MODES); do \
		for corner in $(HANDOFF_CORNERS); do \
			case $$corner in slow) label=ss;; fast) label=ff;; esac; \
			work=$(CURDIR)/$(HANDOFF_WORK)/sdc/$*_$${mode}_$$corner; \
			rm -rf $$work && mkdir -p $$work; \
			budgets=$(if $(filter slice,$*),,$(CURDIR)/$(HANDOFF)/$*/$(handoff_design.$*).budgets.$$mode.$$label.sdc); \
			for step in resolve check; do \
				$(call handoff_run,$*,$$corner,handoff_sdc.tcl,$${mode}_$$corner,HANDOFF_STEP=$$step HANDOFF_MODE=$$mode \
					HANDOFF_SDC=$(CURDIR)/constraints/$*_$$mode.sdc HANDOFF_WORK=$$work HANDOFF_BUDGETS_OUT=$$budgets \
					HANDOFF_SDC_OUT=$(CURDIR)/$(HANDOFF)/$*/$(handoff_design.$*).$$mode.$$label.sdc) \
					> $$work/$$step.log 2>&1 || { grep -E "Error|error" $$work/$$step.log | tail -5; exit 1; }; \
				grep -E "^(Resolved|Checked)" $$work/$$step.log; \
			done; \
		done; \
	done
	touch $@

# Pins by edge and the supply straps of each level, from its final layout
$(HANDOFF_WORK)/%/boundary.stamp: $$(call results,$$*)/6_final.odb $(HANDOFF_WORK)/%/layout.stamp
	$(call handoff_run,$*,slow,handoff_boundary.tcl,boundary,HANDOFF_OUT=$(CURDIR)/$(HANDOFF)/$*/$(handoff_design.$*)) \
		> $(HANDOFF_WORK)/boundary_$*.log 2>&1 || { tail -5 $(HANDOFF_WORK)/boundary_$*.log; exit 1; }
	touch $@

# Scan chains traced through the final layout: the partitions' own, then
# the slice's 44 from pin to pin, with the partitions' chains inside them
$(HANDOFF_WORK)/slice/scan.stamp: $(HANDOFF_WORK)/engine/scan.stamp $(HANDOFF_WORK)/fading/scan.stamp
$(HANDOFF_WORK)/slice/scan.stamp: HANDOFF_PARTITION_CHAINS = $(foreach level,engine fading,\
	$(handoff_design.$(level)) $(CURDIR)/$(HANDOFF)/$(level)/$(handoff_design.$(level)).scan_chains.txt)
$(HANDOFF_WORK)/%/scan.stamp: $$(call results,$$*)/6_final.odb $(HANDOFF_WORK)/%/layout.stamp
	$(call handoff_run,$*,slow,handoff_scan.tcl,scan,HANDOFF_OUT=$(CURDIR)/$(HANDOFF)/$*/$(handoff_design.$*).scan_chains.txt \
		HANDOFF_PARTITION_CHAINS="$(HANDOFF_PARTITION_CHAINS)") > $(HANDOFF_WORK)/scan_$*.log 2>&1 \
		|| { tail -5 $(HANDOFF_WORK)/scan_$*.log; exit 1; }
	grep "^Scan chains" $(HANDOFF_WORK)/scan_$*.log
	touch $@

# Spare map of each level, from its final layout: the clusters' places and
# cells, which a metal-only ECO at chip level draws on
$(HANDOFF_WORK)/%/spares.stamp: $$(call results,$$*)/6_final.def $(HANDOFF_WORK)/%/layout.stamp
	$(call spare_map,$*) --output $(HANDOFF)/$*/$(handoff_design.$*).spare_map.txt | tail -1
	touch $@

handoff_stamps = $(foreach level,$(HANDOFF_LEVELS),$(foreach part,layout views sdc boundary scan spares,$(HANDOFF_WORK)/$(level)/$(part).stamp))

# The layouts are brought up to date first, so that a clean checkout
# builds everything
.PHONY: handoff handoff-taps
handoff: finish-engine finish-fading views-slice final-slice $$(handoff_stamps) handoff-taps
	python3 scripts/handoff_manifest.py $(HANDOFF) > $(HANDOFF)/MANIFEST
	cat $(HANDOFF)/MANIFEST

# Tap arrivals of the final slice, with the clock pin's insertion
handoff-taps: $(HANDOFF_WORK)/slice/layout.stamp
	$(MAKE) --no-print-directory taps-slice TAP_STAGE=6_final > $(HANDOFF_WORK)/taps.log 2>&1 \
		|| { tail -5 $(HANDOFF_WORK)/taps.log; exit 1; }
	cp build/slice/reports/asap7/slice/base/6_final_taps.rpt $(HANDOFF)/slice/convolver_slice.taps.txt

# Clock figures of the hand-off for the clock tree document
.PHONY: clock-excerpt
clock-excerpt:
	python3 scripts/clock_excerpt.py $(HANDOFF)

# Flat slack of each link between the partitions and the top, in
# functional mode at both corners, from the same files as make flat-slice
# (LINK_MODE=func_1100: the 1.1 GHz grade's functional mode)
LINK_MODE ?= func
.PHONY: link-slack
link-slack:
	mkdir -p build/slice/flat
	FLAT_TOP=convolver_slice FLAT_SDC=constraints/slice_$(LINK_MODE).sdc \
	FLAT_NETLISTS="$(foreach level,slice engine fading,$(call flat_results,$(level))/6_final.v)" \
	FLAT_PARASITICS=". $(call flat_results,slice)/6_final.spef \
		$(foreach index,0 1 2 3,u_engine_$(index) $(call flat_results,engine)/6_final.spef) \
		u_fading $(call flat_results,fading)/6_final.spef" \
	FLAT_LIBS_slow="$(call flat_cell_libs,SS)" FLAT_LIBS_fast="$(call flat_cell_libs,FF)" \
	LINK_REPORT=build/slice/flat/links_$(LINK_MODE).rpt \
	sta -no_splash -threads $(HANDOFF_THREADS) -exit flow/scripts/link_slack.tcl \
		> build/slice/flat/links_$(LINK_MODE).log 2>&1 || { tail -3 build/slice/flat/links_$(LINK_MODE).log; exit 1; }
	cat build/slice/flat/links_$(LINK_MODE).rpt
