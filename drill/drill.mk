# Drill of the metal-only ECO stage on the release's routed slice (runs
# record Spare cells and metal-only ECO): INPUT_SELECT resets to input 1 for
# engines 2 and 3. The root Makefile includes this file.
#
#     make drill-metal-eco
#
# The drill leaves the release as it is. It copies the project's files to
# a scratch copy beside the project (DRILL_COPY; beside it, so that the
# copy's sign-off compares the same locked files as the project's own),
# patches the copy's RTL, model and interface document, and writes the
# copy's cases anew from the patched model. It synthesizes the patched RTL
# into the copy, runs the metal-only ECO stage with the drill's patch on
# the release's routed slice, and gives the copy the layouts, views and
# partition runs that its sign-off reads. Then the copy is signed off at
# both grades, with the drill's own pending list (the release's open rows)
# and its list of expected failures: the lock, since the copy's cases
# differ from the locked ones and sign-off lets no pending row hold the
# lock, and in the slice's runs the levels check, since the copy's
# partition runs fail on that lock. Each run must fail on exactly those
# checks (drill/verdict.py).

DRILL := build/drill
DRILL_COPY ?= $(abspath $(CURDIR)/..)/$(notdir $(CURDIR))-metal-eco-drill
# The partitions' own runs read the slice's RTL through their bench, which
# the drill changes, so the copy signs them off again before each grade's
# slice, whose levels check reads them
DRILL_SLICE_CONFIGS := slice_metal_eco slice_metal_eco_1100
DRILL_CONFIGS := engine fading slice_metal_eco engine_1100 fading_1100 slice_metal_eco_1100
DRILL_PATCH := drill/input_select.eco
DRILL_THREADS := 12
# DRILL_RECORD=1 records the drill's slice figures in the copy's
# runs/signoff.csv (its first run), whose rows for the drill's
# configurations then go into the project's file; the partitions' runs are
# held to the release's rows
DRILL_RECORD ?=

.PHONY: drill-copy drill-synth drill-eco drill-metal-eco drill-stop

# The scratch copy: the project's files, the drill's patches, the cases
# written anew, and the drill's configurations and pending list
drill-copy:
	rm -rf $(DRILL_COPY) && mkdir -p $(DRILL_COPY) $(DRILL)
	git ls-files -z | xargs -0 cp --parents -t $(DRILL_COPY)
	patch -p1 -s -d $(DRILL_COPY) < drill/input_select_rtl.patch
	cd $(DRILL_COPY) && python3 tests/gen_cases.py > /dev/null
	cp $(addprefix drill/,$(addsuffix .toml,$(DRILL_SLICE_CONFIGS))) $(DRILL_COPY)/signoff/
	cp drill/pending $(DRILL_COPY)/signoff/pending
	diff -rq tests/cases $(DRILL_COPY)/tests/cases | sed 's|$(DRILL_COPY)/||' > $(DRILL)/cases_changed.txt || true
	@echo "cases that the patched model writes anew: $$(wc -l < $(DRILL)/cases_changed.txt)"

# Synthesis of the copy's patched RTL, as the release's slice is synthesized
drill-synth: SYNTH_LIBS += $(SLICE_VIEW_LIBS)
drill-synth: SYNTH_LEFS += $(SLICE_VIEW_LEFS)
drill-synth: SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))
drill-synth: THREADS := $(SLICE_THREADS)
drill-synth: $(SLICE_VIEW_STAMPS)
	rm -rf $(DRILL_COPY)/build/synth/slice && mkdir -p $(DRILL_COPY)/build/synth/slice
	$(call synth_run,convolver_slice,slice,$(DRILL_COPY)/build/synth/slice,$(addprefix $(DRILL_COPY)/,$(call level_files,slice)),constraints/slice.sdc)

