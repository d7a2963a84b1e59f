# warminster_acq build

include tools/tools.mk
include tools/equivalence.mk

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES ?= 8

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMPS := $(FLOW_DIR)/stamps
STAGE_DIR = $(FLOW_DIR)/$(1)/ihp-sg13g2/warminster_acq/base
RESULTS := $(call STAGE_DIR,results)
REPORTS := $(call STAGE_DIR,reports)
OBJECTS := $(call STAGE_DIR,objects)

FINAL_RESULTS := $(RESULTS)
FINAL_REPORTS := $(REPORTS)
LAYOUT_DONE := $(STAMPS)/finish.done
LAYOUT_SHA := $(STAMPS)/finish.sha

# Netlist
# NETLIST may name another netlist, which the layout then takes as it is.
DEFAULT_NETLIST := $(SYNTH_DIR)/warminster_acq.v
NETLIST ?= $(DEFAULT_NETLIST)
ifeq ($(NETLIST),$(DEFAULT_NETLIST))
NETLIST_STAMP := $(STAMPS)/synth.done
endif

RTL := rtl/acq_pkg.sv $(filter-out rtl/acq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

# Constraints of sign-off alone
# The capture mode is timed at sign-off and in the routed timing only. Its
# own file and its constraint list enter no layout stage's hash, so that
# adding or changing them redoes no part of a finished layout.
SIGNOFF_ONLY_SDC := constraints/test_capture.sdc
SIGNOFF_ONLY_MODES := capture
LAYOUT_CONSTRAINTS := $(filter-out $(SIGNOFF_ONLY_SDC),$(CONSTRAINTS))

SRAM_LIBS := $(foreach memory,RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(memory)_typ_1p20V_25C.lib)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST))

# Record an input set by content
# The stamp's date moves only when the hash of its inputs changes, so a stage
# is redone for a changed file, never for a touched one.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.list
	@echo '$(2)' >> $@.list
	@sha256sum < $@.list > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: all synth floorplan place cts route finish layout-picture check-placement check-placement-bad clean-flow FORCE
all: place

# Synthesis
SYNTH_INPUTS := $(RTL) $(LAYOUT_CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk

$(STAMPS)/synth.sha: $(SYNTH_INPUTS) FORCE
	$(call hash_inputs,$(SYNTH_INPUTS),$(SYNTH_CMD))

$(STAMPS)/synth.done: $(STAMPS)/synth.sha
	$(SYNTH_CMD) $(SYNTH_DIR)
	@touch $@

synth: $(STAMPS)/synth.done

# Floorplan
# This covers the scan swap, the memories, the pins and the power grid.
FLOORPLAN_SCRIPTS := flow/config.mk flow/flow.sdc flow/floorplan.tcl flow/tracks.tcl \
  flow/fastroute.tcl flow/scan_swap.tcl flow/sync_instances.py flow/macros.tcl \
  flow/pins.tcl flow/rows.tcl flow/pdn.tcl flow/supply_pins.tcl flow/layer_rc.tcl tools/tools.mk
FLOORPLAN_INPUTS := $(NETLIST) $(RTL) $(LAYOUT_CONSTRAINTS) $(FLOORPLAN_SCRIPTS)

# The netlist enters by content alone, so a clone at another path keeps its
# floorplan.
$(STAMPS)/floorplan.sha: $(NETLIST_STAMP) $(FLOORPLAN_INPUTS) FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS),$(OPENROAD_EXE))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sha
	@mkdir -p $(OBJECTS)
	$(PYTHON) flow/sync_instances.py --top warminster_acq --output $(OBJECTS)/sync_instances.txt \
	  --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  $(addprefix --lib ,$(SRAM_LIBS)) $(RTL)
	$(ORFS) do-yosys do-1_synth do-floorplan
	@touch $@

floorplan: $(STAMPS)/floorplan.done

# Show that the floorplan stops on a netlist that outgrows the outline
# With the bound set under the utilization that the netlist gives, the
# floorplan step must stop with its own error.
FLOORPLAN_BAD_DIR := $(BUILD)/floorplan_bad
.PHONY: floorplan-bad
floorplan-bad: $(NETLIST_STAMP)
	@rm -rf $(FLOORPLAN_BAD_DIR); mkdir -p $(FLOORPLAN_BAD_DIR); log=$(FLOORPLAN_BAD_DIR)/floorplan.log; status=0; \
	$(ORFS) WORK_HOME=$(CURDIR)/$(FLOORPLAN_BAD_DIR) FLOORPLAN_MAX_UTILIZATION=0.50 \
	  do-yosys do-1_synth do-2_1_floorplan > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "floorplan-bad: the floorplan did not stop"; exit 1; fi; \
	grep "FLW-0902" $$log || { echo "floorplan-bad: stopped without the utilization error"; tail -5 $$log; exit 1; }; \
	echo "floorplan-bad: the floorplan stopped as expected"

# Timing modes
# The modes and their constraint files are the shared sign-off settings.
SIGNOFF_CONFIG := signoff/warminster_acq.toml
SIGNOFF_SETTINGS := signoff/warminster_acq.common.toml
TIMING_MODES := func mbist
MODE_SDC := import sys, tomllib; modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
  print(" ".join(next(mode["sdc"] for mode in modes if mode["name"] == sys.argv[2])))

# Only the modes' constraint lists of the configuration enter the stages'
# hashes, so that an edit of another part of it, such as the power sources,
# redoes no layout stage.
MODE_SDC_ALL := import sys, tomllib; modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
  print(" ".join(mode["name"] + "=" + ",".join(mode["sdc"]) for mode in modes))
MODE_SDC_LISTS := $(shell $(PYTHON) -c '$(MODE_SDC_ALL)' $(SIGNOFF_SETTINGS))
ifeq ($(MODE_SDC_LISTS),)
  $(error no modes read from $(SIGNOFF_SETTINGS))
endif
LAYOUT_MODE_SDC_LISTS := $(filter-out $(addsuffix =%,$(SIGNOFF_ONLY_MODES)),$(MODE_SDC_LISTS))

# Placement
# This covers the pre-placed cells, global placement, the scan stitch, repair
# and detailed placement, then the picture and the timing by mode.
PLACE_INPUTS := $(STAMPS)/floorplan.sha flow/config.mk flow/preplace.tcl flow/scan_stitch.tcl flow/spares.tcl \
  flow/place_repair.tcl flow/placed.tcl flow/place_timing.tcl flow/picture.tcl $(LAYOUT_CONSTRAINTS)

$(STAMPS)/place.sha: $(STAMPS)/floorplan.done $(PLACE_INPUTS) FORCE
	$(call hash_inputs,$(PLACE_INPUTS),$(LAYOUT_MODE_SDC_LISTS))

$(STAMPS)/place.done: $(STAMPS)/place.sha
	$(ORFS) do-place
	for mode in $(TIMING_MODES); do \
	  sdc="$$($(PYTHON) -c '$(MODE_SDC)' $(SIGNOFF_SETTINGS) $$mode)" || exit 1; \
	  TIMING_MODE=$$mode TIMING_SDC="$$sdc" $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_timing.tcl \
	    RUN_LOG_NAME_STEM=3_timing_$$mode || exit 1; \
	done
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(VIEWER_EXE) \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=3_picture
	@touch $@

place: $(STAMPS)/place.done

# Clock tree, routing and final reports
# Each stage takes the one before as it stands and is redone when that one
# or its own settings change.
SRAM_GDS_FILES := $(foreach memory,RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(memory).gds)
SRAM_GDS := $(FLOW_DIR)/sram/sram_macros.gds
CTS_INPUTS := $(STAMPS)/place.sha flow/config.mk flow/post_cts.tcl flow/memory_clock.tcl flow/flow.sdc tools/tools.mk
ROUTE_INPUTS := $(STAMPS)/cts.sha flow/config.mk flow/fastroute.tcl flow/global_route.tcl
ECO_INPUTS := $(STAMPS)/route.sha flow/config.mk flow/eco_hold.tcl flow/memory_clock.tcl flow/layer_rc.tcl \
  flow/scale_spef.py flow/fastroute.tcl flow/flow.sdc $(LAYOUT_CONSTRAINTS)
FINISH_INPUTS := $(STAMPS)/eco.sha flow/config.mk flow/merge_gds.py $(SRAM_GDS_FILES)

$(STAMPS)/cts.sha: $(STAMPS)/place.done $(CTS_INPUTS) FORCE
	$(call hash_inputs,$(CTS_INPUTS),)

$(STAMPS)/cts.done: $(STAMPS)/cts.sha
	$(ORFS) do-cts
	@touch $@

$(STAMPS)/route.sha: $(STAMPS)/cts.done $(ROUTE_INPUTS) FORCE
	$(call hash_inputs,$(ROUTE_INPUTS),)

$(STAMPS)/route.done: $(STAMPS)/route.sha
	$(ORFS) do-route
	@touch $@

# Hold ECO
# Delay cells go in front of the memory inputs with the least hold slack on
# the routed and extracted design, followed by an incremental route and new
# fill. It reads the filled route and writes the stage's final database.
$(STAMPS)/eco.sha: $(STAMPS)/route.done $(ECO_INPUTS) FORCE
	$(call hash_inputs,$(ECO_INPUTS),)

$(STAMPS)/eco.done: $(STAMPS)/eco.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold
	@touch $@

$(STAMPS)/finish.sha: $(STAMPS)/eco.done $(FINISH_INPUTS) FORCE
	$(call hash_inputs,$(FINISH_INPUTS),)

# Memory GDS
# The final stage reads the three memory libraries as one, merged with each
# cell that more than one holds taken once, at the path that flow/config.mk
# gives.
$(STAMPS)/finish.done: $(STAMPS)/finish.sha
	@mkdir -p $(dir $(SRAM_GDS))
	$(PYTHON) flow/merge_gds.py --out $(SRAM_GDS) $(SRAM_GDS_FILES)
	$(ORFS) do-finish do-gds
	@touch $@

# Hand-off views
# Each corner's Liberty, parasitics and clock insertion come from a session
# of its own, with the functional clocks and exceptions, and the abstract
# from the slow one. Each mode's constraints are then written with all three
# corners loaded and read back onto the final netlist at the slow corner.
VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := $(foreach entry,$(MODE_SDC_LISTS),$(firstword $(subst =, ,$(entry))))
VIEW_SDC := constraints/clocks_func.sdc constraints/test_off.sdc constraints/crossings.sdc constraints/capture_memory.sdc
VIEW_INPUTS := $(LAYOUT_SHA) flow/views.tcl flow/views_sdc.tcl flow/layer_rc.tcl flow/scale_spef.py \
  scripts/check_sdc_views.py scripts/sdc_readback.tcl $(CONSTRAINTS)
SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach memory,RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)
SDC_READBACK = $(PYTHON) scripts/check_sdc_views.py --jobs $(NUM_CORES)

$(STAMPS)/views.sha: $(LAYOUT_DONE) $(VIEW_INPUTS) FORCE
	$(call hash_inputs,$(VIEW_INPUTS),$(VIEW_CORNERS) $(MODE_SDC_LISTS))

$(STAMPS)/views.done: $(STAMPS)/views.sha
	rm -rf $(VIEW_DIR)
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_SDC="$(addprefix $(CURDIR)/,$(VIEW_SDC))" \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=6_views_$$corner || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	  sdc="$$($(PYTHON) -c '$(MODE_SDC)' $(SIGNOFF_SETTINGS) $$mode)" || exit 1; \
	  VIEW_MODE=$$mode VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_MODE_SDC="$$sdc" \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=6_views_$$mode || exit 1; \
	done
	cp $(FINAL_RESULTS)/6_final.gds $(VIEW_DIR)/warminster_acq.gds
	cp $(FINAL_RESULTS)/6_final.v $(VIEW_DIR)/warminster_acq.v
	$(SDC_READBACK) --netlist $(VIEW_DIR)/warminster_acq.v --top warminster_acq --liberty $(SLOW_LIBS) \
	  --config $(SIGNOFF_SETTINGS) --sdc-dir $(VIEW_DIR) --work $(FLOW_DIR)/views_readback
	@touch $@

.PHONY: views views-sdc-bad
views: $(STAMPS)/views.done patterns

