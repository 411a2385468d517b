include tools/tools.mk

# SPEED GRADES
# One layout, closed at 800 ps, is signed off at 1.06 GHz and at 1.25 GHz.
# The SDCs read the grade from SPEED_GRADE and stop without it. It is passed
# to each tool on its command line and never left in the environment, so
# that sign-off takes the grade from each configuration's modes alone.
# Synthesis and the layout flow run at LAYOUT_GRADE; a timing run at the
# other grade sets SPEED_GRADE for its own target only (private).
GRADES := 1060 1250
LAYOUT_GRADE := 1250
SPEED_GRADE = $(LAYOUT_GRADE)
unexport SPEED_GRADE
# The configuration of a level at a grade: pcl_search, pcl_search_1250
grade_config = $(1)$(if $(filter-out 1060,$(2)),_$(2))

.DELETE_ON_ERROR:
.PHONY: ci ci-flow ci-floorplan-check ci-equivalence flow-self-test plan-strip images check-floorplan FORCE \
  $(foreach level,pcl_search pcl_encoder pcl,place-$(level) check-floorplan-$(level))

FLOW_DIR := build/flow
FLOW_THREADS ?= 8
CI_THREADS ?= 4
PARTITIONS := pcl_search pcl_encoder
LEVELS := $(PARTITIONS) pcl
VIEW_CORNERS := slow fast typical
OPENROAD ?= openroad

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage is redone after a real change and never for a
# date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_LIBRARY := flow/run_stage.tcl flow/common.tcl flow/platform.tcl flow/strip.tcl \
  flow/setup.tcl flow/reports.tcl flow/scan.tcl flow/pdn.tcl flow/spares.tcl