# The ECO stage with the drill's patch on the release's routed slice, and
# the layouts and views that the copy's sign-off reads
drill-eco: final-slice
	$(MAKE) --no-print-directory metal-eco METAL_ECO_LEVEL=slice METAL_ECO_PATCH=$(DRILL_PATCH) METAL_ECO_OUT=$(DRILL)/eco
	for fault in unchanged_wire moved_cell; do \
		if python3 scripts/eco_wires.py $(DRILL)/eco/released.def $(DRILL)/eco/final.def --changed $(DRILL)/eco/eco_report.txt \
			--fault $$fault > $(DRILL)/eco/wires_$$fault.txt; then echo "the wire check passed a $$fault"; exit 1; fi; \
		grep -m1 "^FAULT" $(DRILL)/eco/wires_$$fault.txt; \
	done
	mkdir -p $(DRILL_COPY)/build/metal_eco/slice $(DRILL_COPY)/build/slice/views
	cp $(DRILL)/eco/final.def $(DRILL)/eco/final.gds $(DRILL)/eco/released.def $(DRILL_COPY)/build/metal_eco/slice/
	cp $(SLICE_VIEWS)/*.lef $(SLICE_VIEWS)/*.lib $(DRILL_COPY)/build/slice/views/
	for level in engine fading; do \
		mkdir -p $(DRILL_COPY)/$(call results,$$level) $(DRILL_COPY)/build/synth/$$level; \
		cp $(call results,$$level)/6_final.gds $(call results,$$level)/6_final.def $(DRILL_COPY)/$(call results,$$level)/; \
		cp build/synth/$$level/$$level.v $(DRILL_COPY)/build/synth/$$level/; \
	done

# Flat timing at both grades of the released slice and of the ECO's, with
# the worst paths to the four changed D pins (build/drill/flat_*/)
DRILL_PINS := u_ingress.select_written\\[2\\]*/D u_ingress.select_written\\[3\\]*/D \
	u_ingress.select_effect\\[2\\]*/D u_ingress.select_effect\\[3\\]*/D
.PHONY: drill-paths
drill-paths:
	$(MAKE) --no-print-directory flat-slice FLAT_MODES="func func_1100" FLAT_DIR=$(DRILL)/flat_released \
		FLAT_PINS="$(DRILL_PINS)" > $(DRILL)/flat_released.log 2>&1 || { tail -5 $(DRILL)/flat_released.log; exit 1; }
	$(MAKE) --no-print-directory flat-slice FLAT_MODES="func func_1100" FLAT_DIR=$(DRILL)/flat_eco \
		FLAT_RESULTS="slice=$(call metal_eco_results,slice) engine=$(call results,engine) fading=$(call results,fading)" \
		FLAT_PINS="$(DRILL_PINS)" > $(DRILL)/flat_eco.log 2>&1 || { tail -5 $(DRILL)/flat_eco.log; exit 1; }
	for side in released eco; do for mode in func func_1100; do \
		echo "$$side, $$mode:"; sed -n '/^mode/,/^$$/p;/^Worst paths/,/^$$/p' $(DRILL)/flat_$$side/$$mode.rpt; \
	done; done | tee $(DRILL)/paths.txt

# Close-up of the ECO in the top's west pocket: the spares highlighted,
# and the changed nets' wires (doc/images/slice_metal_eco.png)
.PHONY: drill-picture
drill-picture:
	$(call spare_picture,$(DRILL)/eco/final.def,$(SLICE_VIEW_LEFS),0.05,doc/images/slice_metal_eco.png,\
		PICTURE_AREA="0 0 60 60" PICTURE_NETS="$$(sed -n 's/^  changed net //p' $(DRILL)/eco/eco_report.txt | tr '\n' ' ')",$(DRILL)/picture.log)

# The stage must stop on a patch that needs a function no spare has
drill-stop: final-slice
	if $(MAKE) --no-print-directory metal-eco METAL_ECO_PATCH=drill/no_spare_function.eco \
		METAL_ECO_OUT=$(DRILL)/no_spare > $(DRILL)/no_spare.log 2>&1; then \
		echo "the stage took a patch that needs an OR2"; exit 1; fi
	grep "which no spare cell gives" $(DRILL)/no_spare.log

# The whole drill: the copy, its synthesis, the stop, the ECO (each run of
# the stage replaces the flow's metal_eco results, so the ECO comes last),
# and the copy's sign-off at both grades, one after the other
drill-metal-eco:
	mkdir -p $(DRILL)
	$(MAKE) --no-print-directory drill-copy
	$(MAKE) --no-print-directory drill-synth
	$(MAKE) --no-print-directory drill-stop
	$(MAKE) --no-print-directory drill-eco
	$(MAKE) --no-print-directory drill-picture
	$(MAKE) --no-print-directory drill-paths
	for config in $(DRILL_CONFIGS); do \
		record=; case $$config in slice_metal_eco*) record=$(if $(DRILL_RECORD),--record);; esac; \
		(cd $(DRILL_COPY) && signoff run signoff/$$config.toml -j $(DRILL_THREADS) $$record \
			--out build/signoff/$$config) \
			> $(DRILL)/$$config.log 2>&1; \
		tail -1 $(DRILL)/$$config.log; \
	done
	$(MAKE) --no-print-directory drill-verdict

# Each run of the copy's sign-off against the drill's expected failures
.PHONY: drill-verdict
drill-verdict:
	status=0; for config in $(DRILL_CONFIGS); do \
		cp $(DRILL_COPY)/build/signoff/$$config/report.json $(DRILL)/$$config.json; \
		python3 drill/verdict.py $(DRILL)/$$config.json drill/expected_failures || status=1; \
	done; exit $$status