# Stuck-at patterns
# The generator reads the final netlist and the layout's chain order, takes
# each cell's function from the kit's slow Liberty, and writes the STIL
# patterns and the coverage report into the views, after them, since the
# views start from an empty folder. A fixed seed and thread count make a run
# repeat exactly.
ATPG_DIR := $(BUILD)/atpg
ATPG_EXE := $(ATPG_DIR)/acq_atpg
ATPG_SOURCES := $(sort $(wildcard atpg/*.cpp atpg/*.hpp))
ATPG_SEED ?= 1
ATPG_THREADS ?= 8
ATPG_CONFLICTS ?= 20000
ATPG_NETLIST ?= $(FINAL_RESULTS)/6_final.v
ATPG_CHAINS ?= $(RESULTS)/3_scan_chains.txt
ATPG_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach memory,RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)
ATPG_BASE = $(ATPG_EXE) $(addprefix --liberty ,$(ATPG_LIBS)) --seed $(ATPG_SEED) --threads $(ATPG_THREADS) \
  --conflicts $(ATPG_CONFLICTS)
ATPG_RUN = $(ATPG_BASE) --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS)
PATTERNS ?= $(VIEW_DIR)/warminster_acq.stil
COVERAGE ?= $(VIEW_DIR)/warminster_acq_coverage.rpt
FAULTS ?= $(ATPG_DIR)/faults.tsv
ATPG_CI_DIR := $(ATPG_DIR)/ci
PATTERNS_CI := $(ATPG_CI_DIR)/warminster_acq_ci.stil
ATPG_CI_PATTERNS ?= 8
CXX ?= g++

$(ATPG_EXE): $(ATPG_SOURCES)
	@mkdir -p $(@D)
	$(CXX) -O2 -std=c++17 -pthread -o $@ $(filter %.cpp,$^) -lcadical

$(ATPG_DIR)/patterns.sha: $(LAYOUT_DONE) FORCE
	$(call hash_inputs,$(ATPG_NETLIST) $(ATPG_CHAINS) $(ATPG_SOURCES),$(ATPG_SEED) $(ATPG_THREADS) $(ATPG_CONFLICTS))

$(ATPG_DIR)/patterns.done: $(ATPG_DIR)/patterns.sha $(ATPG_EXE) $(STAMPS)/views.done
	@mkdir -p $(VIEW_DIR)
	$(ATPG_RUN) --stil $(PATTERNS) --faults $(FAULTS) --report $(COVERAGE) > $(ATPG_DIR)/generate.log 2>&1 || \
	  { cat $(ATPG_DIR)/generate.log; exit 1; }
	grep -v ' search [0-9]' $(ATPG_DIR)/generate.log
	@touch $@

.PHONY: patterns patterns-ci check-coverage check-coverage-bad patterns-bad
patterns: $(ATPG_DIR)/patterns.done

# Hold the coverage to the specification's targets
check-coverage: patterns
	$(PYTHON) scripts/check_coverage.py --report $(COVERAGE)

# Show that the coverage check fails on bad reports
# Each report of the case must fail, one below the target, one with too many
# undecided faults, one whose classes do not add up and one cut short.
COVERAGE_BAD_CASE := tests/cases/check_coverage_bad
check-coverage-bad:
	@for report in $(COVERAGE_BAD_CASE)/*.rpt; do \
	  status=0; $(PYTHON) scripts/check_coverage.py --report $$report || status=$$?; \
	  if [ $$status -eq 0 ]; then echo "check-coverage-bad: $$report passed"; exit 1; fi; \
	done; echo "check-coverage-bad: every bad report failed as expected"

# Random patterns for the continuous integration, without the search
patterns-ci: $(LAYOUT_DONE) $(ATPG_EXE)
	@mkdir -p $(ATPG_CI_DIR)
	$(ATPG_RUN) --ci-patterns $(ATPG_CI_PATTERNS) --stil $(PATTERNS_CI)

# Show that the generator stops on a broken chain
# A copy of the netlist with one scan data pin moved and a chain file with
# two cells swapped must each stop the generator with the case's message.
PATTERNS_BAD_CASE := tests/cases/patterns_bad
patterns-bad: $(LAYOUT_DONE) $(ATPG_EXE)
	$(PYTHON) scripts/patterns_bad.py --case $(PATTERNS_BAD_CASE) --work $(ATPG_DIR)/bad \
	  --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) --generator "$(ATPG_BASE)"

# Show that the read-back fails on bad constraints
# The check must end with exit 1 and fail exactly the modes and checks that
# the case lists.
VIEW_SDC_BAD_CASE := tests/cases/views_sdc_bad
views-sdc-bad:
	@mkdir -p $(FLOW_DIR); log=$(FLOW_DIR)/views_sdc_bad.log; status=0; \
	$(SDC_READBACK) --netlist $(VIEW_SDC_BAD_CASE)/netlist.v --top acq_sdc_bad --liberty $(firstword $(SLOW_LIBS)) \
	  --config $(VIEW_SDC_BAD_CASE)/config.toml --sdc-dir $(VIEW_SDC_BAD_CASE) --work $(FLOW_DIR)/views_sdc_bad > $$log || status=$$?; \
	cat $$log; \
	if [ $$status -ne 1 ]; then echo "views-sdc-bad: exit $$status, expected 1"; exit 1; fi; \
	while read -r key; do \
	  grep -q "FAIL $$key:" $$log || { echo "views-sdc-bad: '$$key' did not fail"; exit 1; }; \
	done < $(VIEW_SDC_BAD_CASE)/failing.txt; \
	if [ $$(grep -o "FAIL [a-z]* [a-z]*:" $$log | sort -u | wc -l) -ne $$(grep -c . $(VIEW_SDC_BAD_CASE)/failing.txt) ]; then \
	  echo "views-sdc-bad: other checks failed than the case lists"; exit 1; fi; \
	echo "views-sdc-bad: the bad constraints failed as expected"

# List of the spare cells
# doc/spares.csv is generated by this target from the final DEF and
# committed with it. It names the layout SPARE_RUN.
SPARE_RUN ?= commit $(shell git rev-parse --short HEAD)
.PHONY: spare-list
spare-list: $(STAMPS)/finish.done
	$(PYTHON) scripts/spare_list.py --def $(RESULTS)/6_final.def --run "$(SPARE_RUN)" --out doc/spares.csv

# Picture of the final layout for the documents
# doc/layout.png is generated by this target and committed with it.
layout-picture: $(STAMPS)/finish.done
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=6_final PICTURE_PIXELS=500 $(ORFS) run OPENROAD_EXE=$(VIEWER_EXE) \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=6_picture
	cp $(REPORTS)/6_final.png doc/layout.png

# Picture of the global router's overflow
# runs/ holds copies of it, named by run, for the run records.
SRAM_LEFS := $(foreach memory,RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(memory).lef)
.PHONY: congestion-picture
congestion-picture: $(STAMPS)/route.done
	$(PYTHON) scripts/congestion_map.py --report $(REPORTS)/congestion.rpt --def $(RESULTS)/3_place.def \
	  --lef $(SRAM_LEFS) --out $(REPORTS)/congestion.png --title "global route"

cts: $(STAMPS)/cts.done
route: $(STAMPS)/eco.done
finish: $(STAMPS)/finish.done

# Routed timing
# Every sign-off mode is timed at both corners on the extracted wires, one
# session for each pair. Old reports are removed first, so that a failed
# session leaves none behind for the route check.
ROUTE_TIMING_MODES := func mbist shift capture
ROUTE_TIMING_CORNERS := slow fast
ROUTE_TIMING_INPUTS := $(STAMPS)/eco.sha flow/route_timing.tcl flow/layer_rc.tcl flow/scale_spef.py \
  flow/memory_clock.tcl $(CONSTRAINTS)

.PHONY: route-timing check-route check-route-bad

$(STAMPS)/route_timing.sha: $(STAMPS)/eco.done $(ROUTE_TIMING_INPUTS) FORCE
	$(call hash_inputs,$(ROUTE_TIMING_INPUTS),$(ROUTE_TIMING_MODES) $(ROUTE_TIMING_CORNERS) $(MODE_SDC_LISTS) 5_route.odb)

$(STAMPS)/route_timing.done: $(STAMPS)/route_timing.sha
	rm -f $(FINAL_REPORTS)/5_timing_*.txt
	for mode in $(ROUTE_TIMING_MODES); do \
	  sdc="$$($(PYTHON) -c '$(MODE_SDC)' $(SIGNOFF_SETTINGS) $$mode)" || exit 1; \
	  for corner in $(ROUTE_TIMING_CORNERS); do \
	    TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_SDC="$$sdc" TIMING_DB=5_route.odb \
	      $(ORFS) run \
	      RUN_SCRIPT=$(CURDIR)/flow/route_timing.tcl RUN_LOG_NAME_STEM=5_timing_$${mode}_$$corner || exit 1; \
	  done; \
	done
	@touch $@

route-timing: $(STAMPS)/route_timing.done
route: route-timing

# Routed timing at the 130.944 MHz grade
# The final layout is timed again in every mode and corner with clk at
# GRADE_PERIOD in place of the functional period, from a copy of the clock
# constraints. Its reports carry the run name grade before the mode.
GRADE_PERIOD ?= 7.6368
GRADE_DIR := $(FLOW_DIR)/grade
.PHONY: grade-timing
grade-timing: $(STAMPS)/route_timing.done
	@mkdir -p $(GRADE_DIR)
	sed 's/^create_clock -name clk -period [0-9.]*/create_clock -name clk -period $(GRADE_PERIOD)/' \
	  constraints/clocks_func.sdc > $(GRADE_DIR)/clocks_func.sdc
	grep -q '^create_clock -name clk -period $(GRADE_PERIOD) ' $(GRADE_DIR)/clocks_func.sdc || \
	  { echo "grade-timing: no clk period to replace in constraints/clocks_func.sdc"; exit 1; }
	rm -f $(FINAL_REPORTS)/5_timing_grade_*.txt
	for mode in $(ROUTE_TIMING_MODES); do \
	  sdc="$$($(PYTHON) -c '$(MODE_SDC)' $(SIGNOFF_SETTINGS) $$mode | \
	    sed 's|constraints/clocks_func.sdc|$(GRADE_DIR)/clocks_func.sdc|')" || exit 1; \
	  for corner in $(ROUTE_TIMING_CORNERS); do \
	    TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_SDC="$$sdc" TIMING_DB=5_route.odb TIMING_RUN=grade \
	      $(ORFS) run \
	      RUN_SCRIPT=$(CURDIR)/flow/route_timing.tcl RUN_LOG_NAME_STEM=5_timing_grade_$${mode}_$$corner || exit 1; \
	  done; \
	done
	$(PYTHON) scripts/check_route.py --reports $(FINAL_REPORTS) --run grade --modes $(ROUTE_TIMING_MODES) \
	  --corners $(ROUTE_TIMING_CORNERS) --pending signoff/pending --memories 14

# Failing paths by class
# The worst path to every endpoint under CLASS_SLACK in one mode and corner
# of the routed layout, on the wires of the routed timing, sorted into the
# classes of the timing record.
CLASS_MODE ?= func
CLASS_CORNER ?= slow
CLASS_SLACK ?= 0.0
CLASS_PATHS = $(FINAL_REPORTS)/5_paths_$(CLASS_MODE)_$(CLASS_CORNER).tsv
.PHONY: timing-classes
timing-classes: $(STAMPS)/route_timing.done
	sdc="$$($(PYTHON) -c '$(MODE_SDC)' $(SIGNOFF_SETTINGS) $(CLASS_MODE))" || exit 1; \
	TIMING_MODE=$(CLASS_MODE) TIMING_CORNER=$(CLASS_CORNER) TIMING_SDC="$$sdc" TIMING_DB=5_route.odb \
	  TIMING_SLACK_LIMIT=$(CLASS_SLACK) TIMING_PATHS=$(abspath $(CLASS_PATHS)) \
	  TIMING_SPEF=$(abspath $(OBJECTS))/5_route_timing_$(CLASS_CORNER).spef \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/timing_paths.tcl RUN_LOG_NAME_STEM=5_paths_$(CLASS_MODE)_$(CLASS_CORNER)
	$(PYTHON) scripts/timing_classes.py $(CLASS_PATHS) --slack $(CLASS_SLACK)

# Placement check
check-placement: $(STAMPS)/place.done
	$(PYTHON) scripts/check_placement.py --def $(RESULTS)/3_place.def --config flow/config.mk \
	  --sync $(OBJECTS)/sync_instances.txt

# Show that the check fails on a bad placement
# The check must end with failing rules (exit 1), among them every rule that
# the case lists, and not with an error. The case holds the 2048x64 capture
# macro, so it names every memory's abstract.
BAD_CASE := tests/cases/bad_placement
check-placement-bad:
	@mkdir -p $(FLOW_DIR); status=0; $(PYTHON) scripts/check_placement.py --def $(BAD_CASE)/3_place.def \
	  --config $(BAD_CASE)/config.mk --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(addprefix --lef ,$(SRAM_LEFS)) > $(FLOW_DIR)/check_placement_bad.log || status=$$?; \
	cat $(FLOW_DIR)/check_placement_bad.log; \
	if [ $$status -ne 1 ]; then echo "check-placement-bad: exit $$status, expected 1"; exit 1; fi; \
	while read -r rule; do \
	  grep -q "FAIL $$rule:" $(FLOW_DIR)/check_placement_bad.log || { echo "check-placement-bad: rule '$$rule' did not fail"; exit 1; }; \
	done < $(BAD_CASE)/failing_rules.txt; \
	echo "check-placement-bad: the bad placement failed as expected"

# Placement check on the final layout
.PHONY: check-placement-final
check-placement-final: $(LAYOUT_DONE)
	$(PYTHON) scripts/check_placement.py --def $(FINAL_RESULTS)/6_final.def --config flow/config.mk \
	  --sync $(OBJECTS)/sync_instances.txt

# Route check
# Router DRC violations and negative slack fail unless signoff/pending lists
# them.
ROUTE_DRC_REPORTS := $(REPORTS)/5_route_drc.rpt $(REPORTS)/5_eco_drc.rpt

check-route: $(STAMPS)/route_timing.done
	$(PYTHON) scripts/check_route.py --reports $(FINAL_REPORTS) --drc $(ROUTE_DRC_REPORTS) --modes $(ROUTE_TIMING_MODES) \
	  --corners $(ROUTE_TIMING_CORNERS) --pending signoff/pending --memories 14
	$(MAKE) --no-print-directory check-memory-access

# Memory access check
# Each memory's clock-to-output, with its routed clock slew and A_DOUT load
# and the late derate, must end inside one clk period of the specification's
# limits, the capture memory's inside two. The clock slew and load of the
# single-cycle memories are held to the bounds that the specification
# derives from their Liberty.
MEMORY_ACCESS_LIMITS := signoff/warminster_acq.limits.toml
MEMORY_ACCESS_BAD_CASE := tests/cases/memory_access_bad
.PHONY: check-memory-access check-memory-access-bad
check-memory-access: $(STAMPS)/route_timing.done
	$(PYTHON) scripts/check_memory_access.py --reports $(FINAL_REPORTS) --limits $(MEMORY_ACCESS_LIMITS) \
	  --memories 14

# Show that the check fails on four bad accesses
check-memory-access-bad:
	@mkdir -p $(FLOW_DIR); log=$(FLOW_DIR)/check_memory_access_bad.log; status=0; \
	$(PYTHON) scripts/check_memory_access.py --reports $(MEMORY_ACCESS_BAD_CASE) --limits $(MEMORY_ACCESS_LIMITS) \
	  --memories 5 > $$log || status=$$?; \
	cat $$log; \
	if [ $$status -ne 1 ]; then echo "check-memory-access-bad: exit $$status, expected 1"; exit 1; fi; \
	grep '^FAIL ' $$log | sed -e 's/^FAIL //' -e 's/:.*//' | sort > $(FLOW_DIR)/check_memory_access_bad.txt; \
	sort $(MEMORY_ACCESS_BAD_CASE)/failing.txt | diff - $(FLOW_DIR)/check_memory_access_bad.txt || \
	  { echo "check-memory-access-bad: other accesses failed than the case lists"; exit 1; }; \
	echo "check-memory-access-bad: the bad accesses failed as expected"

# Show that the route check fails on a bad route
# The check must end with exactly the failures that the case lists (exit 1),
# while the miss that its own pending file lists does not fail.
BAD_ROUTE_CASE := tests/cases/bad_route
check-route-bad:
	@mkdir -p $(FLOW_DIR); log=$(FLOW_DIR)/check_route_bad.log; status=0; \
	$(PYTHON) scripts/check_route.py --reports $(BAD_ROUTE_CASE) --modes func shift --corners slow fast \
	  --pending $(BAD_ROUTE_CASE)/pending --memories 3 > $$log || status=$$?; \
	cat $$log; \
	if [ $$status -ne 1 ]; then echo "check-route-bad: exit $$status, expected 1"; exit 1; fi; \
	while read -r key; do \
	  grep -q "FAIL $$key:" $$log || { echo "check-route-bad: '$$key' did not fail"; exit 1; }; \
	done < $(BAD_ROUTE_CASE)/failing_checks.txt; \
	if [ $$(grep -c "FAIL " $$log) -ne $$(grep -c . $(BAD_ROUTE_CASE)/failing_checks.txt) ]; then \
	  echo "check-route-bad: other checks failed than the case lists"; exit 1; fi; \
	echo "check-route-bad: the bad route failed as expected"

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:

# Sign-off runs
# Each run has its own output folder, since a run empties its folder first.
# A run passes when no check fails and the verdict is PASS, OPEN or PARTIAL.
SIGNOFF_RUN = signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES)
define signoff_verdict
	@tail -1 $(1) | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' || { echo "sign-off: $$(tail -1 $(1))"; exit 1; }
	@if grep -Eq '^(FAIL|ERROR) ' $(1); then echo "sign-off: failing checks in $(1)"; exit 1; fi
endef

.PHONY: function early signoff-full ci
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function:
	@mkdir -p $(BUILD)/logs
	$(SIGNOFF_RUN) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function 2>&1 | \
	  tee $(BUILD)/logs/function.log
	$(call signoff_verdict,$(BUILD)/logs/function.log)
	@if grep -Eq '^OPEN ' $(BUILD)/logs/function.log; then \
	  echo "function: a check is open, and the bench, coverage and mutants must pass"; exit 1; fi

# The testbench at the 130.944 MHz grade
# This runs the bench, its coverage and the mutants on the same RTL with clk
# at GRADE_PERIOD, from a copy of the design's description, and fails unless
# they pass.
GRADE_DESIGN := $(BUILD)/grade/design.json
GRADE_DESCRIPTION := import json, sys; design = json.load(open(sys.argv[1])); \
  clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]; assert len(clocks) == 1, "no clk"; \
  clocks[0].update(period_ns=float(sys.argv[2]), target_ns=float(sys.argv[2])); print(json.dumps(design, indent=2))