level_scripts = $(FLOW_LIBRARY) $(sort $(wildcard flow/$(1)/*.tcl))
netlist = build/synth/$(1)/synth.v
functional_sdc = constraints/$(1)_func.sdc
views = $(FLOW_DIR)/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(FLOW_DIR)/$(1)/$(1)_$(corner).lib)
level_views = $(if $(filter pcl,$(1)),$(foreach block,$(PARTITIONS),$(call views,$(block))))

# level, stage, run folder, threads
define run_stage
	LEVEL=$(1) STAGE=$(2) RUN_DIR=$(3) THREADS=$(4) BLOCK_DIR=$(FLOW_DIR) \
	NETLIST=$(call netlist,$(1)) SDC=$(call functional_sdc,$(1)) \
	$(PNR_RUN) flow/run_stage.tcl > $(3)/$(2).log 2>&1 \
	  || { grep -E "FLOW-FAIL|Error" $(3)/$(2).log | head -n 20; tail -n 5 $(3)/$(2).log; exit 1; }
	@grep -E "^(floorplan|global_place|detail_place):|^note:|took" $(3)/$(2).log || true
endef

# STAGES
# level, run folder, threads
define level_rules
$(2)/floorplan.stamp: FORCE $(call netlist,$(1)) $(call level_views,$(1))
	$$(call stamp,$(call level_scripts,$(1)) $(call netlist,$(1)) $(call functional_sdc,$(1)) $(call level_views,$(1)))
$(2)/floorplan.odb: $(2)/floorplan.stamp
	$$(call run_stage,$(1),floorplan,$(2),$(3))

$(2)/pdn.stamp: FORCE $(2)/floorplan.odb
	$$(call stamp,$(call level_scripts,$(1)) $(call functional_sdc,$(1)) $(call level_views,$(1)) $(2)/floorplan.odb)
$(2)/pdn.odb: $(2)/pdn.stamp
	$$(call run_stage,$(1),pdn,$(2),$(3))

$(2)/global_place.stamp: FORCE $(2)/pdn.odb
	$$(call stamp,$(call level_scripts,$(1)) flow/global_place.tcl $(call functional_sdc,$(1)) $(call level_views,$(1)) $(2)/pdn.odb)
$(2)/global_place.odb: $(2)/global_place.stamp
	$$(call run_stage,$(1),global_place,$(2),$(3))

$(2)/detail_place.stamp: FORCE $(2)/global_place.odb
	$$(call stamp,$(call level_scripts,$(1)) flow/detail_place.tcl $(call functional_sdc,$(1)) $(call level_views,$(1)) $(2)/global_place.odb)
$(2)/detail_place.odb: $(2)/detail_place.stamp
	$$(call run_stage,$(1),detail_place,$(2),$(3))
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level),$(FLOW_DIR)/$(level),$(FLOW_THREADS))))

# PARTITION VIEWS
# Written from the routed partitions: see PARTITION LAYOUT below.

# PLACEMENT
$(foreach level,$(LEVELS),$(eval place-$(level): $(FLOW_DIR)/$(level)/detail_place.odb ; \
  $$(PYTHON) flow/summary.py $(FLOW_DIR)/$(level)))

# FLOORPLAN CHECK
# The placed DEF against the floorplan and scan targets
check_floorplan = LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(filter %.lef,$(call level_views,$(1)))" \
	$(OPENROAD) -no_splash -exit flow/check_floorplan.tcl > $(basename $(2)).check.log 2>&1; \
	status=$$?; grep -E "^(ok|FAULT|check_floorplan)" $(basename $(2)).check.log; exit $$status

$(foreach level,$(LEVELS),$(eval check-floorplan-$(level): $(FLOW_DIR)/$(level)/detail_place.odb ; \
  @$$(call check_floorplan,$(level),$(FLOW_DIR)/$(level)/detail_place.def)))

check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

# PICTURES
doc/images/%.png: $(FLOW_DIR)/%/detail_place.odb flow/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/$*/detail_place.def IMAGE_PNG=$@ IMAGE_WIDTH=800 \
	IMAGE_LEFS="$(filter %.lef,$(call level_views,$*))" IMAGE_HIDE="$(if $(filter pcl,$*),M1 M2 M7 M8 M9,M1 M2)" \
	  $(OPENROAD) -no_splash -exit flow/image.tcl > $(FLOW_DIR)/$*/image.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/$*/image.log; exit 1; }

images: $(foreach level,$(LEVELS),doc/images/$(level).png)

# CI
# pcl_search from synthesis through global placement. Each stage fails on a
# constraint that matches nothing; global placement also fails on an
# unconstrained endpoint, an illegal placement or an unconnected supply.
CI_DIR := $(FLOW_DIR)/pcl_search/ci
$(eval $(call level_rules,pcl_search,$(CI_DIR),$(CI_THREADS)))

ci-flow: $(CI_DIR)/global_place.odb
	$(PYTHON) flow/summary.py $(CI_DIR)

# The check must pass on the CI placement and fail on a copy with a macro
# turned by 90 degrees.
ci-floorplan-check: $(CI_DIR)/global_place.odb
	@$(call check_floorplan,pcl_search,$(CI_DIR)/global_place.def)
	@$(PYTHON) flow/turn_macro.py $(CI_DIR)/global_place.def $(CI_DIR)/turned.def
	@if ($(call check_floorplan,pcl_search,$(CI_DIR)/turned.def)) > /dev/null; then \
	  echo "floorplan check passed a turned macro"; exit 1; fi
	@grep -q "is turned" $(CI_DIR)/turned.check.log && echo "floorplan check fails on a turned macro, as it must"

# OUTLINE
# The strip sized from the synthesized areas, to compare with flow/strip.tcl
plan-strip: $(foreach level,$(LEVELS),$(call netlist,$(level)))
	$(PYTHON) flow/plan_strip.py

# The flow's own checks on bad inputs: each must stop the flow
flow-self-test: build/synth/pcl_search/synth.v
	PNR_RUN="$(PNR_RUN)" flow/test_checks.sh

ci-equivalence: build/synth/pcl_search/equiv/report.json

ci:
	scripts/ci_steps.sh

FORCE:

# PROJECT CHECKS
# Checks that the sign-off command does not make. Each is seen to fail on a
# bad input by checks-self-test. Scratch results go to build/checks, and the
# work folders and inputs below can be pointed elsewhere for bad copies.
CHECK_DIR := build/checks
CHECK_STAGE ?= final
CHECK_LEVELS ?= $(LEVELS)
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MACRO_MODELS := $(sort $(wildcard sim/models/*.v))
.PHONY: scan-sim fourstate encoder-bench label-bench search-bench table-bench flat-timing own-checks ci-equivalence-flow checks-self-test

# SCAN SHIFT
# Patterns through every chain of each level's netlist in shift mode, checked
# at every flop and scan output against the chain maps.
SCAN_WORK ?= $(CHECK_DIR)/scan
SCAN_OPTIONS ?=
scan_bench = $(PYTHON) scripts/scan_bench.py --level $(1) --flow $(FLOW_DIR) --stage $(CHECK_STAGE) \
  --kit $(KIT_CELL_MODELS) $(foreach model,$(SIM_MACRO_MODELS),--model $(model)) \
  --bench tests/scan/scan_shift_tb.sv --work $(2) $(SCAN_OPTIONS)
scan_shift = $(call scan_bench,$(1),$(2)) && { \
  $(call sim_run,$(2)/files.f,scan_shift_tb) > $(2)/sim.log 2>&1; status=$$?; \
  grep -E "^(ok|FAULT)" $(2)/sim.log || tail -n 20 $(2)/sim.log; \
  [ $$status -eq 0 ] && grep -q "^scan shift of $(1): .* chains pass" $(2)/sim.log; }

scan-sim:
	@faults=0; for level in $(CHECK_LEVELS); do \
	  work=$(SCAN_WORK)/$$level; mkdir -p $$work; \
	  ( $(call scan_shift,$$level,$$work) ) || faults=$$((faults + 1)); \
	done; \
	echo "scan-sim: $$faults of $(words $(CHECK_LEVELS)) levels fail"; [ $$faults -eq 0 ]

# FOUR-STATE START
# The top's RTL from an unknown state through both resets, idle cycles and
# AHB-Lite reads; no control output may be unknown once its reset is released.
FOURSTATE_RTL ?= rtl
FOURSTATE_WORK ?= $(CHECK_DIR)/fourstate

fourstate:
	@test -d $(KIT_CELL_MODELS) || { echo "fourstate: no kit cell models in $(KIT_CELL_MODELS)"; exit 1; }
	@mkdir -p $(FOURSTATE_WORK)
	@printf '%s\n' $(patsubst rtl/%,$(FOURSTATE_RTL)/%,$(call design_files,pcl)) $(SIM_MACRO_MODELS) \
	  $(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) tests/fourstate/pcl_fourstate_tb.sv > $(FOURSTATE_WORK)/files.f
	@$(call sim_run,$(FOURSTATE_WORK)/files.f,pcl_fourstate_tb) > $(FOURSTATE_WORK)/sim.log 2>&1; \
	  status=$$?; grep -E "four-state check|unknown|^read" $(FOURSTATE_WORK)/sim.log | head -n 20; \
	  [ $$status -eq 0 ] && grep -q "four-state check: control outputs known" $(FOURSTATE_WORK)/sim.log \
	  || { echo "fourstate: fails, see $(FOURSTATE_WORK)/sim.log"; exit 1; }

# ENCODER BENCH
# The bench of the encoder alone, four-state in the simulator, at the clock
# period of each grade's design file of the encoder. Sign-off runs the same
# bench in Verilator as an extra bench of the encoder level.
ENCODER_BENCH_RTL ?= rtl
ENCODER_BENCH_WORK ?= $(CHECK_DIR)/encoder_bench
encoder_period_ns = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  designs/$(call grade_config,pcl_encoder,$(1)).json)

encoder-bench:
	@test -d $(KIT_CELL_MODELS) || { echo "encoder-bench: no kit cell models in $(KIT_CELL_MODELS)"; exit 1; }
	@$(foreach grade,$(GRADES),mkdir -p $(ENCODER_BENCH_WORK)/$(grade) && \
	printf '%s\n' $(patsubst rtl/%,$(ENCODER_BENCH_RTL)/%,$(call design_files,pcl_encoder)) $(SIM_MACRO_MODELS) \
	  $(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) tb/pcl_encoder_tb.sv \
	  +test=tables +period_ns=$(call encoder_period_ns,$(grade)) > $(ENCODER_BENCH_WORK)/$(grade)/files.f && \
	{ $(call sim_run,$(ENCODER_BENCH_WORK)/$(grade)/files.f,pcl_encoder_tb) > $(ENCODER_BENCH_WORK)/$(grade)/sim.log 2>&1; \
	  status=$$?; grep -E "^(run|ERROR|BENCH|FIGURE)" $(ENCODER_BENCH_WORK)/$(grade)/sim.log | head -n 10; \
	  [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH' $(ENCODER_BENCH_WORK)/$(grade)/sim.log | tail -n 1)" = "BENCH PASS" ]; } \
	  || { echo "encoder-bench: fails at $(grade), see $(ENCODER_BENCH_WORK)/$(grade)/sim.log"; exit 1; };)

# OWN BENCHES
# Benches of our own beside the locked testbench, four-state in the simulator
# at the clock period of each grade's design file of their level, one run a
# test. Sign-off runs the same benches in Verilator as extra benches of their
# level. Arguments: target, level, top module, bench file, tests, RTL folder,
# work folder.
level_period_ns = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  $(if $(filter pcl,$(1)),$(if $(filter 1060,$(2)),design.json,design_1250.json),designs/$(call grade_config,$(1),$(2)).json))

define own_bench
	@test -d $(KIT_CELL_MODELS) || { echo "$(1): no kit cell models in $(KIT_CELL_MODELS)"; exit 1; }
	@$(foreach grade,$(GRADES),$(foreach test,$(5),mkdir -p $(7)/$(grade)/$(test) && \
	printf '%s\n' $(patsubst rtl/%,$(6)/%,$(call design_files,$(2))) $(SIM_MACRO_MODELS) \
	  $(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(4) \
	  +test=$(test) +period_ns=$(call level_period_ns,$(2),$(grade)) > $(7)/$(grade)/$(test)/files.f && \
	{ $(call sim_run,$(7)/$(grade)/$(test)/files.f,$(3)) > $(7)/$(grade)/$(test)/sim.log 2>&1; \
	  status=$$?; grep -E "^(run|ERROR|BENCH|FIGURE)" $(7)/$(grade)/$(test)/sim.log | head -n 10; \
	  [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH' $(7)/$(grade)/$(test)/sim.log | tail -n 1)" = "BENCH PASS" ]; } \
	  || { echo "$(1): $(test) fails at $(grade), see $(7)/$(grade)/$(test)/sim.log"; exit 1; };))
endef

# One search pipeline through its partition ports
SEARCH_BENCH_RTL ?= rtl
SEARCH_BENCH_WORK ?= $(CHECK_DIR)/search_bench
SEARCH_BENCH_TESTS := dropped_part node_fields

search-bench:
	$(call own_bench,search-bench,pcl_search,pcl_search_tb,tests/bench/pcl_search_tb.sv,$(SEARCH_BENCH_TESTS),$(SEARCH_BENCH_RTL),$(SEARCH_BENCH_WORK))

# The encoder through its partition ports
LABEL_BENCH_RTL ?= rtl
LABEL_BENCH_WORK ?= $(CHECK_DIR)/label_bench
LABEL_BENCH_TESTS := trie_spans entries_behind_keys

label-bench:
	$(call own_bench,label-bench,pcl_encoder,pcl_label_tb,tests/bench/pcl_label_tb.sv,$(LABEL_BENCH_TESTS),$(LABEL_BENCH_RTL),$(LABEL_BENCH_WORK))

# The top through its ports
TABLE_BENCH_RTL ?= rtl
TABLE_BENCH_WORK ?= $(CHECK_DIR)/table_bench
TABLE_BENCH_TESTS := slot_codes protocol_values core_reset

table-bench:
	$(call own_bench,table-bench,pcl,pcl_table_tb,tests/bench/pcl_table_tb.sv,$(TABLE_BENCH_TESTS),$(TABLE_BENCH_RTL),$(TABLE_BENCH_WORK))

# OWN LAYOUT CHECKS
# The floorplan check and the plain channels on the final DEFs, the SLVT
# share of each final netlist, and at each grade every level's IR drop from
# its sign-off report against its share, and the drops of a partition and
# the top added against the whole limit. Utilization is held to 54% within
# the tolerance of flow/strip.tcl (2.0 points).
OWN_FLOW_DIR ?= $(FLOW_DIR)
OWN_SIGNOFF_DIR ?= build/signoff
OWN_WORK ?= $(CHECK_DIR)
SLVT_LIMIT_PERCENT := 35
CHANNEL_LIMIT_UM := 12
IR_LIMIT_PERCENT := 3

own-checks:
	@FLOW_DIR=$(OWN_FLOW_DIR) CHECK_DIR=$(OWN_WORK) CHECK_STAGE=$(CHECK_STAGE) SIGNOFF_DIR=$(OWN_SIGNOFF_DIR) \
	  LEVELS="$(CHECK_LEVELS)" GRADES="$(GRADES)" OPENROAD=$(OPENROAD) PYTHON=$(PYTHON) SLVT_LIMIT=$(SLVT_LIMIT_PERCENT) \
	  CHANNEL_LIMIT=$(CHANNEL_LIMIT_UM) IR_LIMIT=$(IR_LIMIT_PERCENT) scripts/own_checks.sh

# FLAT TIMING
# The whole design timed flat, each mode and corner in a session of its own:
# every level's netlist linked, each partition's parasitics read on each of
# its instances. Until every level is routed, the placed netlists are timed
# with wires estimated from the placement and ideal clocks. Each grade is
# timed in a work folder of its own with that grade's constraints, and one
# page gives the budgets and flat figures of both.
FLAT_WORK ?= $(CHECK_DIR)/flat
FLAT_SDC_DIR ?= constraints
FLAT_PARTITION_SDC_DIR ?= constraints
FLAT_PAGE ?= doc/budgets.rst
FLAT_ROUTED = $(if $(strip $(foreach level,$(LEVELS),$(if $(wildcard $(FLOW_DIR)/$(level)/final.v),,$(level)))),0,1)
FLAT_STAGE = $(if $(filter 1,$(FLAT_ROUTED)),final,detail_place)
comma := ,
FLAT_SOURCE = $(if $(filter 1,$(FLAT_ROUTED)),the routed netlists of every level with their extracted parasitics and propagated clocks,\
  the placed netlists of every level with wires estimated from the placement and ideal clocks$(comma) since not every level is routed yet)
# The kit has one set of extraction rules, so the top's one SPEF serves
# both corners; the partitions write one for each corner with their views.
# corner, work folder
flat_parasitics = $(foreach level,$(LEVELS),$(level) $(if $(filter 0,$(FLAT_ROUTED)),$(2)/spef/$(level).spef,\
  $(FLOW_DIR)/$(level)/$(if $(filter pcl,$(level)),final.spef,final_$(1).spef)))
FLAT_GRADE_TARGETS := $(foreach grade,$(GRADES),flat-timing-$(grade))
.PHONY: $(FLAT_GRADE_TARGETS)
$(foreach grade,$(GRADES),$(eval flat-timing-$(grade): private SPEED_GRADE := $(grade)))

$(FLAT_GRADE_TARGETS): flat-timing-%:
	@rm -rf $(FLAT_WORK)/$* && mkdir -p $(FLAT_WORK)/$*/spef
	@for level in $(LEVELS); do \
	  test -f $(FLOW_DIR)/$$level/$(FLAT_STAGE).v || { echo "FAULT flat timing: no netlist $(FLOW_DIR)/$$level/$(FLAT_STAGE).v"; exit 1; }; \
	done
	@if [ $(FLAT_ROUTED) = 0 ]; then for level in $(LEVELS); do \
	  ESTIMATE_DB=$(FLOW_DIR)/$$level/detail_place.odb ESTIMATE_SPEF=$(FLAT_WORK)/$*/spef/$$level.spef \
	  $(PNR_RUN) scripts/estimate_parasitics.tcl > $(FLAT_WORK)/$*/spef/$$level.log 2>&1 \
	    || { echo "FAULT flat timing: no wire estimate for $$level"; tail -n 5 $(FLAT_WORK)/$*/spef/$$level.log; exit 1; }; \
	done; fi
	@for mode in func shift; do \
	  $(PYTHON) scripts/flat_timing.py groups --mode $$mode --grade $* --constraints $(FLAT_PARTITION_SDC_DIR) \
	    --out $(FLAT_WORK)/$*/groups_$$mode.txt || exit 1; \
	  for corner in slow fast; do \
	    case $$corner in slow) parasitics="$(call flat_parasitics,slow,$(FLAT_WORK)/$*)";; \
	      fast) parasitics="$(call flat_parasitics,fast,$(FLAT_WORK)/$*)";; esac; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_WORK)/$*/$${mode}_$$corner FLAT_ROUTED=$(FLAT_ROUTED) \
	    FLAT_NETLISTS="$(foreach level,$(LEVELS),$(FLOW_DIR)/$(level)/$(FLAT_STAGE).v)" FLAT_PARASITICS="$$parasitics" \
	    FLAT_SDC=$(FLAT_SDC_DIR)/pcl_$$mode.sdc FLAT_GROUPS=$(FLAT_WORK)/$*/groups_$$mode.txt \
	    $(PNR_RUN) scripts/flat_timing.tcl > $(FLAT_WORK)/$*/$${mode}_$$corner.log 2>&1 \
	      || { echo "FAULT flat timing: the $$mode session at $* and the $$corner corner stopped"; \
	           grep -m 5 -E "Error|error" $(FLAT_WORK)/$*/$${mode}_$$corner.log; tail -n 3 $(FLAT_WORK)/$*/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done

flat-timing: $(FLAT_GRADE_TARGETS)
	@$(PYTHON) scripts/flat_timing.py report $(foreach grade,$(GRADES),--run $(grade) $(FLAT_WORK)/$(grade)) \
	  --sdc-dir $(FLAT_SDC_DIR) --constraints $(FLAT_PARTITION_SDC_DIR) \
	  --source "$(strip $(FLAT_SOURCE))" $(if $(FLAT_PAGE),--page $(FLAT_PAGE))

# EQUIVALENCE OF THE CI FLOW
# The last netlist of the CI flow, scan flops in, against the RTL
CI_EQUIV_NETLIST ?= $(CI_DIR)/global_place.v
CI_EQUIV_WORK ?= $(CHECK_DIR)/ci_equivalence

ci-equivalence-flow: $(CI_DIR)/global_place.odb
	$(call equiv_scan,pcl_search,$(CI_EQUIV_NETLIST),$(CI_EQUIV_WORK))

# EQUIVALENCE OF THE TOP'S LAYOUT
# The top's final netlist, with its chains and lockup latches and scan_en
# held low, against the RTL with the partitions as black boxes
TOP_EQUIV_WORK ?= $(CHECK_DIR)/top_equivalence
.PHONY: equivalence-pcl

equivalence-pcl: $(FLOW_DIR)/pcl/final.odb
	$(call equiv_scan,pcl,$(FLOW_DIR)/pcl/final.v,$(TOP_EQUIV_WORK))

# SELF-TEST
# Every check above on bad inputs made on the fly; each must fail.
# The equivalence case corrupts the CI flow's netlist, so that is built first.
checks-self-test: $(CI_DIR)/global_place.odb
	@CHECK_DIR=$(CHECK_DIR)/self_test FLOW_DIR=$(FLOW_DIR) PYTHON=$(PYTHON) MAKE="$(MAKE)" scripts/checks_self_test.sh

# PARTITION LAYOUT
# Each partition goes on from its detailed placement: scan stitching, clock
# tree, routing and fill, then the GDS, its views and sign-off. Every stage
# reads the one before it and is redone only when its inputs change.
ROUTE_THREADS := 7
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
ROUTED_VIEW_CORNERS := slow fast typical
QUICK_CHECKS := slack,electrical,clocks
.PHONY: $(foreach block,$(PARTITIONS),route-$(block) views-$(block))

partition_stage_scripts = $(call level_scripts,$(1)) flow/route_reports.tcl $(call functional_sdc,$(1))
gds_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach master,$(1),$(PLATFORM_DIR)/lef/$(master).lef)
gds_cells = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
partition_macros_pcl_search := fakeram_256x128
partition_macros_pcl_encoder := fakeram_256x64 fakeram7_256x32

