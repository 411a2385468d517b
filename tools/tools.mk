# TOOL COMMANDS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
PYTHON ?= python3

TOOL_THREADS ?= 4

# LIBRARIES
# Slow corner, cells first: the first file sets the units, and the macros'
# views are in ns. SYNTH_VT names the flavours that synthesis may use.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT ?= RVT LVT
asap7_cell_libs = $(foreach vt,$(1),\
  $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_CELL_LIBS = $(call asap7_cell_libs,$(SYNTH_VT))
SYNTH_MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256,\
  $(ASAP7_LIB_DIR)/$(macro).lib)

# SYNTHESIS
# The top is built with its partitions as black boxes; they are hardened apart.
SYNTH_BLACKBOXES_pcl := pcl_encoder pcl_search
SYNTH_SLVT_MAX_PERCENT ?= 35
design_json = $(if $(wildcard designs/$(1).json),designs/$(1).json,design.json)
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_json,$(1)))

.PRECIOUS: build/synth/%/synth.stamp

# Synthesis is redone when the content of its script, constraints, design
# files or settings changes, never for a date alone.
synth_settings = $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) $(SYNTH_BLACKBOXES_$(1)) $(SYNTH_PARAMS_$(1)) \
  $(SYNTH_SLVT_MAX_PERCENT) $(LAYOUT_GRADE)

build/synth/%/synth.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum tools/synth.tcl constraints/$*_func.sdc $(call design_json,$*) $(call design_files,$*); \
	  echo "settings $(strip $(call synth_settings,$*))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/synth/%/synth.v: build/synth/%/synth.stamp
	@mkdir -p $(@D) && rm -f $@
	SPEED_GRADE=$(LAYOUT_GRADE) \
	SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_LIBS="$(strip $(SYNTH_CELL_LIBS))" \
	SYNTH_MACRO_LIBS="$(strip $(SYNTH_MACRO_LIBS))" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" \
	SYNTH_PARAMS="$(SYNTH_PARAMS_$*)" \
	SYNTH_SLVT_MAX_PERCENT=$(SYNTH_SLVT_MAX_PERCENT) \
	nice $(SYNTH) tools/synth.tcl $* $(@D) $(call design_files,$*) > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|slvt share" $(@D)/synth.log

# EQUIVALENCE
# The checker refuses inputs in its own folder and paths through links, so it
# runs in the real build folder with its inputs one folder below.
EQUIV_CLOCKS_pcl := clk hclk
EQUIV_CLOCKS = $(or $(EQUIV_CLOCKS_$(1)),clk)

build/synth/%/equiv/report.json: build/synth/%/synth.v tools/eqcheck_job.py
	$(PYTHON) tools/eqcheck_job.py --top $* --reference build/synth/$*/ref.v \
	  --netlist $< --hints build/synth/$*/stages --work $(@D) \
	  $(foreach clock,$(call EQUIV_CLOCKS,$*),--clock $(clock)) --threads $(TOOL_THREADS) \
	  $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)
	cd $$(realpath $(@D)) && nice $(EQUIV) --config job.yaml > run.log 2>&1 \
	  || { tail -n 30 run.log; exit 1; }
	@tail -n 3 $(@D)/run.log

# $(call equiv_scan,LEVEL,NETLIST,WORK) proves a layout netlist with its scan
# chains stitched: scan_en is held low, scan_out is compared nowhere, and the
# physical-only cells are dropped. Repair may use any flavour, so all are read.
# At the top a lockup latch drives each partition's scan_in, which a
# partition reads only in shift, so those box pins are left out on both
# sides.
EQUIV_VT ?= RVT LVT SLVT
EQUIV_IGNORED_CELLS ?= TAPCELL_* FILLER* FILLERxp5* DECAP*
EQUIV_FREE_BOX_INPUTS_pcl := scan_in
define equiv_scan
	@mkdir -p $(3)/ref
	$(SYNTH) ref --top $(1) $(foreach lib,$(call asap7_cell_libs,$(EQUIV_VT)) $(SYNTH_MACRO_LIBS),--lib $(lib)) \
	  $(foreach module,$(SYNTH_BLACKBOXES_$(1)),--blackbox $(module)) $(foreach parameter,$(SYNTH_PARAMS_$(1)),-G $(parameter)) \
	  --remove-port scan_out -o $(3)/ref/ref.v $(call design_files,$(1)) > $(3)/ref/ref.log 2>&1 \
	  || { tail -n 30 $(3)/ref/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck_job.py --top $(1) --reference $(3)/ref/ref.v --netlist $(2) \
	  --hints build/synth/$(1)/stages --work $(3) $(foreach clock,$(call EQUIV_CLOCKS,$(1)),--clock $(clock)) \
	  --hold scan_en=0 --drop-output scan_out $(foreach cell,$(EQUIV_IGNORED_CELLS),--ignore-cell '$(cell)') \
	  $(foreach port,$(EQUIV_FREE_BOX_INPUTS_$(1)),--free-box-input $(port)) \
	  --threads $(TOOL_THREADS) $(call asap7_cell_libs,$(EQUIV_VT)) $(SYNTH_MACRO_LIBS)
	cd $$(realpath $(3)) && nice $(EQUIV) --config job.yaml > run.log 2>&1 \
	  || { tail -n 30 run.log; exit 1; }
	@tail -n 1 $(3)/run.log
endef

# SIMULATION
# Four-state run of a testbench: SIM_FILES is a file list, SIM_TOP its top.
SIM_SEED ?= 1
sim_run = nice $(SIM) sim -f $(1) --top $(2) --seed $(SIM_SEED)

# The same on at most TOOL_THREADS threads, and a run that writes the
# activity of one scope from one time to another: file list, top, activity
# file, scope, start and end in ticks (ps, the bench's precision). A run
# that stops at its end time exits 1, so its result is judged by the
# activity file's duration.
sim_run_threads = $(call sim_run,$(1),$(2)) --threads $(TOOL_THREADS)
sim_activity = $(call sim_run_threads,$(1),$(2)) --activity $(3) --activity-scope $(4) --activity-from $(5) -timeout $(6)

# PLACE AND ROUTE
# The router takes OpenROAD's command line: $(PNR) -exit -no_init SCRIPT.
# The flow sources PNR_HOOKS for the few settings that take the router's own
# options, so that the flow scripts keep to OpenROAD's commands. Every SDC
# that it reads takes its grade from SPEED_GRADE.
PNR_HOOKS := tools/pnr_hooks.tcl
PNR_RUN = SPEED_GRADE=$(SPEED_GRADE) PNR_HOOKS=$(abspath $(PNR_HOOKS)) nice $(PNR) -exit -no_init -threads $(TOOL_THREADS)