.PHONY: function-grade
function-grade:
	@mkdir -p $(dir $(GRADE_DESIGN)) $(BUILD)/logs
	$(PYTHON) -c '$(GRADE_DESCRIPTION)' design.json $(GRADE_PERIOD) > $(GRADE_DESIGN).new
	@mv $(GRADE_DESIGN).new $(GRADE_DESIGN)
	signoff run signoff/warminster_acq_grade.toml -D build=$(BUILD) -j $(NUM_CORES) --only bench,coverage,mutants \
	  --out $(BUILD)/signoff/function_grade 2>&1 | tee $(BUILD)/logs/function_grade.log
	@tail -1 $(BUILD)/logs/function_grade.log | grep -q '^SIGNOFF PARTIAL' && \
	  ! grep -Eq '^(FAIL|ERROR|OPEN) ' $(BUILD)/logs/function_grade.log || \
	  { echo "function-grade: the bench, coverage or mutants did not pass at $(GRADE_PERIOD) ns"; exit 1; }

early: $(STAMPS)/place.done
	@mkdir -p $(BUILD)/logs
	$(SIGNOFF_RUN) --early $(RESULTS)/3_place.def --out $(BUILD)/signoff/early 2>&1 | tee $(BUILD)/logs/early.log
	$(call signoff_verdict,$(BUILD)/logs/early.log)


# Continuous integration
# The checks of the project's own scripts, the testbench's SRAM pin checks,
# the capture BIST bench, the sample spacing bench and the bench on an early
# capture read are first seen to fail on their bad cases. The bench with its
# coverage and mutants, the capture BIST and the sample spacing bench on the
# RTL then run beside the flow through routing, the early sign-off on the
# placed design and the equivalence of the routed netlist, since they share
# no file. The stuck-at checks run last on the few patterns of the CI set,
# which the pattern checks' bad cases break and which the serial shift must
# pass.
CI_FUNCTION_CORES ?= 6
CI_FUNCTION_LOG := $(BUILD)/logs/ci_function.log
.PHONY: ci-function ci-layout
ci:
	$(MAKE) check-placement-bad check-route-bad check-power-sources-bad floorplan-bad views-sdc-bad sram-checker-bad \
	  check-abstract-bad check-abstract-derivative-bad check-abstract-scaled check-gds-cells-bad bist-capture-bad \
	  sample-spacing-bad early-read-bad check-memory-access-bad
	@mkdir -p $(BUILD)/logs; echo "ci: the bench and the RTL benches run beside the layout, log in $(CI_FUNCTION_LOG)"; \
	$(MAKE) --no-print-directory ci-function NUM_CORES=$(CI_FUNCTION_CORES) > $(CI_FUNCTION_LOG) 2>&1 & function=$$!; \
	status=0; $(MAKE) --no-print-directory ci-layout || status=1; \
	wait $$function || { echo "ci: the bench or an RTL bench failed"; status=1; }; \
	cat $(CI_FUNCTION_LOG); exit $$status

ci-function:
	$(MAKE) function bist-capture sample-spacing

ci-layout:
	$(MAKE) place
	$(MAKE) check-placement early
	$(MAKE) equivalence-bad
	$(MAKE) check-gds-cells-sram finish check-route check-power-sources check-gds-cells
	$(MAKE) equivalence EQ_NETLIST=$(RESULTS)/6_final.v
	$(MAKE) check-coverage-bad patterns-bad patterns-ci
	$(MAKE) pattern-sim-bad pattern-faults-bad pattern-redundant-bad pattern-sim-ci PATTERNS=$(PATTERNS_CI)

# Simulation checks
include tools/sim.mk

.PHONY: scan-shift scan-shift-bad xcheck xcheck-bad

# Scan shift
# Every chain of the routed netlist is flushed in shift mode and must return
# its pattern after exactly the length that the chain order file lists.
SCAN_NETLIST ?= $(FINAL_RESULTS)/6_final.v
SCAN_CHAINS ?= $(RESULTS)/3_scan_chains.txt
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --simulator "$(SIM_NETLIST_CMD)" \
  --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS)
SCAN_SHIFT_BAD_CASE := tests/cases/scan_shift_bad

ifeq ($(SCAN_NETLIST),$(FINAL_RESULTS)/6_final.v)
scan-shift scan-shift-bad: $(LAYOUT_DONE)
endif

SCAN_WORK ?= $(BUILD)/scan_shift
scan-shift:
	$(SCAN_SHIFT) --work $(SCAN_WORK)

# Show that the shift check fails on broken chains
# A copy of the netlist with the case's faults must fail in exactly the
# chains that the case lists (exit 1).
scan-shift-bad:
	@mkdir -p $(BUILD)/scan_shift_bad; log=$(BUILD)/scan_shift_bad/check.log; status=0; \
	$(SCAN_SHIFT) --work $(BUILD)/scan_shift_bad --faults $(SCAN_SHIFT_BAD_CASE)/faults.txt > $$log || status=$$?; \
	cat $$log; \
	if [ $$status -ne 1 ]; then echo "scan-shift-bad: exit $$status, expected 1"; exit 1; fi; \
	chains="$$(tr '\n' ' ' < $(SCAN_SHIFT_BAD_CASE)/failing_chains.txt | sed 's/ *$$//')"; \
	grep -q "^scan_shift: FAIL, chains $$chains failed" $$log || { echo "scan-shift-bad: expected chains $$chains to fail, and no others"; exit 1; }; \
	echo "scan-shift-bad: the broken chains failed as expected"

# Stuck-at patterns
# The pattern generator's file is simulated on the routed netlist: the
# chain test, the first 16 patterns and the first of each other procedure
# shifted through the chains as the tester does, then every pattern loaded
# through the scan data pins, and both must compare the same bits alike. Copies of the netlist with a
# detected fault must fail, and those with a redundant fault must stay
# equivalent to it.
PATTERN_NETLIST ?= $(SCAN_NETLIST)
PATTERN_CHAINS ?= $(SCAN_CHAINS)
PATTERN_DIR ?= $(BUILD)/pattern_sim
PATTERN_SEED ?= 31
PATTERN_FAULT_COUNT ?= 56
PATTERN_REDUNDANT_COUNT ?= 12
PATTERN_EQ_JOBS = $(shell expr $(SIM_THREADS) / 2 \| 1)
PATTERN_BAD_CASE := tests/cases/pattern_sim_bad
PATTERN_FAULTS_BAD_CASE := tests/cases/pattern_faults_bad
PATTERN_REDUNDANT_BAD_CASE := tests/cases/pattern_redundant_bad
PATTERN_SIM = $(PYTHON) scripts/pattern_sim.py --simulator "$(SIM_NETLIST_CMD)" \
  --netlist $(PATTERN_NETLIST) --chains $(PATTERN_CHAINS)

.PHONY: pattern-sim-serial pattern-sim pattern-faults pattern-redundant pattern-sim-bad pattern-faults-bad \
  pattern-redundant-bad pattern-sim-ci pattern-proof

ifeq ($(PATTERN_NETLIST),$(FINAL_RESULTS)/6_final.v)
pattern-sim-serial pattern-sim pattern-faults pattern-redundant pattern-sim-bad pattern-faults-bad \
  pattern-redundant-bad pattern-sim-ci: $(LAYOUT_DONE)
endif

# Generate the patterns first for the default files
ifeq ($(PATTERNS),$(VIEW_DIR)/warminster_acq.stil)
pattern-sim-serial pattern-sim pattern-faults pattern-redundant pattern-sim-bad pattern-faults-bad: patterns
endif
ifeq ($(PATTERNS_CI),$(ATPG_CI_DIR)/warminster_acq_ci.stil)
pattern-sim-ci: patterns-ci
endif

pattern-sim-serial:
	$(PATTERN_SIM) --patterns $(PATTERNS) --mode serial --work $(PATTERN_DIR)/serial

# Run the parallel mode after the serial one
# The parallel run compares its counts with the serial run's, so the serial
# run goes first even when it fails, and either failure fails the target.
pattern-sim:
	@status=0; $(PATTERN_SIM) --patterns $(PATTERNS) --mode serial --work $(PATTERN_DIR)/serial || status=$$?; \
	$(PATTERN_SIM) --patterns $(PATTERNS) --mode parallel --work $(PATTERN_DIR)/parallel \
	  --agree $(PATTERN_DIR)/serial/serial.json || status=$$?; \
	exit $$status

# Simulate fault copies
# Each copy runs on one thread, and SIM_THREADS copies run at once.
pattern-faults:
	$(PYTHON) scripts/fault_copy.py --simulator "$(SIM_NETLIST_JOB_CMD)" --jobs $(SIM_THREADS) \
	  --netlist $(PATTERN_NETLIST) --chains $(PATTERN_CHAINS) --patterns $(PATTERNS) --faults $(FAULTS) \
	  --count $(PATTERN_FAULT_COUNT) --seed $(PATTERN_SEED) --work $(PATTERN_DIR)/faults

# Prove redundant faults
# Each proof takes two threads, so SIM_THREADS / 2 run at once.
pattern-redundant:
	$(PYTHON) scripts/fault_redundant.py --checker "$(EQ_PAIR_CMD)" --jobs $(PATTERN_EQ_JOBS) \
	  --netlist $(PATTERN_NETLIST) --faults $(FAULTS) --count $(PATTERN_REDUNDANT_COUNT) --seed $(PATTERN_SEED) \
	  --work $(PATTERN_DIR)/redundant

pattern-proof: pattern-sim pattern-faults pattern-redundant