# level, stage, input database, stage script, output database
define partition_stage_rule
$(FLOW_DIR)/$(1)/$(2).stamp: FORCE $(FLOW_DIR)/$(1)/$(3).odb
	$$(call stamp,$(call partition_stage_scripts,$(1)) $(4) $(FLOW_DIR)/$(1)/$(3).odb)
$(FLOW_DIR)/$(1)/$(5).odb: $(FLOW_DIR)/$(1)/$(2).stamp
	$$(call run_stage,$(1),$(2),$(FLOW_DIR)/$(1),$(ROUTE_THREADS))
	@grep -E "^(scan stitch|clock|global route|global_route|detailed route|final|antennas|views [a-z]+):|FLOW-FAIL" $(FLOW_DIR)/$(1)/$(2).log || true
endef

define partition_rules
$(call partition_stage_rule,$(1),scan,detail_place,flow/scan_stitch.tcl,scan)
$(call partition_stage_rule,$(1),clock,scan,flow/cts.tcl flow/macro_clock.tcl $(PNR_HOOKS),clock)
$(call partition_stage_rule,$(1),route,clock,flow/route.tcl,route)
$(call partition_stage_rule,$(1),eco,route,flow/eco_hold.tcl flow/eco_setup.tcl,eco)
$(call partition_stage_rule,$(1),finish,eco,flow/finish.tcl,final)

