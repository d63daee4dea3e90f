# Synthesis, place and route, and equivalence tools

SYNTH_TOOL := gatesyn
PNR_TOOL_EXE := /usr/local/bin/laypnr
EQUIV_TOOL := eqcheck
THREADS := 8

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := R L SL

# Slow-corner libraries for synthesis, RVT first (it sets the units), macros last
SS_LIBS := $(foreach vt,$(VTS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
MACRO_NAMES := fakeregfile_128x64 fakeram7_128x64 fakeram7_256x32
SYNTH_LIBS := $(SS_LIBS) $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)

# DFFHQx4 has no scan twin, scan flops come in after the floorplan, and
# clock gates are only those that the RTL places
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* DFFASRHQN* DHL* DLL*

# Level sources: the design file's list
level_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGNS)/$(1).json)
level_top = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGNS)/$(1).json)

# Synthesis of a level: netlist, reports and the stages that guide equivalence.
# SYNTH_PARAMETERS (NAME=VALUE ...) is for trials only.
# Synthesis reruns when the content of its sources changes, not their dates
build/hash/synth-%.sha: FORCE
	@$(call content_stamp,$@,$(DESIGNS)/$*.json constraints/$*.sdc tools/synth.tcl $(call level_files,$*))

build/synth/%/netlist.stamp: build/hash/synth-%.sha
	rm -rf build/synth/$*
	mkdir -p build/synth/$*
	SYNTH_TOP=$(call level_top,$*) SYNTH_NAME=$* SYNTH_OUT=build/synth/$* \
	SYNTH_SOURCES="$(call level_files,$*)" SYNTH_SDC=constraints/$*.sdc \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(THREADS) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	$(SYNTH_TOOL) tools/synth.tcl > build/synth/$*/synth.log 2>&1 \
		|| { tail -20 build/synth/$*/synth.log; exit 1; }
	grep -E "FLOW-04[0-9]" build/synth/$*/synth.log
	touch $@

# The layout flow on the router, from the synthesized netlist
ORFS_TOOLS := OPENROAD_EXE=$(PNR_TOOL_EXE) NUM_CORES=$(THREADS)

# Equivalence of the stitched layout netlist with the RTL, in functional
# mode (scan_en held at 0, scan outputs left out on both sides). The checker
# refuses linked paths, so it runs in the build folder's real path, with
# its inputs one folder below.
EQUIV_DIR = $(realpath build)/equiv/$(1)
EQUIV_BUDGET_S := 3600

build/equiv/%/reference.stamp: build/synth/%/netlist.stamp
	rm -rf build/equiv/$*/golden && mkdir -p build/equiv/$*/golden
	$(SYNTH_TOOL) ref --top $(call level_top,$*) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
		--remove-port scan_out -o build/equiv/$*/golden/reference.v \
		$(call level_files,$*) > build/equiv/$*/golden/reference.log 2>&1 \
		|| { tail -20 build/equiv/$*/golden/reference.log; exit 1; }
	touch $@

build/equiv/%/job.yaml: build/equiv/%/reference.stamp
	rm -rf build/equiv/$*/stages && cp -r build/synth/$*/stages build/equiv/$*/stages
	{ echo "input_paths:"; \
	  echo "  - ['golden/reference.v', 'golden/reference.v.boxes']"; \
	  echo "  - ['layout/netlist.v', 'golden/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(call level_top,$*)'"; \
	  echo "verilog_design2_top: '$(call level_top,$*)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $@

# $(1): level, $(2): the layout netlist
define equiv_run
	mkdir -p $(call EQUIV_DIR,$(1))/layout
	cp $(2) $(call EQUIV_DIR,$(1))/layout/netlist.v
	cd $(call EQUIV_DIR,$(1)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -5 run.log; \
		if [ $$status -ne 0 ]; then echo "equivalence of $(1): exit $$status (only 0 passes)"; exit 1; fi
endef

# Each tool answers with its version
.PHONY: tools-check
tools-check:
	$(SYNTH_TOOL) --version
	$(PNR_TOOL_EXE) -version
	$(EQUIV_TOOL) --version

# Four-state simulation of a file list ($(1)) from a top ($(2)), without cell timing
SIM_TOOL := poppy
four_state_sim = $(SIM_TOOL) sim -nospecify --seed 1 --threads 3 -f $(1) --top $(2)