# Show that the fault check fails on faults that no pattern detects
# The case lists faults on spare cells as detected. Every copy passes the
# patterns, so the check must fail (exit 1) on each of them.
pattern-faults-bad:
	@mkdir -p $(PATTERN_DIR); log=$(PATTERN_DIR)/faults_bad.log; status=0; \
	count=$$(( $$(wc -l < $(PATTERN_FAULTS_BAD_CASE)/faults.tsv) - 1 )); \
	$(PYTHON) scripts/fault_copy.py --simulator "$(SIM_NETLIST_JOB_CMD)" --jobs $(SIM_THREADS) --listed \
	  --netlist $(PATTERN_NETLIST) --chains $(PATTERN_CHAINS) --patterns $(PATTERNS) \
	  --faults $(PATTERN_FAULTS_BAD_CASE)/faults.tsv --work $(PATTERN_DIR)/faults_bad > $$log 2>&1 || status=$$?; \
	cat $$log; \
	if [ $$status -ne 1 ]; then echo "pattern-faults-bad: exit $$status, expected 1"; exit 1; fi; \
	grep -q "^fault_copy: FAIL, $$count of $$count fault copies" $$log || \
	  { echo "pattern-faults-bad: expected all $$count copies to pass the patterns"; exit 1; }; \
	echo "pattern-faults-bad: the $$count undetectable faults failed the check, as expected"

# Show that the redundancy proof fails on a detectable fault
# The case lists a flop's data pin stuck at 1 as redundant, beside a
# detected fault. Its proof must find a difference, so the check fails
# (exit 1) on that fault alone.
pattern-redundant-bad:
	@mkdir -p $(PATTERN_DIR); log=$(PATTERN_DIR)/redundant_bad.log; status=0; \
	$(PYTHON) scripts/fault_redundant.py --checker "$(EQ_PAIR_CMD)" --jobs $(PATTERN_EQ_JOBS) --listed \
	  --netlist $(PATTERN_NETLIST) --faults $(PATTERN_REDUNDANT_BAD_CASE)/faults.tsv \
	  --work $(PATTERN_DIR)/redundant_bad > $$log 2>&1 || status=$$?; \
	cat $$log; \
	if [ $$status -ne 1 ]; then echo "pattern-redundant-bad: exit $$status, expected 1"; exit 1; fi; \
	grep -q "^fault_redundant: FAIL, 1 of 2 proofs" $$log && grep -Eq "^fault_redundant: redundant:  clear_d .* FAIL " $$log || \
	  { echo "pattern-redundant-bad: expected the listed redundant fault alone to fail"; exit 1; }; \
	echo "pattern-redundant-bad: the detectable fault listed as redundant failed its proof, as expected"

# Shift the few patterns of the continuous integration
pattern-sim-ci:
	$(PATTERN_SIM) --patterns $(PATTERNS_CI) --mode serial --serial-patterns 0 --work $(PATTERN_DIR)/ci

# Show that the pattern check fails on broken pattern files
# Copies of the good file are written as the case lists. The copy with one
# expected bit flipped must fail in both modes at that bit alone (exit 1),
# and the copy with a chain one cell short must fail its structure check.
pattern-sim-bad:
	@dir=$(PATTERN_DIR)/bad; rm -rf $$dir; mkdir -p $$dir; \
	$(PYTHON) scripts/stil_bad.py --patterns $(PATTERNS) --case $(PATTERN_BAD_CASE)/changes.txt --output $$dir || exit 1; \
	for mode in serial parallel; do \
	  log=$$dir/flipped_$$mode.log; status=0; \
	  $(PATTERN_SIM) --patterns $$dir/flipped.stil --mode $$mode --work $$dir/flipped_$$mode > $$log 2>&1 || status=$$?; \
	  cat $$log; \
	  if [ $$status -ne 1 ]; then echo "pattern-sim-bad: flipped bit, $$mode: exit $$status, expected 1"; exit 1; fi; \
	  grep -q "FAIL, $$mode: 1 of " $$log && grep -qF "$$(cat $$dir/flipped.expected)" $$log || \
	    { echo "pattern-sim-bad: flipped bit, $$mode: expected that bit alone to fail"; exit 1; }; \
	done; \
	log=$$dir/short.log; status=0; \
	$(PATTERN_SIM) --patterns $$dir/short.stil --mode serial --work $$dir/short > $$log 2>&1 || status=$$?; \
	cat $$log; \
	if [ $$status -ne 1 ]; then echo "pattern-sim-bad: short chain: exit $$status, expected 1"; exit 1; fi; \
	grep -qF "$$(cat $$dir/short.expected)" $$log || { echo "pattern-sim-bad: the short chain was not reported"; exit 1; }; \
	echo "pattern-sim-bad: the flipped bit failed in both modes and the short chain failed, as expected"

# Reset X check
# The RTL and then the routed netlist start from X and must drive no X or Z
# on a control output from 4 cycles of each clock after the reset release.
# An empty XCHECK_NETLIST checks the RTL alone.
XCHECK_NETLIST ?= $(FINAL_RESULTS)/6_final.v
XCHECK_CHAINS ?= $(RESULTS)/3_scan_chains.txt
XCHECK_BAD_CASE := tests/cases/xcheck_bad

ifeq ($(XCHECK_NETLIST),$(FINAL_RESULTS)/6_final.v)
xcheck: $(LAYOUT_DONE)
endif

xcheck:
	$(PYTHON) scripts/xcheck.py --simulator "$(SIM_RTL_CMD)" --work $(BUILD)/xcheck/rtl --rtl rtl
	$(if $(XCHECK_NETLIST),$(PYTHON) scripts/xcheck.py --simulator "$(SIM_NETLIST_CMD)" --work $(BUILD)/xcheck/netlist \
	  --netlist $(XCHECK_NETLIST) --chains $(XCHECK_CHAINS))

# Show that the reset check fails on a register without reset
# The RTL copy must fail (exit 1), with X on every output that the case lists.
xcheck-bad:
	@mkdir -p $(BUILD)/xcheck_bad; log=$(BUILD)/xcheck_bad/check.log; status=0; \
	$(PYTHON) scripts/xcheck.py --simulator "$(SIM_RTL_CMD)" --work $(BUILD)/xcheck_bad \
	  --remove-reset $(XCHECK_BAD_CASE)/remove_reset.txt > $$log || status=$$?; \
	cat $$log; \
	if [ $$status -ne 1 ]; then echo "xcheck-bad: exit $$status, expected 1"; exit 1; fi; \
	while read -r output; do \
	  grep -Eq "^xcheck:  $$output .* FAIL$$" $$log || { echo "xcheck-bad: $$output was not X"; exit 1; }; \
	done < $(XCHECK_BAD_CASE)/unknown_outputs.txt; \
	echo "xcheck-bad: the register without reset failed as expected"

# Bench runs on a netlist
# One run of design.json, named by its test, on a netlist in place of the RTL
# units, in the four-state simulator. The run must end with BENCH PASS.
BENCH_NETLIST ?= $(FINAL_RESULTS)/6_final.v
BENCH_RUN ?= bist
BENCH_NETLIST_DIR = $(BUILD)/bench_netlist/$(BENCH_RUN)

ifeq ($(BENCH_NETLIST),$(FINAL_RESULTS)/6_final.v)
bench-netlist: $(LAYOUT_DONE)
endif

.PHONY: bench-netlist
bench-netlist:
	@mkdir -p $(BENCH_NETLIST_DIR)
	tb/files.sh | sed 's#^\([a-z]\)#$(CURDIR)/\1#' | awk -v netlist=$(abspath $(BENCH_NETLIST)) \
	  '/\/rtl\/[^\/]*$$/ && !/_pkg\.sv$$/ { if (!taken++) print netlist; next } { print }' > $(BENCH_NETLIST_DIR)/files.f
	@plusargs="$$($(PYTHON) -c '$(RUN_PLUSARGS)' design.json $(BENCH_RUN))" || exit 1; \
	echo "bench-netlist: $(BENCH_RUN) ($$plusargs) on $(BENCH_NETLIST)"; status=0; \
	$(SIM_NETLIST_CMD) -f $(BENCH_NETLIST_DIR)/files.f --top acq_tb --cache $(BENCH_NETLIST_DIR)/cache $$plusargs \
	  > $(BENCH_NETLIST_DIR)/run.log 2>&1 || status=$$?; \
	result=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_NETLIST_DIR)/run.log | tail -1); \
	echo "bench-netlist: simulator exit $$status, $${result:-no result line}"; \
	test $$status -eq 0 && test "$$result" = "BENCH PASS"

# Capture macro BIST
# The bench of tests/bist_capture requests three BISTs on the pins: with a
# data bit of the capture macro stuck at 1, with its address bit 10 stuck at
# 0, and without a fault. It runs on the RTL in Verilator, and on a netlist
# in the four-state simulator from an X start.
BIST_CAPTURE := tests/bist_capture/run.sh
BIST_CAPTURE_DIR := $(BUILD)/bist_capture
BIST_CAPTURE_NETLIST ?= $(FINAL_RESULTS)/6_final.v
BIST_CAPTURE_BAD_CASE := tests/cases/bist_capture_bad

.PHONY: bist-capture bist-capture-netlist bist-capture-bad
bist-capture:
	JOBS=$(SIM_THREADS) $(BIST_CAPTURE) $(BIST_CAPTURE_DIR)/rtl rtl

ifeq ($(BIST_CAPTURE_NETLIST),$(FINAL_RESULTS)/6_final.v)
bist-capture-netlist: $(LAYOUT_DONE)
endif

bist-capture-netlist:
	$(BIST_CAPTURE) $(BIST_CAPTURE_DIR)/netlist $(BIST_CAPTURE_NETLIST) $(SIM_NETLIST_CMD)

# Show that the bench fails on a collar that never compares
# A copy of the RTL whose capture collar never compares must fail (exit 1)
# exactly the checks that the case lists, the two BISTs with a fault.
bist-capture-bad:
	@dir=$(BIST_CAPTURE_DIR)/bad; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	patch -s -d $$dir -p1 < $(BIST_CAPTURE_BAD_CASE)/no_compare.patch || \
	  { echo "bist-capture-bad: the patch does not apply"; exit 1; }; \
	status=0; JOBS=$(SIM_THREADS) $(BIST_CAPTURE) $$dir $$dir/rtl || status=$$?; \
	if [ $$status -ne 1 ]; then echo "bist-capture-bad: exit $$status, expected 1"; exit 1; fi; \
	grep '^BENCH FAIL at' $$dir/run.log | sed -e 's/^BENCH FAIL at [^:]*: //' -e 's/ (.*//' | sort > $$dir/failed.txt; \
	sort $(BIST_CAPTURE_BAD_CASE)/failing.txt | diff - $$dir/failed.txt || \
	  { echo "bist-capture-bad: other checks failed than the case lists"; exit 1; }; \
	echo "bist-capture-bad: the collar without compares failed as expected"