$(FLOW_DIR)/$(1)/final.gds: $(FLOW_DIR)/$(1)/final.odb flow/gds.py
	$(PYTHON) flow/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(call gds_lefs,$(partition_macros_$(1))),--lef $(lef)) \
	  $(foreach gds,$(gds_cells),--gds $(gds)) \
	  $(foreach master,$(partition_macros_$(1)),--black-box $(master)) \
	  $(FLOW_DIR)/$(1)/final.def $$@.new > $(FLOW_DIR)/$(1)/gds.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/$(1)/gds.log; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $(FLOW_DIR)/$(1)/gds.log

# Views and SPEF in one session for each corner
$(FLOW_DIR)/$(1)/views.stamp: FORCE $(FLOW_DIR)/$(1)/final.odb
	$$(call stamp,$(call partition_stage_scripts,$(1)) flow/views.tcl $(FLOW_DIR)/$(1)/final.odb)
$(call views,$(1)) $(FLOW_DIR)/$(1)/final_slow.spef $(FLOW_DIR)/$(1)/final_fast.spef &: $(FLOW_DIR)/$(1)/views.stamp
	for corner in $(ROUTED_VIEW_CORNERS); do \
	  VIEW_CORNER=$$$$corner LEVEL=$(1) STAGE=views RUN_DIR=$(FLOW_DIR)/$(1) THREADS=$(ROUTE_THREADS) \
	  NETLIST=$(call netlist,$(1)) SDC=$(call functional_sdc,$(1)) \
	  $(PNR_RUN) flow/run_stage.tcl > $(FLOW_DIR)/$(1)/views_$$$$corner.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/$(1)/views_$$$$corner.log; exit 1; }; \
	  grep -E "^views [a-z]+:" $(FLOW_DIR)/$(1)/views_$$$$corner.log; \
	done

route-$(1): $(FLOW_DIR)/$(1)/final.gds
	$(PYTHON) flow/summary.py $(FLOW_DIR)/$(1)

views-$(1): $(call views,$(1)) $(FLOW_DIR)/$(1)/final_slow.spef $(FLOW_DIR)/$(1)/final_fast.spef

doc/images/$(1)_routed.png: $(FLOW_DIR)/$(1)/final.odb flow/image.tcl
	@mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/$(1)/final.def IMAGE_PNG=$$@ IMAGE_WIDTH=800 \
	IMAGE_LEFS= IMAGE_HIDE="M1 M2" \
	  $(OPENROAD) -no_splash -exit flow/image.tcl > $(FLOW_DIR)/$(1)/image_routed.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/$(1)/image_routed.log; exit 1; }
endef

$(foreach block,$(PARTITIONS),$(eval $(call partition_rules,$(block))))

# GRID TRIAL
# The partition grid at other strap pitches, built on a routed database, for
# a static IR run before the partition is laid out again. The database is no
# prerequisite, so that a changed grid script does not lay it out first.
GRID_TRIAL_M5_PITCH ?= 2.88
GRID_TRIAL_M6_PITCH ?= 5.4
GRID_TRIAL_DB ?= $(FLOW_DIR)/$*/final.odb
.PHONY: $(foreach block,$(PARTITIONS),grid-trial-$(block))
$(foreach block,$(PARTITIONS),grid-trial-$(block)): grid-trial-%:
	@test -f $(GRID_TRIAL_DB) || { echo "grid trial: no database $(GRID_TRIAL_DB)"; exit 1; }
	@mkdir -p $(FLOW_DIR)/$*/grid_trial
	LEVEL=$* STAGE=grid_trial RUN_DIR=$(FLOW_DIR)/$*/grid_trial TRIAL_DB=$(GRID_TRIAL_DB) \
	TRIAL_OUT=$(FLOW_DIR)/$*/grid_trial/trial \
	TRIAL_M5_PITCH=$(GRID_TRIAL_M5_PITCH) TRIAL_M6_PITCH=$(GRID_TRIAL_M6_PITCH) \
	  $(PNR_RUN) scripts/grid_trial.tcl > $(FLOW_DIR)/$*/grid_trial/trial.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/$*/grid_trial/trial.log; exit 1; }
	@grep -E "^grid trial:" $(FLOW_DIR)/$*/grid_trial/trial.log

# TOP LAYOUT
# The top goes on from its detailed placement: the scan plan, clock tree,
# scan order by clock leaf, routing and fill, then the GDS with the
# partitions' layouts, the clock report, the hand-off and sign-off. Each
# stage reads the one before it and is redone when its scripts,
# constraints, input database or the partitions' views change.
TOP_DIR := $(FLOW_DIR)/pcl
TOP_THREADS := 8
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_MACROS := fakeram_256x128 fakeram7_64x256
TOP_BLACK_BOXES := $(TOP_MACROS) fakeram_256x64 fakeram7_256x32
TOP_SCRIPTS = $(call level_scripts,pcl) flow/top_stage.tcl flow/top_reports.tcl $(call functional_sdc,pcl)
TOP_VIEWS = $(foreach block,$(PARTITIONS),$(call views,$(block)))
HANDOFF_DIR := build/handoff
.PHONY: route-pcl clock-report handoff

