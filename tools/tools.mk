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

# $(1): top, $(2): name, $(3): output folder, $(4): sources, $(5): SDC
synth_run = SYNTH_TOP=$(1) SYNTH_NAME=$(2) SYNTH_OUT=$(3) \
	SYNTH_SOURCES="$(4)" SYNTH_SDC=$(5) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(THREADS) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	$(SYNTH_TOOL) tools/synth.tcl > $(3)/synth.log 2>&1 \
		|| { tail -20 $(3)/synth.log; exit 1; }; \
	grep -E "FLOW-04[0-9]" $(3)/synth.log

build/synth/%/netlist.stamp: build/hash/synth-%.sha
	rm -rf build/synth/$*
	mkdir -p build/synth/$*
	$(call synth_run,$(call level_top,$*),$*,build/synth/$*,$(call level_files,$*),constraints/$*.sdc)
	touch $@

# The layout flow on the router, from the synthesized netlist
ORFS_TOOLS := OPENROAD_EXE=$(PNR_TOOL_EXE) NUM_CORES=$(THREADS) ROUTED_REPAIR_TCL=$(CURDIR)/tools/routed_repair.tcl

# Equivalence of the stitched layout netlist with the RTL, in functional
# mode (scan_en held at 0, scan outputs left out on both sides). The checker
# refuses linked paths, so it runs in the build folder's real path, with
# its inputs one folder below.
EQUIV_DIR = $(realpath build)/equiv/$(1)
EQUIV_BUDGET_S := 3600

# $(1): top, $(2): sources, $(3): output folder
equiv_reference = rm -rf $(3) && mkdir -p $(3) && \
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
		--remove-port scan_out -o $(3)/reference.v \
		$(2) > $(3)/reference.log 2>&1 \
		|| { tail -20 $(3)/reference.log; exit 1; }

build/equiv/%/reference.stamp: build/synth/%/netlist.stamp
	$(call equiv_reference,$(call level_top,$*),$(call level_files,$*),build/equiv/$*/golden)
	touch $@

# $(1): top, $(2): synthesis stages, $(3): equivalence folder
equiv_job = rm -rf $(3)/stages && cp -r $(2) $(3)/stages && \
	{ echo "input_paths:"; \
	  echo "  - ['golden/reference.v', 'golden/reference.v.boxes']"; \
	  echo "  - ['layout/netlist.v', 'golden/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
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
	  echo "log_file: 'equiv.log'"; } > $(3)/job.yaml

build/equiv/%/job.yaml: build/equiv/%/reference.stamp
	$(call equiv_job,$(call level_top,$*),build/synth/$*/stages,build/equiv/$*)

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