# Sample spacing
# The bench of tests/sample_spacing captures a burst with one strobe every 35
# cycles at a fixed phase, then one with the spacing drifting over 34 to 36
# cycles, and compares every stored word with the model's packing. It runs
# on the RTL in Verilator, and on a netlist in the four-state simulator.
SAMPLE_SPACING := tests/sample_spacing/run.sh
SAMPLE_SPACING_DIR := $(BUILD)/sample_spacing
SAMPLE_SPACING_NETLIST ?= $(FINAL_RESULTS)/6_final.v
SAMPLE_SPACING_BAD_CASE := tests/cases/sample_spacing_bad

.PHONY: sample-spacing sample-spacing-netlist sample-spacing-bad
sample-spacing:
	JOBS=$(SIM_THREADS) $(SAMPLE_SPACING) $(SAMPLE_SPACING_DIR)/rtl rtl

ifeq ($(SAMPLE_SPACING_NETLIST),$(FINAL_RESULTS)/6_final.v)
sample-spacing-netlist: $(LAYOUT_DONE)
endif

sample-spacing-netlist:
	$(SAMPLE_SPACING) $(SAMPLE_SPACING_DIR)/netlist $(SAMPLE_SPACING_NETLIST) $(SIM_NETLIST_CMD)

# Show that the bench fails on sample data one cycle late
# A copy of the RTL whose capture unit takes fe_i and fe_q one cycle after
# fe_valid must fail (exit 1) exactly the checks that the case lists.
sample-spacing-bad:
	@dir=$(SAMPLE_SPACING_DIR)/bad; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	patch -s -d $$dir -p1 < $(SAMPLE_SPACING_BAD_CASE)/late_data.patch || \
	  { echo "sample-spacing-bad: the patch does not apply"; exit 1; }; \
	status=0; JOBS=$(SIM_THREADS) $(SAMPLE_SPACING) $$dir $$dir/rtl || status=$$?; \
	if [ $$status -ne 1 ]; then echo "sample-spacing-bad: exit $$status, expected 1"; exit 1; fi; \
	grep '^BENCH FAIL at' $$dir/run.log | sed -e 's/^BENCH FAIL at [^:]*: //' -e 's/ (.*//' | sort > $$dir/failed.txt; \
	sort $(SAMPLE_SPACING_BAD_CASE)/failing.txt | diff - $$dir/failed.txt || \
	  { echo "sample-spacing-bad: other checks failed than the case lists"; exit 1; }; \
	echo "sample-spacing-bad: the late sample data failed as expected"

# Early read of the capture word
# A copy of the RTL whose capture read register loads at the first edge
# after the read must fail the locked bench run EARLY_READ_RUN (exit 1) in
# exactly the checks that the case lists. The bench's scripts take the RTL
# from rtl/, so the copy sits in a tree of its own with links to tb/ and
# model/.
EARLY_READ_CASE := tests/cases/early_read
EARLY_READ_DIR := $(BUILD)/early_read
EARLY_READ_RUN := +test=full_scale +seed=8

.PHONY: early-read-bad
early-read-bad:
	@rm -rf $(EARLY_READ_DIR); mkdir -p $(EARLY_READ_DIR)/tree; cp -r rtl $(EARLY_READ_DIR)/tree/rtl; \
	ln -s $(CURDIR)/tb $(CURDIR)/model $(EARLY_READ_DIR)/tree/; \
	patch -s -d $(EARLY_READ_DIR)/tree -p1 < $(EARLY_READ_CASE)/early_read.patch || \
	  { echo "early-read-bad: the patch does not apply"; exit 1; }; \
	echo "early-read-bad: $(EARLY_READ_RUN) with the capture word read one edge early"; \
	status=0; (cd $(EARLY_READ_DIR)/tree && BUILD=$(abspath $(EARLY_READ_DIR))/tb JOBS=$(SIM_THREADS) \
	  tb/run.sh $(EARLY_READ_RUN) +verilator+error+limit+1000) || status=$$?; \
	log=$$(ls $(EARLY_READ_DIR)/tb/test=*.log 2>/dev/null); \
	test -n "$$log" || { echo "early-read-bad: the bench did not run"; exit 1; }; \
	grep '^BENCH FAIL' $$log; \
	if [ $$status -ne 1 ]; then echo "early-read-bad: exit $$status, expected 1"; exit 1; fi; \
	grep '^BENCH FAIL at' $$log | sed -e 's/^BENCH FAIL at [^:]*: //' -e 's/ (.*//' | sort > $(EARLY_READ_DIR)/failed.txt; \
	sort $(EARLY_READ_CASE)/failing.txt | diff - $(EARLY_READ_DIR)/failed.txt || \
	  { echo "early-read-bad: other checks failed than the case lists"; exit 1; }; \
	echo "early-read-bad: the early read failed the bench as expected"

# SRAM pin checks
# Broken pin traffic on the three macro models must fail in Verilator and in
# the four-state simulator (exit 1) with exactly the rule violations that the
# case lists. unknown.txt holds those that only four-state values can show.
SRAM_BAD_CASE := tests/cases/sram_checker_bad
SRAM_BAD_DIR := $(BUILD)/sram_checker_bad
SRAM_BAD_FILES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/acq_tb_pkg.sv tb/acq_tb_sram_pkg.sv tb/acq_tb_sram_check.sv tb/acq_tb_sram_models.sv \
  $(SRAM_BAD_CASE)/acq_sram_bad_top.sv

define sram_bad_expect
	@log=$(SRAM_BAD_DIR)/$(1).log; status=0; $(2) > $$log 2>&1 || status=$$?; \
	grep -E '^(\[[0-9.]* ns\]|BENCH|summary)' $$log; \
	if [ $$status -ne 1 ]; then echo "sram-checker-bad: $(1) exit $$status, expected 1"; exit 1; fi; \
	grep '^BENCH FAIL at' $$log | sed -e 's/^BENCH FAIL at [^:]*: acq_sram_bad_top\.//' -e 's/ (.*//' | sort > $$log.seen; \
	cat $(3) | sort > $$log.expected; \
	diff $$log.expected $$log.seen || { echo "sram-checker-bad: $(1) failed other rules than the case lists"; exit 1; }; \
	echo "sram-checker-bad: $(1) failed the broken traffic as expected"
endef