define top_run
	LEVEL=pcl STAGE=$(1) RUN_DIR=$(TOP_DIR) THREADS=$(TOP_THREADS) BLOCK_DIR=$(FLOW_DIR) \
	NETLIST=$(call netlist,pcl) SDC=$(call functional_sdc,pcl) \
	$(PNR_RUN) flow/top_stage.tcl > $(TOP_DIR)/$(1).log 2>&1 \
	  || { grep -E "FLOW-FAIL|Error" $(TOP_DIR)/$(1).log | head -n 20; tail -n 5 $(TOP_DIR)/$(1).log; exit 1; }
	@grep -E "^(scan plan|scan order|scan|clock|clock_tree|scan_order|global route|global_route|port hold|route|antennas|final):|^note:|took" $(TOP_DIR)/$(1).log || true
endef

# stage, input database, the stage's own scripts, output database, inputs
# that are made first
define top_stage_rule
$(TOP_DIR)/$(1).stamp: FORCE $(TOP_DIR)/$(2).odb $(5)
	$$(call stamp,$(TOP_SCRIPTS) $(3) $(TOP_VIEWS) $(5) $(TOP_DIR)/$(2).odb)
$(TOP_DIR)/$(4).odb: $(TOP_DIR)/$(1).stamp
	$$(call top_run,$(1))
endef

# The tree clocks each partition's registers with the top's, by their mean
# latency behind the clock pin in the partition's own routed database.
TOP_LATENCY = $(foreach block,$(PARTITIONS),$(TOP_DIR)/$(block)_latency.txt)
$(TOP_DIR)/%_latency.txt: $(FLOW_DIR)/%/final.odb $(FLOW_DIR)/%/final_slow.spef $(FLOW_DIR)/%/final_fast.spef \
  flow/top_partition_latency.tcl
	@mkdir -p $(@D)
	LEVEL=$* BLOCK_DIR=$(FLOW_DIR) LATENCY_FILE=$@ $(PNR_RUN) flow/top_partition_latency.tcl > $(TOP_DIR)/$*_latency.log 2>&1 \
	  || { grep -E "Error" $(TOP_DIR)/$*_latency.log | head -n 20; rm -f $@; exit 1; }
	@grep "^partition latency" $(TOP_DIR)/$*_latency.log

$(eval $(call top_stage_rule,scan,detail_place,flow/top_scan.tcl,scan,))
$(eval $(call top_stage_rule,clock,scan,flow/top_clock.tcl flow/macro_clock.tcl flow/pcl/clock_correction.txt,clock,$(TOP_LATENCY)))
$(eval $(call top_stage_rule,scan_order,clock,flow/top_scan_order.tcl,scan_order,))
$(eval $(call top_stage_rule,route,scan_order,,route,))
$(eval $(call top_stage_rule,eco,route,flow/eco_hold.tcl,eco,))
$(eval $(call top_stage_rule,finish,eco,,final,))

$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(TOP_DIR)/pcl.lef: $(TOP_DIR)/final.odb

# The top's DEF with the kit's cells and each partition's final GDS
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb flow/top_gds.py $(foreach block,$(PARTITIONS),$(FLOW_DIR)/$(block)/final.gds)
	$(PYTHON) flow/top_gds.py --tech $(TOP_KIT)/KLayout/asap7.lyt \
	  --lef $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,--lef $(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach master,$(TOP_MACROS),--lef $(TOP_KIT)/lef/$(master).lef) \
	  $(foreach master,$(TOP_BLACK_BOXES),--black-box $(master)) \
	  $(foreach block,$(PARTITIONS),--lef $(FLOW_DIR)/$(block)/$(block).lef --partition $(FLOW_DIR)/$(block)/final.gds) \
	  $(foreach vt,R L SL,--cells $(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  $(TOP_DIR)/final.def $@.new > $(TOP_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/gds.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep "^gds:" $(TOP_DIR)/gds.log

route-pcl: $(TOP_DIR)/final.gds
	@grep -hE "^(scan order: chains|global route|route|final):" $(TOP_DIR)/scan_order.log $(TOP_DIR)/route.log $(TOP_DIR)/finish.log

# The assembled top from its GDS, with the partitions' layouts in place
doc/images/pcl_routed.png: $(TOP_DIR)/final.gds flow/top_image.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(PYTHON) flow/top_image.py $< $(TOP_KIT)/KLayout/asap7.lyp $@ 1600

# CLOCK REPORT
# Insertion and skew at every level and across the band hops, once with the
# partitions as their timing views and once flat, from every level's routed
# netlist and parasitics.
TOP_FLAT_INPUTS = $(foreach block,$(PARTITIONS),$(FLOW_DIR)/$(block)/final.odb \
  $(FLOW_DIR)/$(block)/final_slow.spef $(FLOW_DIR)/$(block)/final_fast.spef)

clock-report: $(TOP_DIR)/final.odb $(TOP_FLAT_INPUTS) flow/clock_report.tcl
	for design in views flat; do \
	  CLOCK_DESIGN=$$design BLOCK_DIR=$(FLOW_DIR) CLOCK_REPORT=$(TOP_DIR)/reports/clock_$$design.rpt \
	  $(PNR_RUN) flow/clock_report.tcl > $(TOP_DIR)/clock_$$design.log 2>&1 \
	    || { grep -E "FAULT|Error" $(TOP_DIR)/clock_$$design.log | head -n 20; exit 1; }; \
	  cat $(TOP_DIR)/reports/clock_$$design.rpt; \
	done

# The partitions' clock correction of the top, from the clock stage's
# estimate and the flat clock report of the routed layout. It is written
# into the flow's settings, so the next top layout aims with it.
# A step below 1 damps the correction where the estimate's error moves with
# the delay cells that the stage picks.
CLOCK_CORRECTION_STEP ?= 0.5
.PHONY: clock-correction
clock-correction: clock-report scripts/clock_correction.py
	$(PYTHON) scripts/clock_correction.py --clock-log $(TOP_DIR)/clock.log \
	  --flat-report $(TOP_DIR)/reports/clock_flat.rpt --correction flow/pcl/clock_correction.txt \
	  --step $(CLOCK_CORRECTION_STEP) --out flow/pcl/clock_correction.txt.new
	@mv flow/pcl/clock_correction.txt.new flow/pcl/clock_correction.txt

# HAND-OFF
# GDS, abstracts, timing views, netlists, parasitics of every corner that
# sign-off reads and constraints by mode and grade, for integration, with
# the pin map, the budgets of both grades, the spare list, the checks of the
# views and constraints, a file list and checksums
TOP_VIEW_CORNERS := slow fast typical
TOP_TIMING_VIEWS = $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_DIR)/pcl_$(corner).lib)
TOP_CORNER_SPEFS = $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_DIR)/final_$(corner).spef)
HANDOFF_MODES := func shift
# The written SDCs of each grade in a folder of their own; the views and the
# port comparison are of the layout's grade.
handoff_sdc_dir = $(TOP_DIR)/sdc/$(1)
HANDOFF_SDC_DIR = $(call handoff_sdc_dir,$(LAYOUT_GRADE))
handoff_sdcs = $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_dir,$(1))/$(level)_$(mode).sdc))
READ_BACK_CORNERS := slow fast
read_back_logs = $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(READ_BACK_CORNERS),\
  $(call handoff_sdc_dir,$(1))/read_back_$(level)_$(mode)_$(corner).txt)))
READ_BACK_REPORTS = $(foreach grade,$(GRADES),$(call handoff_sdc_dir,$(grade))/read_back.txt)
PORT_WORK = $(TOP_DIR)/ports
PORT_TOLERANCE_PS := 10
STA ?= sta
.PHONY: top-views handoff-sdc check-pins-pcl port-compare handoff-self-test

# The top's timing views and parasitics, one session a corner, with the
# partitions linked by their own timing views of the same corner
$(TOP_TIMING_VIEWS) $(TOP_CORNER_SPEFS) &: $(TOP_DIR)/final.odb $(TOP_VIEWS) flow/top_views.tcl constraints/pcl_func.sdc
	for corner in $(TOP_VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner BLOCK_DIR=$(FLOW_DIR) VIEW_DIR=$(TOP_DIR) \
	  $(PNR_RUN) flow/top_views.tcl > $(TOP_DIR)/top_views_$$corner.log 2>&1 \
	    || { grep -E "Error|ERROR" $(TOP_DIR)/top_views_$$corner.log | head -n 20; tail -n 5 $(TOP_DIR)/top_views_$$corner.log; exit 1; }; \
	  grep "^top views" $(TOP_DIR)/top_views_$$corner.log; \
	done

top-views: $(TOP_TIMING_VIEWS) $(TOP_CORNER_SPEFS)

# Each level's SDC of each mode at each grade as the timer writes it from
# the routed database, every pattern, variable and reference register
# resolved. The grade is set for the written file alone (private), so that
# the layout that it reads is never rebuilt at another grade.
# level, mode, parasitics and views that the session reads, grade
define handoff_sdc_rule
$(call handoff_sdc_dir,$(4))/$(1)_$(2).sdc: private SPEED_GRADE := $(4)
$(call handoff_sdc_dir,$(4))/$(1)_$(2).sdc: $(FLOW_DIR)/$(1)/final.odb $(3) constraints/$(1)_$(2).sdc flow/write_sdc.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) MODE=$(2) BLOCK_DIR=$(FLOW_DIR) SDC_OUT=$$@ \
	$$(PNR_RUN) flow/write_sdc.tcl > $$(basename $$@).log 2>&1 \
	  || { grep -E "Error|ERROR" $$(basename $$@).log | head -n 20; rm -f $$@; exit 1; }
	@grep "^write_sdc $(1)" $$(basename $$@).log
endef
$(foreach grade,$(GRADES),$(foreach block,$(PARTITIONS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(block),$(mode),\
  $(FLOW_DIR)/$(block)/final_slow.spef $(FLOW_DIR)/$(block)/final_fast.spef,$(grade))))))
$(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,pcl,$(mode),$(TOP_CORNER_SPEFS) $(TOP_VIEWS),$(grade)))))

# Each written SDC read back in a plain timer with the kit's Liberty, the
# level's netlist and parasitics, and at the top the partitions' views; a
# message from read_sdc fails it
# level, mode, corner, grade
define read_back_rule
$(call handoff_sdc_dir,$(4))/read_back_$(1)_$(2)_$(3).txt: $(call handoff_sdc_dir,$(4))/$(1)_$(2).sdc flow/read_sdc_check.tcl
	@LEVEL=$(1) CHECK_CORNER=$(3) CHECK_NETLIST=$(FLOW_DIR)/$(1)/final.v CHECK_SDC=$$< \
	CHECK_SPEF=$(FLOW_DIR)/$(1)/final_$(3).spef \
	CHECK_VIEWS="$(if $(filter pcl,$(1)),$(foreach block,$(PARTITIONS),$(FLOW_DIR)/$(block)/$(block)_$(3).lib))" \
	$(STA) -no_init -no_splash -exit flow/read_sdc_check.tcl > $$(basename $$@).log 2>&1; \
	  status=$$$$?; grep -E "^(FAULT|note|read_sdc_check)" $$(basename $$@).log > $$@.new; cat $$@.new; \
	  [ $$$$status -eq 0 ] && grep -q "^read_sdc_check $(1) .* 0 faults" $$@.new && mv $$@.new $$@
endef
$(foreach grade,$(GRADES),$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(READ_BACK_CORNERS),\
  $(eval $(call read_back_rule,$(level),$(mode),$(corner),$(grade)))))))

$(foreach grade,$(GRADES),$(eval $(call handoff_sdc_dir,$(grade))/read_back.txt: $(call read_back_logs,$(grade)) ; cat $$^ > $$@))

handoff-sdc: $(READ_BACK_REPORTS)

# The top's views against flat timing at every port, at each corner: the
# view in a plain timer, the flat design in the router's timer, both with
# the top's written SDC counted from the clock pins. Any difference over
# the tolerance fails.
$(PORT_WORK)/report.rst: $(TOP_TIMING_VIEWS) $(TOP_CORNER_SPEFS) $(HANDOFF_SDC_DIR)/pcl_func.sdc $(TOP_FLAT_INPUTS) \
  flow/port_compare.py flow/port_timing.tcl
	@rm -rf $(PORT_WORK) && mkdir -p $(PORT_WORK)
	$(PYTHON) flow/port_compare.py prepare --netlist $(TOP_DIR)/final.v --sdc $(HANDOFF_SDC_DIR)/pcl_func.sdc \
	  --wrapper $(PORT_WORK)/pcl_view.v --port-sdc $(PORT_WORK)/ports.sdc
	@for corner in $(TOP_VIEW_CORNERS); do \
	  PORT_DESIGN=view PORT_CORNER=$$corner PORT_OUT=$(PORT_WORK)/view_$$corner.txt PORT_VIEW=$(TOP_DIR)/pcl_$$corner.lib \
	  PORT_WRAPPER=$(PORT_WORK)/pcl_view.v PORT_SDC=$(PORT_WORK)/ports.sdc \
	  $(STA) -no_init -no_splash -exit flow/port_timing.tcl > $(PORT_WORK)/view_$$corner.log 2>&1; \
	  grep -q "^port timing: view" $(PORT_WORK)/view_$$corner.log || { tail -n 5 $(PORT_WORK)/view_$$corner.log; exit 1; }; \
	  PORT_DESIGN=flat PORT_CORNER=$$corner PORT_OUT=$(PORT_WORK)/flat_$$corner.txt PORT_SDC=$(PORT_WORK)/ports.sdc \
	  PORT_NETLISTS="$(foreach level,$(LEVELS),$(FLOW_DIR)/$(level)/final.v)" \
	  PORT_PARASITICS=". $(TOP_DIR)/final_$$corner.spef $(foreach index,0 1 2 3,u_search$(index) $(FLOW_DIR)/pcl_search/final_$$corner.spef) \
	    u_encoder $(FLOW_DIR)/pcl_encoder/final_$$corner.spef" \
	  $(PNR_RUN) flow/port_timing.tcl > $(PORT_WORK)/flat_$$corner.log 2>&1; \
	  grep -q "^port timing: flat" $(PORT_WORK)/flat_$$corner.log || { tail -n 5 $(PORT_WORK)/flat_$$corner.log; exit 1; }; \
	done
	$(PYTHON) flow/port_compare.py compare --work $(PORT_WORK) --corners $(TOP_VIEW_CORNERS) \
	  --tolerance $(PORT_TOLERANCE_PS) --report $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@

port-compare: $(PORT_WORK)/report.rst

# The pin map with each pin's clock and budgets at each grade, from the
# routed DEF and the written SDCs
PINMAP_SDCS = $(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_dir,$(grade))/pcl_$(mode).sdc))
doc/pinmap.rst $(TOP_DIR)/pinmap.csv &: $(TOP_DIR)/final.def flow/pinmap.py $(PINMAP_SDCS)
	$(PYTHON) flow/pinmap.py $(TOP_DIR)/final.def doc/pinmap.rst --csv $(TOP_DIR)/pinmap.csv \
	  $(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),--sdc $(mode)_$(grade)=$(call handoff_sdc_dir,$(grade))/pcl_$(mode).sdc))