.PHONY: sram-checker-bad
sram-checker-bad:
	@mkdir -p $(SRAM_BAD_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign 0 -j $(SIM_THREADS) \
	  --top-module acq_sram_bad_top --Mdir $(SRAM_BAD_DIR)/obj -o acq_sram_bad $(SRAM_BAD_FILES) \
	  > $(SRAM_BAD_DIR)/build.log 2>&1 || { tail -20 $(SRAM_BAD_DIR)/build.log; exit 1; }
	$(call sram_bad_expect,verilator,$(SRAM_BAD_DIR)/obj/acq_sram_bad +verilator+error+limit+1000,$(SRAM_BAD_CASE)/failing.txt)
	$(call sram_bad_expect,simulator,$(SIM_RTL_CMD) $(SRAM_BAD_FILES) --top acq_sram_bad_top,\
	  $(SRAM_BAD_CASE)/failing.txt $(SRAM_BAD_CASE)/unknown.txt)

# Power checks
# The power windows take the routed netlist and its parasitics from
# POWER_RESULTS, the memory enable and latency checks take traces of the
# bench's runs on the RTL, and the IR map takes a sign-off run's drop.
POWER_DIR := $(BUILD)/power
POWER_RESULTS ?= $(FINAL_RESULTS)
SIM_RUN := tools/sim_run.sh
IR_DIR ?= $(BUILD)/signoff/power/ir
TRACE_DIR := $(POWER_DIR)/trace
TRACE_TOP := tests/power/acq_trace_top.sv
TRACE_INPUTS := $(RTL) $(wildcard tb/*.sv) tb/files.sh model/acq_model_pkg.sv design.json $(TRACE_TOP)
RUN_PLUSARGS := import json, sys; design = json.load(open(sys.argv[1])); \
  run = next(run for run in design["bench"]["plusargs"] if "+test=" + sys.argv[2] in run.split()); \
  print(run, "+period_ns=%s" % design["clocks"][0]["period_ns"])

.PHONY: power-windows power-breakdown check-gating check-mem-enables check-latency ir-map
.PHONY: power-windows-bad check-gating-bad check-mem-enables-bad check-latency-bad ir-map-bad

# Trace one run of the bench
# A run that fails a check still leaves a usable trace, so only a missing
# trace stops here. The checks read the run's own result from its log.
$(TRACE_DIR)/%/trace.vcd: $(TRACE_INPUTS)
	@mkdir -p $(@D)
	tb/files.sh | sed 's#^\([a-z]\)#$(CURDIR)/\1#' > $(@D)/files.f
	plusargs="$$($(PYTHON) -c '$(RUN_PLUSARGS)' design.json $*)" || exit 1; \
	cd $(@D) && rm -f trace.vcd && $(CURDIR)/$(SIM_RUN) -j $(SIM_THREADS) -c cache files.f acq_trace_top \
	  $(CURDIR)/$(TRACE_TOP) -- $$plusargs > run.log 2>&1; \
	echo "trace $*: simulator exit $$?, $$(grep -m1 -E '^BENCH (PASS|FAIL)' run.log || echo 'no result line')"; \
	test -s trace.vcd || { echo "trace $*: no trace written, see $(@D)/run.log"; exit 1; }

# The tables of the windows and of the drop name POWER_RUN and IR_RUN, the
# commit unless a run is named.
POWER_RUN ?= commit $(shell git rev-parse --short HEAD)
IR_RUN ?= $(POWER_RUN)

power-windows: $(TRACE_DIR)/workload/trace.vcd
	$(PYTHON) scripts/power_windows.py --netlist $(POWER_RESULTS)/6_final.v --spef $(POWER_RESULTS)/6_final.spef \
	  --trace $(TRACE_DIR)/workload/trace.vcd $(TRACE_DIR)/workload/run.log --simulator $(SIM_RUN) \
	  --source . --design design.json \
	  --threads $(SIM_THREADS) --run "$(POWER_RUN)" --out $(POWER_DIR)/windows

# Breakdown of one window by group and unit
# It takes the activity that power-windows left in its folder, so it runs
# after that target on the same netlist.
BREAKDOWN_WINDOW ?= full
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --netlist $(POWER_RESULTS)/6_final.v --spef $(POWER_RESULTS)/6_final.spef \
	  --activity $(POWER_DIR)/windows --window $(BREAKDOWN_WINDOW) --run "$(POWER_RUN)" \
	  --out $(POWER_DIR)/breakdown > $(POWER_DIR)/breakdown_$(BREAKDOWN_WINDOW).log 2>&1 || \
	  { tail -5 $(POWER_DIR)/breakdown_$(BREAKDOWN_WINDOW).log; exit 1; }
	cat $(POWER_DIR)/breakdown_$(BREAKDOWN_WINDOW).log

check-gating:
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/check_gating.py --netlist $(POWER_RESULTS)/6_final.v --report $(POWER_DIR)/gating.tsv

check-mem-enables: $(TRACE_DIR)/workload/trace.vcd $(TRACE_DIR)/bist/trace.vcd
	$(PYTHON) scripts/check_mem_enables.py $(foreach run,workload bist,--trace $(TRACE_DIR)/$(run)/trace.vcd $(TRACE_DIR)/$(run)/run.log)

check-latency: $(TRACE_DIR)/workload/trace.vcd $(TRACE_DIR)/detector/trace.vcd
	$(PYTHON) scripts/check_latency.py $(foreach run,workload detector,--vcd $(TRACE_DIR)/$(run)/trace.vcd)

ir-map:
	$(PYTHON) scripts/ir_map.py --ir $(IR_DIR) --def $(POWER_RESULTS)/6_final.def --run "$(IR_RUN)" \
	  --out $(POWER_DIR)/ir

# Pictures of the drop for the documents
# doc/ir_vdd.png and doc/ir_vss.png are generated by this target and
# committed with it.
.PHONY: ir-pictures
ir-pictures: ir-map
	cp $(POWER_DIR)/ir/VDD.png doc/ir_vdd.png
	cp $(POWER_DIR)/ir/VSS.png doc/ir_vss.png

# Show that each power check fails on its bad case
# The check must end with exit 1, not with an error, and fail every key that
# the case lists in failing.txt.
define expect_failure
	@mkdir -p $(POWER_DIR); log=$(POWER_DIR)/$(1).log; status=0; $(2) > $$log 2>&1 || status=$$?; cat $$log; \
	if [ $$status -ne 1 ]; then echo "$(1): exit $$status, expected 1"; exit 1; fi; \
	test -s tests/cases/$(1)/failing.txt || { echo "$(1): no failing.txt in its case"; exit 1; }; \
	while read -r key; do \
	  grep -q "FAIL $$key:" $$log || { echo "$(1): '$$key' did not fail"; exit 1; }; \
	done < tests/cases/$(1)/failing.txt; \
	echo "$(1): the bad case failed as expected"
endef

# The table must still be written, with both ratios and both energies marked
# as failing. The case's bars of 0.1 pJ a cycle lie under its netlist's.
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
power-windows-bad:
	$(call expect_failure,power_windows_bad,$(PYTHON) scripts/power_windows.py \
	  --netlist tests/cases/power_windows_bad/netlist.v --top acq_power_bad \
	  --sdc tests/cases/power_windows_bad/clocks.sdc --activity tests/cases/power_windows_bad \
	  --liberty $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --liberty $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	  --energy-limits 0.1 0.1 --run bad --out $(POWER_DIR)/power_windows_bad)
	@test "$$(grep -c ', fail$$' $(POWER_DIR)/power_windows_bad/table.rst)" -eq 4 || \
	  { echo "power_windows_bad: the table does not mark both ratios and both energies as failing"; exit 1; }
	@echo "power_windows_bad: the table marks both ratios and both energies as failing"

check-gating-bad:
	$(call expect_failure,check_gating_bad,$(PYTHON) scripts/check_gating.py \
	  --netlist tests/cases/check_gating_bad/netlist.v --clock clk)

# Every key that the case lists must fail, and no other.
check-mem-enables-bad:
	$(call expect_failure,check_mem_enables_bad,$(PYTHON) scripts/check_mem_enables.py \
	  --trace tests/cases/check_mem_enables_bad/trace.vcd tests/cases/check_mem_enables_bad/run.log)
	@test "$$(grep -c '^check_mem_enables: FAIL [a-z]*:' $(POWER_DIR)/check_mem_enables_bad.log)" -eq \
	  "$$(grep -c . tests/cases/check_mem_enables_bad/failing.txt)" || \
	  { echo "check_mem_enables_bad: other keys failed than the case lists"; exit 1; }

check-latency-bad:
	$(call expect_failure,check_latency_bad,$(PYTHON) scripts/check_latency.py \
	  --vcd tests/cases/check_latency_bad/trace.vcd)

ir-map-bad:
	$(call expect_failure,ir_map_bad,$(PYTHON) scripts/ir_map.py --ir tests/cases/ir_map_bad \
	  --out $(POWER_DIR)/ir_map_bad)

# Power sources
# The sign-off configuration's source points must lie on the supply pins of
# the final layout, which move with the die.
.PHONY: check-power-sources check-power-sources-bad
check-power-sources: $(LAYOUT_DONE)
	$(PYTHON) scripts/check_power_sources.py --def $(FINAL_RESULTS)/6_final.def --config $(SIGNOFF_SETTINGS)

check-power-sources-bad:
	$(call expect_failure,check_power_sources_bad,$(PYTHON) scripts/check_power_sources.py \
	  --def tests/cases/check_power_sources_bad/6_final.def --config tests/cases/check_power_sources_bad/config.toml)

# Abstract
# Release 2.0 takes the slot of release 1.0 in a smaller outline, so the
# built abstract must keep 1.0's pins with their layers and sizes, their
# edges and order, clk at mid-west and the supply taps' fractions of the
# width. Obstructions and antenna figures may change and are not compared.
ABSTRACT_REFERENCE := views/reference/warminster_acq-1.0.lef
# Release 3.0 takes the slot of release 2.0 in a smaller outline again, so
# the built abstract is also held to 2.0's in derivative mode, and to 3.0's
# own in exact mode.
ABSTRACT_LAST_REFERENCE := views/reference/warminster_acq-2.0.lef
ABSTRACT_RELEASE := views/reference/warminster_acq-3.0.lef
.PHONY: check-abstract check-abstract-bad check-abstract-derivative-bad check-abstract-scaled
check-abstract: $(STAMPS)/views.done
	$(PYTHON) scripts/check_abstract.py --mode derivative --lef $(VIEW_DIR)/warminster_acq.lef \
	  --reference $(ABSTRACT_REFERENCE)
	$(PYTHON) scripts/check_abstract.py --mode derivative --lef $(VIEW_DIR)/warminster_acq.lef \
	  --reference $(ABSTRACT_LAST_REFERENCE)
	$(PYTHON) scripts/check_abstract.py --mode exact --lef $(VIEW_DIR)/warminster_acq.lef \
	  --reference $(ABSTRACT_RELEASE)

# The case's LEF is written by tests/cases/check_abstract_bad/make_lef.py.
# Each fault must fail once, and nothing else.
check-abstract-bad:
	$(call expect_failure,check_abstract_bad,$(PYTHON) scripts/check_abstract.py --mode exact \
	  --lef tests/cases/check_abstract_bad/warminster_acq.lef --reference $(ABSTRACT_REFERENCE))
	@test "$$(grep -c 'FAIL [^,]*:' $(POWER_DIR)/check_abstract_bad.log)" -eq "$$(grep -c . tests/cases/check_abstract_bad/failing.txt)" || \
	  { echo "check_abstract_bad: other keys failed than the case lists"; exit 1; }

# Both LEFs of the derivative case are written by its make_lef.py, the
# scaled one without faults. Each fault must fail once, and nothing else.
ABSTRACT_DERIVATIVE_CASE := tests/cases/check_abstract_derivative_bad
check-abstract-derivative-bad:
	$(call expect_failure,check_abstract_derivative_bad,$(PYTHON) scripts/check_abstract.py --mode derivative \
	  --lef $(ABSTRACT_DERIVATIVE_CASE)/warminster_acq.lef --reference $(ABSTRACT_REFERENCE))
	@test "$$(grep -c 'FAIL [^,]*:' $(POWER_DIR)/check_abstract_derivative_bad.log)" -eq \
	  "$$(grep -c . $(ABSTRACT_DERIVATIVE_CASE)/failing.txt)" || \
	  { echo "check_abstract_derivative_bad: other keys failed than the case lists"; exit 1; }

check-abstract-scaled:
	$(PYTHON) scripts/check_abstract.py --mode derivative --lef $(ABSTRACT_DERIVATIVE_CASE)/scaled.lef \
	  --reference $(ABSTRACT_REFERENCE)

# GDS cells
# No two cells of the final GDS may share one content unless flow/same_cells.txt
# lists them, and every cell that a kit library holds must come through as
# that library has it.
GDS_LIBRARIES := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(SRAM_GDS_FILES)
GDS_CELLS_BAD_CASE := tests/cases/check_gds_cells_bad
.PHONY: check-gds-cells check-gds-cells-bad
check-gds-cells: $(LAYOUT_DONE)
	$(PYTHON) scripts/check_gds_cells.py --gds $(FINAL_RESULTS)/6_final.gds --library $(GDS_LIBRARIES) \
	  --known flow/same_cells.txt

# The merged memories alone
# The three memory libraries are merged as the final stage merges them, and
# the result is checked against them with the same known sets, so that a
# change of the kit or of the merge shows before any layout exists.
SRAM_GDS_CHECK := $(BUILD)/sram_gds/sram_macros.gds
.PHONY: check-gds-cells-sram
check-gds-cells-sram:
	@mkdir -p $(dir $(SRAM_GDS_CHECK))
	$(PYTHON) flow/merge_gds.py --out $(SRAM_GDS_CHECK) $(SRAM_GDS_FILES)
	$(PYTHON) scripts/check_gds_cells.py --gds $(SRAM_GDS_CHECK) --library $(SRAM_GDS_FILES) \
	  --known flow/same_cells.txt

# The case's GDS files are written by tests/cases/check_gds_cells_bad/make_gds.py.
# Every key that the case lists must fail, and no other.
check-gds-cells-bad:
	$(call expect_failure,check_gds_cells_bad,$(PYTHON) scripts/check_gds_cells.py \
	  --gds $(GDS_CELLS_BAD_CASE)/cells.gds --library $(GDS_CELLS_BAD_CASE)/library.gds \
	  --known $(GDS_CELLS_BAD_CASE)/known.txt)
	@test "$$(grep -o '^FAIL [a-z]*:' $(POWER_DIR)/check_gds_cells_bad.log | sort -u | wc -l)" -eq \
	  "$$(grep -c . $(GDS_CELLS_BAD_CASE)/failing.txt)" || \
	  { echo "check_gds_cells_bad: other keys failed than the case lists"; exit 1; }

# Whole sign-off
# Rebuilds the layout to GDS and holds the sign-off power sources to its
# supply pins first, so that a stale source stops the target in seconds,
# before the views and the sign-off command, whose static drop would fail on
# it only at the end of the run. Then the views are written and the
# sign-off command runs whole, followed by every other own check on the
# final layout. These checks run even when one before them fails; the target
# fails if any did. Misses that signoff/pending lists are still printed and
# counted here, since this target shows the next work.
# SIGNOFF_FLAGS passes more options to the sign-off command, such as
# --release or --record.
OWN_CHECKS := check-placement-final check-power-sources check-memory-access function-grade scan-shift xcheck bist-capture-netlist power-windows \
  check-gating check-mem-enables check-latency check-abstract check-gds-cells check-coverage pattern-proof
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := $(BUILD)/signoff/full
SIGNOFF_LOG := $(BUILD)/logs/signoff.log
.PHONY: signoff
signoff: $(LAYOUT_DONE)
	@$(MAKE) --no-print-directory check-power-sources || \
	  { echo "signoff: check-power-sources failed, so the sign-off command was not run"; exit 1; }
	@$(MAKE) --no-print-directory views
	@mkdir -p $(BUILD)/logs; status=0; own=0; \
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_LOG); \
	tail -1 $(SIGNOFF_LOG) | grep -q '^SIGNOFF PASS' || status=1; \
	for check in $(filter-out check-power-sources,$(OWN_CHECKS)); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; own=1; }; \
	done; \
	$(MAKE) --no-print-directory ir-map IR_DIR=$(SIGNOFF_OUT)/ir || { echo "signoff: ir-map failed"; own=1; }; \
	echo "signoff: own checks $$([ $$own -eq 0 ] && echo passed || echo failed)"; \
	tail -1 $(SIGNOFF_LOG); [ $$status -eq 0 ] && [ $$own -eq 0 ]

# Metal-only ECO
# The ECO starts from the final layout as it stands. It moves the pins that
# the gate table ECO_TABLE lists onto their new nets, routes only those nets
# with every other wire held, splices their wiring into the final DEF and
# writes the result as the flow variant ECO_VARIANT, with its own final
# report and GDS. The stamp hashes the final DEF itself, so a final layout
# that was copied into the build folder can be taken as it stands with
# ECO_BASE_DONE left empty.
ECO_TABLE ?=
ECO_VARIANT ?= eco
ECO_BASE_DONE ?= $(STAMPS)/finish.done
ECO_DIR = $(FLOW_DIR)/$(1)/ihp-sg13g2/warminster_acq/$(ECO_VARIANT)
ECO_RESULTS = $(call ECO_DIR,results)
ECO_REPORTS = $(call ECO_DIR,reports)
ECO_LOGS = $(call ECO_DIR,logs)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_ROUTE_INPUTS = $(RESULTS)/6_final.def $(ECO_TABLE) flow/config.mk flow/eco_route.tcl flow/eco_load.tcl \
  flow/fastroute.tcl scripts/eco_splice.py

$(STAMPS)/eco_$(ECO_VARIANT).sha: $(ECO_BASE_DONE) FORCE
	@test -n "$(ECO_TABLE)" || { echo "eco-layout: name the gate table, ECO_TABLE=FILE"; exit 1; }
	$(call hash_inputs,$(ECO_ROUTE_INPUTS),$(ECO_VARIANT))

$(STAMPS)/eco_$(ECO_VARIANT).done: $(STAMPS)/eco_$(ECO_VARIANT).sha
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	ECO_TABLE=$(abspath $(ECO_TABLE)) ECO_BASE_DEF=$(abspath $(RESULTS)/6_final.def) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_2_metal_route
	$(PYTHON) scripts/eco_splice.py --base $(RESULTS)/6_final.def --connected $(ECO_RESULTS)/metal_connected.def \
	  --routed $(ECO_RESULTS)/metal_routed.def --nets $(ECO_RESULTS)/metal_nets.txt \
	  --out $(ECO_RESULTS)/metal_spliced.def --lengths $(ECO_REPORTS)/metal_lengths.csv
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_load.tcl RUN_LOG_NAME_STEM=6_3_metal_load
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds
	@touch $@

.PHONY: eco-layout
eco-layout: $(STAMPS)/eco_$(ECO_VARIANT).done

# ECO trials
# Two gate tables exercise the ECO stage on the final layout. The ring
# table joins every pin of every spare cell, and the stitch table puts one
# spare scan flop into a scan chain. Each has its own flow variant and
# sign-off configuration, and neither is part of make signoff or make ci.
TRIAL ?= ring
ifeq ($(filter ring stitch,$(TRIAL)),)
  $(error TRIAL must be ring or stitch, not $(TRIAL))
endif
TRIAL_TABLE := eco/trial_$(TRIAL).csv
TRIAL_CONFIG := signoff/warminster_acq_trial_$(TRIAL).toml
TRIAL_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/warminster_acq/trial_$(TRIAL)
TRIAL_SIGNOFF := $(BUILD)/signoff/trial_$(TRIAL)
TRIAL_LOGS := $(BUILD)/logs/trial_$(TRIAL)

# Write a trial's table from the final DEF
# The table names the layout TRIAL_LAYOUT, the commit unless a run is named.
TRIAL_LAYOUT ?= $(shell git rev-parse --short HEAD)
.PHONY: trial-ring-table trial-stitch-table trial-layout trial-signoff trial-frozen trial-timing trial-scan-shift
trial-ring-table: $(ECO_BASE_DONE)
	$(PYTHON) scripts/eco_ring_table.py --def $(RESULTS)/6_final.def --run "$(TRIAL_LAYOUT)" --out eco/trial_ring.csv

trial-stitch-table: $(ECO_BASE_DONE)
	$(PYTHON) scripts/eco_stitch_table.py --def $(RESULTS)/6_final.def --chains $(RESULTS)/3_scan_chains.txt \
	  --run "$(TRIAL_LAYOUT)" --out eco/trial_stitch.csv

trial-layout:
	$(MAKE) --no-print-directory eco-layout ECO_TABLE=$(TRIAL_TABLE) ECO_VARIANT=trial_$(TRIAL)

# Check the configuration against the table
# The bound on rerouted nets must be the table's net count, and the
# configuration must let off exactly the flops whose clock pin the table
# moves: each such flop matches a pattern of except, and each pattern
# matches such a flop. The bench and the placement check run with the
# frozen layers and the goals, since the locked goals take their figures
# from them.
TRIAL_AGREES := import fnmatch, sys, tomllib; sys.path.insert(0, "scripts"); from eco_def import read_table; \
  rows = read_table(sys.argv[1]); config = tomllib.load(open(sys.argv[2], "rb")); \
  nets = {row[key] for row in rows for key in ("leaves", "joins")} - {""}; \
  bound = [(goal.get("min"), goal.get("max")) for goal in config["goal"] if goal["figure"] == "nets_rerouted"]; \
  flops = sorted({row["instance"] for row in rows if row["pin"] == "CLK"}); \
  excepted = config["frozen"].get("except", []); \
  covered = all(any(fnmatch.fnmatchcase(flop, pattern) for pattern in excepted) for flop in flops); \
  used = all(any(fnmatch.fnmatchcase(flop, pattern) for flop in flops) for pattern in excepted); \
  print("trial:", len(nets), "nets in", sys.argv[1], "- bound", bound, "-", len(flops), "flops with a moved clock pin", flops[:3], "- except", excepted); \
  sys.exit(0 if bound == [(len(nets), len(nets))] and covered and used else 1)

trial-frozen: trial-layout
	@mkdir -p $(TRIAL_LOGS)
	@$(PYTHON) -c '$(TRIAL_AGREES)' $(TRIAL_TABLE) $(TRIAL_CONFIG) || \
	  { echo "trial-frozen: $(TRIAL_CONFIG) does not agree with $(TRIAL_TABLE)"; exit 1; }
	signoff run $(TRIAL_CONFIG) -D build=$(BUILD) -j $(NUM_CORES) --only frozen,goals,bench,placement \
	  --out $(TRIAL_SIGNOFF)/frozen 2>&1 | \
	  tee $(TRIAL_LOGS)/frozen.log
	$(call signoff_verdict,$(TRIAL_LOGS)/frozen.log)

# Timing of the stitch trial
# Every mode of the shared settings is timed, and the run must have judged
# slack in shift mode.
SHIFT_TIMED := import json, sys; items = json.load(open(sys.argv[1]))["checks"]["slack"]["items"]; \
  sys.exit(0 if any("/shift/" in item["name"] for item in items) else 1)
trial-timing: trial-layout
	@mkdir -p $(TRIAL_LOGS)
	signoff run $(TRIAL_CONFIG) -D build=$(BUILD) -j $(NUM_CORES) --only timing --out $(TRIAL_SIGNOFF)/timing 2>&1 | \
	  tee $(TRIAL_LOGS)/timing.log
	$(call signoff_verdict,$(TRIAL_LOGS)/timing.log)
	@$(PYTHON) -c '$(SHIFT_TIMED)' $(TRIAL_SIGNOFF)/timing/report.json || \
	  { echo "trial-timing: the timing run has no slack item in shift mode"; exit 1; }

# Shift of the stitched chain
# The chain order file takes the stitched flop at its new place, so its
# chain must shift at one flop more than before.
trial-scan-shift: trial-layout
	$(PYTHON) scripts/eco_chain_order.py --chains $(RESULTS)/3_scan_chains.txt --table $(TRIAL_TABLE) \
	  --out $(TRIAL_RESULTS)/3_scan_chains.txt
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(TRIAL_RESULTS)/6_final.v \
	  SCAN_CHAINS=$(TRIAL_RESULTS)/3_scan_chains.txt SCAN_WORK=$(BUILD)/trial_$(TRIAL)/scan_shift

ifeq ($(TRIAL),stitch)
trial-signoff: trial-frozen trial-timing trial-scan-shift
else
trial-signoff: trial-frozen
endif