# The routed top against the frozen edge assignment: the floorplan check
# with each edge's pin count and layers as well, and the chains against
# their map
PINS_DEF ?= $(TOP_DIR)/final.def
PINS_MAP ?= $(TOP_DIR)/scan_chains.txt
check-pins-pcl: $(TOP_DIR)/final.odb
	@CHECK_ROUTED=1 CHECK_MAP=$(PINS_MAP) $(call check_floorplan,pcl,$(PINS_DEF))

# Every spare cell of every level, from the routed databases. Each spare
# must still be unused and kept out of repair, and each cluster must hold
# its level's whole mix.
SPARE_LIST := $(TOP_DIR)/spares.csv
$(SPARE_LIST): $(foreach level,$(LEVELS),$(FLOW_DIR)/$(level)/final.odb flow/$(level)/place.tcl) \
  flow/spare_list.tcl flow/spares.tcl
	@echo "level,instance,cell,x_um,y_um,orientation" > $@.new
	@for level in $(LEVELS); do \
	  LEVEL=$$level SPARE_DB=$(FLOW_DIR)/$$level/final.odb SPARE_LIST=$@.new \
	  $(PNR_RUN) flow/spare_list.tcl > $(TOP_DIR)/spare_list_$$level.log 2>&1; status=$$?; \
	  grep -E "^(ok|FAULT)" $(TOP_DIR)/spare_list_$$level.log; \
	  [ $$status -eq 0 ] || { tail -n 5 $(TOP_DIR)/spare_list_$$level.log; rm -f $@.new; exit 1; }; \
	done
	@mv $@.new $@

# The hand-off's own checks on bad inputs: each must fail
handoff-self-test: $(TOP_DIR)/final.odb $(HANDOFF_SDC_DIR)/pcl_search_func.sdc $(PORT_WORK)/report.rst $(SPARE_LIST)
	FLOW_DIR=$(FLOW_DIR) SDC_DIR=$(HANDOFF_SDC_DIR) PORT_WORK=$(PORT_WORK) OPENROAD=$(OPENROAD) STA=$(STA) \
	  PYTHON=$(PYTHON) PNR_RUN="$(PNR_RUN)" flow/test_checks.sh handoff

handoff: $(TOP_DIR)/final.gds $(TOP_DIR)/pcl.lef $(TOP_TIMING_VIEWS) $(TOP_CORNER_SPEFS) $(TOP_VIEWS) $(TOP_FLAT_INPUTS) \
  $(READ_BACK_REPORTS) $(PORT_WORK)/report.rst doc/pinmap.rst check-pins-pcl $(SPARE_LIST)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(foreach folder,gds lef lib netlist spef reports $(foreach grade,$(GRADES),sdc/$(grade)),$(HANDOFF_DIR)/$(folder))
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/gds/pcl.gds
	cp $(TOP_DIR)/pcl.lef $(foreach block,$(PARTITIONS),$(FLOW_DIR)/$(block)/$(block).lef) $(HANDOFF_DIR)/lef/
	cp $(TOP_TIMING_VIEWS) $(filter %.lib,$(TOP_VIEWS)) $(HANDOFF_DIR)/lib/
	$(foreach level,$(LEVELS),cp $(FLOW_DIR)/$(level)/final.v $(HANDOFF_DIR)/netlist/$(level).v;)
	cat $(foreach block,$(PARTITIONS),$(FLOW_DIR)/$(block)/final.v) $(TOP_DIR)/final.v > $(HANDOFF_DIR)/netlist/pcl_all_levels.v
	$(foreach corner,$(TOP_VIEW_CORNERS),cp $(TOP_DIR)/final_$(corner).spef $(HANDOFF_DIR)/spef/pcl_$(corner).spef;)
	$(foreach block,$(PARTITIONS),$(foreach corner,$(TOP_VIEW_CORNERS),\
	  cp $(FLOW_DIR)/$(block)/final_$(corner).spef $(HANDOFF_DIR)/spef/$(block)_$(corner).spef;))
	$(foreach grade,$(GRADES),cp $(call handoff_sdcs,$(grade)) $(HANDOFF_DIR)/sdc/$(grade)/;)
	$(foreach grade,$(GRADES),cp $(call handoff_sdc_dir,$(grade))/read_back.txt $(HANDOFF_DIR)/reports/sdc_read_back_$(grade).txt;)
	cp $(PORT_WORK)/report.rst $(HANDOFF_DIR)/reports/view_ports.rst
	grep -E "^(ok|FAULT|check_floorplan)" $(TOP_DIR)/final.check.log > $(HANDOFF_DIR)/reports/pin_check.txt
	cp doc/pinmap.rst $(TOP_DIR)/pinmap.csv doc/budgets.rst $(SPARE_LIST) $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS ! -name FILES -printf '%P %s\n' | sort > FILES
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/SHA256SUMS) files in $(HANDOFF_DIR)"

# SIGN-OFF
# Each level is signed off at both grades on the same layout, by the
# configurations pcl_search and pcl_search_1250 and so on, each with a
# folder of its own under build/signoff. Between layouts the quick checks
# serve. The top's run needs its partitions' runs of the same grade to
# have passed or stand open.
SIGNOFF_CONFIGS := $(foreach level,$(LEVELS),$(foreach grade,$(GRADES),$(call grade_config,$(level),$(grade))))
.PHONY: $(foreach config,$(SIGNOFF_CONFIGS),signoff-$(config) signoff-quick-$(config))

# level, grade
define signoff_rules
signoff-$(call grade_config,$(1),$(2)): route-$(1) $(if $(filter $(1),$(PARTITIONS)),views-$(1))
	signoff run signoff/$(call grade_config,$(1),$(2)).toml $$(SIGNOFF_FLAGS) \
	  --out build/signoff/$(call grade_config,$(1),$(2)) -j 4

signoff-quick-$(call grade_config,$(1),$(2)): route-$(1)
	signoff run signoff/$(call grade_config,$(1),$(2)).toml --only $(QUICK_CHECKS) \
	  --out build/signoff/$(call grade_config,$(1),$(2))-quick -j 4
endef
$(foreach level,$(LEVELS),$(foreach grade,$(GRADES),$(eval $(call signoff_rules,$(level),$(grade)))))

# SCAN LINKS
# Hold buffers of the routed top by the pins at the end of each chain of
# them, those on scan links by the clock leaves and levels of the link
.PHONY: scan-links
scan-links: $(TOP_DIR)/final.odb flow/scan_links.tcl
	@BLOCK_DIR=$(FLOW_DIR) SCAN_LINKS_STAGE=final $(PNR_RUN) flow/scan_links.tcl > $(TOP_DIR)/scan_links.log 2>&1 \
	  || { grep -E "Error" $(TOP_DIR)/scan_links.log | head -n 5; exit 1; }
	@grep "^scan links" $(TOP_DIR)/scan_links.log

# SRAM PATHS
# Each routed level's SRAM clock arrivals, hold buffers and SRAM path
# slacks at SS and FF; the top's session reads its partitions' views
.PHONY: macro-paths
macro-paths: $(foreach level,$(LEVELS),$(FLOW_DIR)/$(level)/final.odb $(FLOW_DIR)/$(level)/final_slow.spef)
	@for level in $(LEVELS); do \
	  LEVEL=$$level BLOCK_DIR=$(FLOW_DIR) $(PNR_RUN) flow/macro_paths.tcl > $(FLOW_DIR)/$$level/macro_paths.log 2>&1 \
	    || { grep -E "Error" $(FLOW_DIR)/$$level/macro_paths.log | head -n 5; exit 1; }; \
	  grep "^macro paths" $(FLOW_DIR)/$$level/macro_paths.log; \
	done

# HOLD BUFFERS BY CLASS
# Every hold buffer of every level, each in exactly one class by the pins at
# the end of its chain and the chain's source. A buffer that cannot be sorted
# fails the report. The DEFs can be taken from another folder, as for a bad
# copy.
HOLD_FLOW_DIR ?= $(FLOW_DIR)
HOLD_LEVELS ?= $(LEVELS)
.PHONY: hold-report

hold-report: $(if $(filter $(FLOW_DIR),$(HOLD_FLOW_DIR)),$(foreach level,$(HOLD_LEVELS),$(FLOW_DIR)/$(level)/final.odb))
	@faults=0; for level in $(HOLD_LEVELS); do \
	  mkdir -p $(HOLD_FLOW_DIR)/$$level/reports; \
	  lefs=; [ $$level = pcl ] && lefs="$(foreach block,$(PARTITIONS),$(HOLD_FLOW_DIR)/$(block)/$(block).lef)"; \
	  LEVEL=$$level HOLD_DEF=$(HOLD_FLOW_DIR)/$$level/final.def HOLD_REPORT=$(HOLD_FLOW_DIR)/$$level/reports/hold_trace.rpt \
	  HOLD_LEFS="$$lefs" \
	  $(OPENROAD) -no_splash -exit flow/hold_trace.tcl > $(HOLD_FLOW_DIR)/$$level/hold_trace.log 2>&1 \
	    || { faults=$$((faults + 1)); grep -E "FAULT|Error" $(HOLD_FLOW_DIR)/$$level/hold_trace.log | head -n 12; continue; }; \
	  cat $(HOLD_FLOW_DIR)/$$level/reports/hold_trace.rpt; \
	done; \
	echo "hold-report: $$faults of $(words $(HOLD_LEVELS)) levels fail"; [ $$faults -eq 0 ]

# POWER BY LEVEL
# The block's power on the workload at each grade, split by level into
# macros, clock network, registers and other logic. The activity is the
# testbench's workload run on every level's routed netlist over the window
# that the bench prints, the window that the sign-off's power check reads.
# Power is the timer's at the typical corner with each level's typical
# extraction. The report compares each grade's total with the sign-off's.
# POWER_ACTIVITY and POWER_WINDOW_PS give an activity file and its window in
# ps in place of the simulator's runs, as for a bad copy.
POWER_WORK ?= $(CHECK_DIR)/power
POWER_SIGNOFF_DIR ?= build/signoff
POWER_ACTIVITY ?=
POWER_WINDOW_PS ?=
POWER_BENCH := tb/pcl_tb_pkg.sv tb/pcl_tb.sv
POWER_GRADE_TARGETS := $(foreach grade,$(GRADES),power-report-$(grade))
.PHONY: power-report $(POWER_GRADE_TARGETS)
$(foreach grade,$(GRADES),$(eval power-report-$(grade): private SPEED_GRADE := $(grade)))

# The typical extraction of every level comes with the views of each
# partition and the top's, which the hand-off writes.
$(POWER_GRADE_TARGETS): power-report-%: $(foreach level,$(LEVELS),$(FLOW_DIR)/$(level)/final.odb) \
  $(foreach block,$(PARTITIONS),$(call views,$(block))) $(TOP_TIMING_VIEWS) $(TOP_CORNER_SPEFS)
	@test -d $(KIT_CELL_MODELS) || { echo "FAULT power: no kit cell models in $(KIT_CELL_MODELS)"; exit 1; }
	@rm -rf $(POWER_WORK)/$* && mkdir -p $(POWER_WORK)/$*
	@if [ -n "$(POWER_ACTIVITY)" ]; then \
	  activity=$(POWER_ACTIVITY); window="$(POWER_WINDOW_PS)"; \
	else \
	  activity=$(POWER_WORK)/$*/activity.saif; \
	  $(PYTHON) scripts/power_split.py prepare --kit $(KIT_CELL_MODELS) $(foreach model,$(SIM_MACRO_MODELS),--model $(model)) \
	    $(foreach level,$(LEVELS),--netlist $(FLOW_DIR)/$(level)/final.v) $(foreach file,$(POWER_BENCH),--bench $(file)) \
	    --work $(POWER_WORK)/$* || exit 1; \
	  $(call sim_run_threads,$(POWER_WORK)/$*/files.f,pcl_tb) +test=workload +period_ns=$(call level_period_ns,pcl,$*) \
	    > $(POWER_WORK)/$*/workload.log 2>&1 || { echo "FAULT power: the workload run at $* fails"; tail -n 5 $(POWER_WORK)/$*/workload.log; exit 1; }; \
	  window="$$($(PYTHON) scripts/power_split.py window --log $(POWER_WORK)/$*/workload.log)" || { echo "$$window"; exit 1; }; \
	  $(call sim_activity,$(POWER_WORK)/$*/files.f,pcl_tb,$$activity,pcl_tb.dut,$${window% *},$${window#* }) \
	    +test=workload +period_ns=$(call level_period_ns,pcl,$*) > $(POWER_WORK)/$*/activity.log 2>&1; \
	fi; \
	test -s "$$activity" || { echo "FAULT power: no activity at $*"; exit 1; }; \
	BLOCK_DIR=$(FLOW_DIR) POWER_ACTIVITY=$$activity POWER_WINDOW_PS="$$window" \
	POWER_INSTANCES=$(POWER_WORK)/$*/instances.txt $(PNR_RUN) flow/power_split.tcl > $(POWER_WORK)/$*/power.log 2>&1 \
	  || { grep -E "FAULT|Error" $(POWER_WORK)/$*/power.log | head -n 10; exit 1; }
	@grep "^power split" $(POWER_WORK)/$*/power.log

power-report: $(POWER_GRADE_TARGETS)
	@$(PYTHON) scripts/power_split.py report $(foreach grade,$(GRADES),--run $(grade) $(POWER_WORK)/$(grade)/instances.txt $(POWER_SIGNOFF_DIR)) \
	  --out $(POWER_WORK)/report.txt

# WHOLE SIGN-OFF
# Every level from its sources to GDS once, signed off whole at both grades
# with its verdicts recorded, then the project's own checks at both grades.
# The four partition runs go side by side (about 3 GB each), then the two
# top runs, since a top's run reads its partitions' reports. Each step runs
# even when one before it failed, so that one run reports every miss, and
# the target fails when any step did.
SIGNOFF_FLAGS ?=
PARTITION_CONFIGS := $(foreach level,$(PARTITIONS),$(foreach grade,$(GRADES),$(call grade_config,$(level),$(grade))))
TOP_CONFIGS := $(foreach grade,$(GRADES),$(call grade_config,pcl,$(grade)))
SIGNOFF_STEPS := "-j 2 route-pcl" "-k -j 4 $(foreach config,$(PARTITION_CONFIGS),signoff-$(config))" \
  "-k -j 2 $(foreach config,$(TOP_CONFIGS),signoff-$(config))" \
  scan-sim fourstate encoder-bench label-bench search-bench table-bench flat-timing own-checks check-pins-pcl checks-self-test
.PHONY: signoff
signoff:
	@status=0; \
	for target in $(SIGNOFF_STEPS); do \
	  echo "signoff step: $$target"; \
	  $(MAKE) --no-print-directory $$target SIGNOFF_FLAGS=--record || { status=1; echo "signoff step failed: $$target"; }; \
	done; \
	exit $$status
