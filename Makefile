SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# SPEED GRADES AND REVISIONS
# Both grades build the module bfw_engine from the same RTL. GRADE picks the sign-off configuration, the design
# description, the period and the flow settings, and names the build and hand-off folders. Revision 2 of a grade
# (GRADE=<grade>_eco1) is its routed layout with the functional ECO of eco/eco1, and takes the grade's period and
# flow settings.
DESIGN := bfw_engine
GRADES := bfw_engine bfw_engine_1g25
REVISIONS := $(addsuffix _eco1,$(GRADES))
GRADE ?= bfw_engine
BASE_GRADE := $(patsubst %_eco1,%,$(GRADE))
REVISION := $(filter $(GRADE),$(REVISIONS))

# DERIVATIVE
# bfw_engine_lanes8 is laid out anew from revision 2's sources at eight lanes, at its own outline. Like a
# revision it builds from the patched copy of the sources, and every tool that reads them gets the lane count.
DERIVATIVES := bfw_engine_lanes8
DERIVATIVE := $(filter $(GRADE),$(DERIVATIVES))
DERIVATIVE_LANES := $(if $(DERIVATIVE),8)
LANE_DEFINE := $(if $(DERIVATIVE),-DBFW_LANES=$(DERIVATIVE_LANES))

# POWER RECOVERY
# bfw_engine_lowpower (revision 3) is laid out anew from revision 2's sources with patches of its own, on the
# 1.125 GHz grade's floorplan and pins, so its abstract must equal that grade's.
LOWPOWER_REVISIONS := bfw_engine_lowpower
LOWPOWER := $(filter $(GRADE),$(LOWPOWER_REVISIONS))
LOWPOWER_GRADE := bfw_engine
PATCHED := $(REVISION)$(DERIVATIVE)$(LOWPOWER)
ifeq ($(filter $(GRADE),$(GRADES) $(REVISIONS) $(DERIVATIVES) $(LOWPOWER_REVISIONS)),)
$(error GRADE must be one of $(GRADES) $(REVISIONS) $(DERIVATIVES) $(LOWPOWER_REVISIONS))
endif
OUT := build/$(GRADE)
BASE_OUT := build/$(BASE_GRADE)
# The patched copy that a revision's or the derivative's design description names
BENCH_SOURCES := $(if $(PATCHED),$(OUT)/src/applied.txt)
SIGNOFF_CONFIG := signoff/$(GRADE).toml
DESIGN_JSON := designs/$(GRADE).json
GRADE_FILES := constraints/grades/$(BASE_GRADE).sdc flow/grades/$(BASE_GRADE).tcl
export FLOW_GRADE := $(BASE_GRADE)
export FLOW_HOME ?= /opt/orfs/flow

comma := ,
space := $(subst ,, )

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SLOW_LIBS := $(shell tclsh <<< 'source flow/settings.tcl; puts $$slow_libs')
MACRO_LIBS := $(shell tclsh <<< 'source flow/settings.tcl; puts $$macro_libs')

include tools/tools.mk

# CONTENT STAMPS
# A stage is redone when the content of one of its inputs changes, not its date. Each input stands in a
# stamp that holds its hash and is rewritten only when the hash changes.
STAMPS := $(OUT)/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))
.PHONY: FORCE
$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

PICTURE_STAGE ?= 3_3_scan_stitch
.PHONY: all synth outline picture-stage floorplan place detail cts route eco finish picture equivalence early power-sources check-floorplan path-causes pin-table gate-timing \
	check-insertion check-slvt check-displacement scan-shift reset-states checks exceptions lane-report chain-hops signoff signoff-quick bench-lanes bench-random-start crossing-phases check-grades signoff-bench ci clean
all: finish

# SYNTHESIS
# LANES=2 or LANES=8 builds another lane count into its own folder, for the size study only.
LANES ?=
SYNTH_DIR := $(OUT)$(if $(LANES),/lanes$(LANES))

$(SYNTH_DIR)/synth.v: $(call stamp,$(RTL_FILES) $(DESIGN_JSON) tools/synth.tcl flow/settings.tcl constraints/func.sdc \
		$(GRADE_FILES) $(wildcard constraints/grades/*.sdc))
	$(call run_synthesis,$(SYNTH_DIR),$(or $(LANES),$(DERIVATIVE_LANES)))

synth: $(SYNTH_DIR)/synth.v
	python3 scripts/cell_stats.py $(SYNTH_DIR)/synth.v | tee $(SYNTH_DIR)/reports/synth_stats.txt

# Prints the outline at 54% utilization from the netlist with scan flops, for flow/settings.tcl.
outline: $(OUT)/synth.v
	python3 scripts/cell_stats.py --outline $(OUT)/synth.v

# LAYOUT
FLOW_COMMON := flow/settings.tcl flow/open.tcl constraints/func.sdc $(GRADE_FILES)

$(OUT)/2_1_floorplan.odb: $(call stamp,$(OUT)/synth.v flow/floorplan.tcl $(FLOW_COMMON))
	$(call run_layout,floorplan)
$(OUT)/2_2_macros.odb: $(call stamp,$(OUT)/2_1_floorplan.odb flow/macros.tcl $(FLOW_COMMON))
	$(call run_layout,macros)
$(OUT)/2_3_pins.odb: $(call stamp,$(OUT)/2_2_macros.odb flow/pins.tcl flow/pin_table.tcl $(FLOW_COMMON))
	$(call run_layout,pins)
$(OUT)/2_4_taps.odb: $(call stamp,$(OUT)/2_3_pins.odb flow/taps.tcl $(FLOW_COMMON))
	$(call run_layout,taps)
$(OUT)/2_5_power.odb: $(call stamp,$(OUT)/2_4_taps.odb flow/power.tcl $(FLOW_COMMON))
	$(call run_layout,power)
$(OUT)/2_6_scan_swap.odb: $(call stamp,$(OUT)/2_5_power.odb flow/scan_swap.tcl $(FLOW_COMMON))
	$(call run_layout,scan_swap)
$(OUT)/3_1_global_place.odb: $(call stamp,$(OUT)/2_6_scan_swap.odb flow/global_place.tcl flow/lane_blocks.tcl flow/unit_regions.tcl $(FLOW_COMMON))
	$(call run_layout,global_place)
$(OUT)/3_2_bit_slice.odb: $(call stamp,$(OUT)/3_1_global_place.odb flow/bit_slice.tcl $(FLOW_COMMON))
	$(call run_layout,bit_slice)
$(OUT)/3_3_scan_stitch.odb: $(call stamp,$(OUT)/3_2_bit_slice.odb flow/scan_stitch.tcl $(FLOW_COMMON))
	$(call run_layout,scan_stitch)
$(OUT)/4_1_repair.odb: $(call stamp,$(OUT)/3_3_scan_stitch.odb flow/repair.tcl $(FLOW_COMMON))
	$(call run_layout,repair)
$(OUT)/4_2_detail_place.odb: $(call stamp,$(OUT)/4_1_repair.odb flow/detail_place.tcl $(FLOW_COMMON))
	$(call run_layout,detail_place)

$(OUT)/5_1_cts.odb: $(call stamp,$(OUT)/4_2_detail_place.odb flow/cts.tcl $(FLOW_COMMON))
	$(call run_layout,cts)
$(OUT)/5_2_global_route.odb: $(call stamp,$(OUT)/5_1_cts.odb flow/global_route.tcl $(FLOW_COMMON))
	$(call run_layout,global_route)
$(OUT)/5_3_shift_hold.odb: $(call stamp,$(OUT)/5_2_global_route.odb flow/shift_hold.tcl $(FLOW_COMMON) constraints/shift.sdc)
	$(call run_layout,shift_hold)
$(OUT)/5_4_route.odb: $(call stamp,$(OUT)/5_3_shift_hold.odb flow/detail_route.tcl $(FLOW_COMMON))
	$(call run_layout,detail_route)
# The ECO stage is also redone when ECO_REPAIR or the patch that ECO_PATCH names changes.
$(OUT)/eco_inputs.txt: FORCE
	@mkdir -p $(@D)
	@{ echo "ECO_REPAIR=$${ECO_REPAIR:-1}"; [ -z "$${ECO_PATCH:-}" ] || sha256sum "$$ECO_PATCH"; } > $@.new \
	  && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(OUT)/5_5_eco.odb: $(call stamp,$(OUT)/5_4_route.odb flow/eco.tcl $(FLOW_COMMON) constraints/shift.sdc) $(OUT)/eco_inputs.txt
	$(call run_layout,eco)
ifeq ($(REVISION),)
$(OUT)/final.odb: $(call stamp,$(OUT)/5_5_eco.odb flow/finish.tcl $(FLOW_COMMON))
	$(call run_layout,finish)
else
# FUNCTIONAL ECO
# The revision starts from its grade's routed and filled layout, which the grade's own make builds. Every cell
# that the ECO script or its repair makes is named with ECO_PREFIX, but the new registers.
export FLOW_BASE := $(BASE_OUT)
export ECO_SCRIPT := eco/eco1/eco.tcl
export ECO_PREFIX := eco1_
$(BASE_OUT)/final.odb $(BASE_OUT)/final.spef: FORCE
	$(MAKE) --no-print-directory GRADE=$(BASE_GRADE) $(BASE_OUT)/final.odb
$(OUT)/final.odb: $(call stamp,$(BASE_OUT)/final.odb $(BASE_OUT)/final.spef $(OUT)/synth.v $(ECO_SCRIPT) \
		flow/functional_eco.tcl $(ECO_HOLD_REPAIR) $(FLOW_COMMON) constraints/shift.sdc)
	$(call run_layout,functional_eco)

# The picture of a revision highlights the cells of the ECO. doc/layout_eco1.png is the 1.125 GHz revision's.
$(OUT)/layout_eco.png: $(call stamp,$(OUT)/final.odb scripts/picture_eco.tcl)
	QT_QPA_PLATFORM=offscreen FLOW_OUT=$(OUT) openroad -threads 4 -no_splash -exit scripts/picture_eco.tcl \
	  > $(OUT)/logs/picture_eco.log 2>&1 || { tail -20 $(OUT)/logs/picture_eco.log; exit 1; }

# The chains are traced again on the revision, and keep the clocks of the grade's chains.
$(OUT)/reports/scan_chains.txt: $(OUT)/final.odb scripts/trace_chains.tcl
	$(call run_layout_script,scripts/trace_chains.tcl,$(OUT)/logs/trace_chains.log,\
	  CHAIN_CLOCKS=$(BASE_OUT)/reports/scan_chains.txt)
	cat $@
endif

# The layout's DEF is merged with the cells' own layouts, and the SRAMs stay black boxes.
PYTHON_EXE ?= python3
STREAM_INPUTS := $(shell tclsh <<< 'source flow/settings.tcl; puts [concat --tech $$klayout_tech --top $$design \
	{*}[lmap file [concat [list $$tech_lef] $$cell_lefs $$macro_lefs] { list --lef $$file }] \
	{*}[lmap file $$cell_gds { list --gds $$file }]]')
GDS_ALLOW_EMPTY := $(shell tclsh <<< 'source flow/settings.tcl; puts $$gds_allow_empty')
$(OUT)/final.gds: $(call stamp,$(OUT)/final.odb flow/stream.py)
	$(PYTHON_EXE) flow/stream.py $(STREAM_INPUTS) --allow-empty '$(GDS_ALLOW_EMPTY)' $(OUT)/final.def $@ \
	  > $(OUT)/logs/stream.log 2>&1 \
	  || { tail -20 $(OUT)/logs/stream.log; exit 1; }
	tail -1 $(OUT)/logs/stream.log

$(OUT)/layout.png: $(call stamp,$(OUT)/final.odb flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen FLOW_OUT=$(OUT) openroad -threads 4 -no_splash -exit flow/picture.tcl \
	  > $(OUT)/logs/picture.log 2>&1 || { tail -20 $(OUT)/logs/picture.log; exit 1; }

# flow/pin_table.tcl holds the pins that the 1.125 GHz grade's pin placer gave release 1.8, and every four-lane
# configuration takes them. This target wrote it from that grade's placed pins.
pin-table:
	$(MAKE) --no-print-directory GRADE=bfw_engine build/bfw_engine/2_3_pins.odb
	python3 scripts/pin_table.py build/bfw_engine/2_3_pins.def flow/pin_table.tcl

# The picture of a stage of the flow, such as PICTURE_STAGE=3_3_scan_stitch.
picture-stage: $(OUT)/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen FLOW_OUT=$(OUT) PICTURE_STAGE=$(PICTURE_STAGE) openroad -threads 4 -no_splash -exit \
	  flow/picture.tcl > $(OUT)/logs/picture_$(PICTURE_STAGE).log 2>&1 || { tail -20 $(OUT)/logs/picture_$(PICTURE_STAGE).log; exit 1; }

floorplan: $(OUT)/2_6_scan_swap.odb
place: $(OUT)/3_3_scan_stitch.odb
detail: $(OUT)/4_2_detail_place.odb
	python3 scripts/cell_stats.py $(OUT)/4_2_detail_place.v | tee $(OUT)/reports/detail_place_stats.txt
	cat $(OUT)/reports/detail_place_summary.txt
cts: $(OUT)/5_1_cts.odb
	cat $(OUT)/reports/cts_summary.txt
route: $(OUT)/5_4_route.odb
	cat $(OUT)/reports/global_route_summary.txt
# ECO_PATCH=script adds hand edits to the post-route repair, and ECO_REPAIR=0 leaves the repair out.
eco: $(OUT)/5_5_eco.odb
	cat $(OUT)/reports/eco_summary.txt
finish: $(OUT)/final.gds $(OUT)/layout.png $(if $(REVISION),$(OUT)/layout_eco.png)
	cat $(OUT)/reports/final_summary.txt
picture: $(OUT)/layout.png

# CHECKS
# The equivalence checker refuses paths through links, so it runs in the build folder's real path.
# EQ_STAGE=4_2_detail_place proves the repaired netlist instead of the stitched one.
EQ_STAGE ?= 3_3_scan_stitch
EQ_DIR = $(realpath $(OUT))/equivalence
equivalence: $(OUT)/$(EQ_STAGE).odb
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call write_reference,$(EQ_DIR)/in/ref.v,$(RTL_FILES),$(LANE_DEFINE))
	python3 scripts/strip_scan_out.py $(OUT)/$(EQ_STAGE).v $(EQ_DIR)/in/netlist.v
	cp -r $(OUT)/stages $(EQ_DIR)/in/stages
	$(call write_equivalence_job,$(EQ_DIR)/job.yaml,$(SLOW_LIBS) $(MACRO_LIBS),in/stages)
	$(call run_equivalence,$(EQ_DIR))

early: $(OUT)/3_3_scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/3_3_scan_stitch.def

# Prints the feed points of the [power] table in the sign-off configuration.
power-sources: $(OUT)/2_5_power.odb
	openroad -threads 4 -no_splash -exit scripts/power_sources.tcl | grep -v '^\[INFO\|^read '

# Sorts the worst setup paths of a stage (PATH_STAGE, default final) by unit and by cause.
PATH_STAGE ?= final
PATH_COUNT ?= 100
path-causes: $(OUT)/$(PATH_STAGE).odb
	$(call run_layout_script,scripts/path_causes.tcl,$(OUT)/logs/path_causes.log,PATH_STAGE=$(PATH_STAGE) \
	  PATH_COUNT=$(PATH_COUNT) PATH_REPORT=$(OUT)/reports/paths_$(PATH_STAGE).rpt)
	python3 scripts/path_causes.py $(OUT)/reports/paths_$(PATH_STAGE).rpt --period $(CLK_PERIOD_PS) --count $(PATH_COUNT) \
	  | tee $(OUT)/reports/paths_$(PATH_STAGE).txt

# For every clock gate at a stage (GATE_STAGE, after the tree), setup at the slow corner of its enable and of every
# path that its registers launch, and hold at the fast corner of its enable and of every path into its registers.
GATE_STAGE ?= 5_1_cts
gate-timing: $(OUT)/$(GATE_STAGE).odb
	$(call run_layout_script,scripts/gate_timing.tcl,$(OUT)/logs/gate_timing_$(GATE_STAGE).log,GATE_STAGE=$(GATE_STAGE) \
	  GATE_REPORT=$(OUT)/reports/gate_timing_$(GATE_STAGE).txt)
	cat $(OUT)/reports/gate_timing_$(GATE_STAGE).txt

# The lanes' extents, the density over the middle of the die and the chain hops at a stage (LANE_STAGE).
LANE_STAGE ?= 3_3_scan_stitch
lane-report: $(OUT)/$(LANE_STAGE).odb
	$(call run_layout_script,scripts/lane_report.tcl,$(OUT)/logs/lane_report.log,LANE_STAGE=$(LANE_STAGE))
	grep -v "^\[INFO\|^read " $(OUT)/logs/lane_report.log | tee $(OUT)/reports/lanes_$(LANE_STAGE).txt

# Worst setup and hold between the chain registers of neighbouring lanes at a stage (HOP_STAGE).
HOP_STAGE ?= 5_1_cts
chain-hops: $(OUT)/$(HOP_STAGE).odb
	$(call run_layout_script,scripts/chain_hops.tcl,$(OUT)/logs/chain_hops_$(HOP_STAGE).log,HOP_STAGE=$(HOP_STAGE))
	grep -E "^hop|hops of" $(OUT)/logs/chain_hops_$(HOP_STAGE).log | tee $(OUT)/reports/chain_hops_$(HOP_STAGE).txt

# A revision is held to the targets on its final layout, against its grade's floorplan.
ifeq ($(REVISION),)
check-floorplan: $(OUT)/3_3_scan_stitch.odb
	openroad -threads 4 -no_splash -exit scripts/check_floorplan.tcl
else
check-floorplan: $(OUT)/final.odb
	FLOW_OUT=$(OUT) CHECK_FLOORPLAN=$(BASE_OUT)/2_6_scan_swap.def CHECK_PLACED=$(OUT)/final.def \
	  openroad -threads 4 -no_splash -exit scripts/check_floorplan.tcl
endif

# OWN CHECKS OF THE FINAL LAYOUT
check-insertion: $(OUT)/final.odb
	FLOW_OUT=$(OUT) openroad -threads 4 -no_splash -exit scripts/check_insertion.tcl \
	  > $(OUT)/logs/check_insertion.log 2>&1 || { tail -20 $(OUT)/logs/check_insertion.log; exit 1; }
	grep -E "^(PASS|FAIL)" $(OUT)/logs/check_insertion.log

check-slvt: $(OUT)/final.odb
	python3 scripts/check_slvt.py $(OUT)/final.def

# A revision's slice registers must stay on the sites that its grade's placement gave them.
SLICE_SITES := $(BASE_OUT)/slice_sites.txt
check-displacement: $(OUT)/final.odb
	python3 scripts/check_displacement.py $(SLICE_SITES) $(OUT)/final.def --report $(OUT)/reports/displacement.txt

# The netlist runs with the kit's RVT models, repeated for the other flavours, and the SRAM models of rtl/models.
SIM_DIR = $(OUT)/sim
SIM_MODELS = $(wildcard rtl/models/*.sv)
$(SIM_DIR)/cells.v: scripts/sim_cells.py
	mkdir -p $(SIM_DIR)
	python3 scripts/sim_cells.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

$(SIM_DIR)/%.f: $(SIM_DIR)/cells.v $(OUT)/final.odb scripts/%_tb.sv $(SIM_MODELS)
	printf '%s\n' $(SIM_DIR)/cells.v $(SIM_MODELS) $(OUT)/final.v scripts/$*_tb.sv > $@

scan-shift: $(SIM_DIR)/scan_shift.f $(if $(REVISION),$(OUT)/reports/scan_chains.txt)
	$(call run_simulation,$<,scan_shift_tb,-nospecify $$(awk '{ printf "+length%s=%s ", $$2, $$4 }' $(OUT)/reports/scan_chains.txt)) \
	  > $(SIM_DIR)/scan_shift.log 2>&1 || { tail -20 $(SIM_DIR)/scan_shift.log; exit 1; }
	grep -E "^chain|PASS|FAIL" $(SIM_DIR)/scan_shift.log

reset-states: $(SIM_DIR)/reset.f
	$(call run_simulation,$<,reset_tb,-nospecify) > $(SIM_DIR)/reset.log 2>&1 || { tail -20 $(SIM_DIR)/reset.log; exit 1; }
	grep -E "PASS|FAIL" $(SIM_DIR)/reset.log

checks: check-insertion check-slvt check-displacement scan-shift reset-states

# Lists, for each mode, the endpoints that every path exception of its constraints covers.
exceptions: $(OUT)/final.odb
	for mode in func shift; do \
	  FLOW_OUT=$(OUT) EXCEPTION_MODE=$$mode EXCEPTION_REPORT=$(OUT)/reports/exceptions_$$mode.txt \
	    openroad -threads 4 -no_splash -exit scripts/list_exceptions.tcl > $(OUT)/logs/exceptions_$$mode.log 2>&1 \
	    || { tail -20 $(OUT)/logs/exceptions_$$mode.log; exit 1; }; \
	  grep -E "^(set_|total)" $(OUT)/reports/exceptions_$$mode.txt; \
	done

# SIGN-OFF
# Both grades are built and checked side by side, then both revisions, the derivative and revision 3, two at a time,
# and then all six are signed off two at a time, since a sign-off run of a configuration takes up to a third of the
# memory. The release bars are then run on each revision, the derivative and revision 3, two at a time.
# SIGNOFF_FLAGS=--record renews each configuration's rows of runs/signoff.csv from its run.
SIGNOFF_FLAGS ?=
.PHONY: signoff-inputs signoff-run signoff-release check-base check-revisions check-derivative check-lowpower compare-base
signoff-inputs: finish checks exceptions bench-random-start handoff read-test $(if $(REVISION),eco-bench check-floorplan) \
	$(if $(DERIVATIVE),check-floorplan lane-report) $(if $(LOWPOWER),eco-bench check-floorplan)

signoff-run: $(BENCH_SOURCES)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS); status=$$?; \
	  python3 scripts/worst_paths.py build/signoff/$(GRADE)/timing | tee $(OUT)/reports/worst_paths.txt; \
	  exit $$status

signoff-inputs-%:
	$(MAKE) --no-print-directory GRADE=$* signoff-inputs

signoff-run-%:
	$(MAKE) --no-print-directory GRADE=$* signoff-run

signoff-release-%:
	$(MAKE) --no-print-directory GRADE=$* signoff-release

signoff-release: $(BENCH_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --release --out build/signoff_release/$(GRADE)

# Each grade's base must rebuild bit for bit, as its final DEF of run 028 (run 030 for the 1.125 GHz grade, whose
# pins come from the pin table since), so that revision 2 starts from the layout that was signed off.
check-base:
	sha256sum --check eco/eco1/base_layouts.sha256

# Each revision must rebuild as its final DEF of run 031, the ECO of eco/eco1 on its base.
check-revisions:
	sha256sum --check runs/revision_layouts.sha256

# The derivative must rebuild as its final DEF of run 028.
check-derivative:
	sha256sum --check runs/derivative_layout.sha256

# Revision 3 must rebuild as its final DEF of run 028.
check-lowpower:
	sha256sum --check runs/lowpower_layout.sha256

# A top swaps a grade's revision by its netlist, GDS, Liberty and SPEF alone, so its abstract must equal the base's.
# make signoff runs it once every hand-off set is built.
COMPARE_BASE_OUT := build/$(if $(LOWPOWER),$(LOWPOWER_GRADE),$(BASE_GRADE))
compare-base: $(OUT)/handoff/$(DESIGN).lef
	cd scripts/handoff && $(PYTHON_EXE) compare_grades.py $(abspath $(COMPARE_BASE_OUT)/handoff/$(DESIGN).lef) \
	  $(abspath $(OUT)/handoff/$(DESIGN).lef)

signoff:
	$(MAKE) -k -j 2 $(addprefix signoff-inputs-,$(GRADES)); inputs=$$?; \
	  $(MAKE) -k -j 2 $(addprefix signoff-inputs-,$(REVISIONS) $(DERIVATIVES) $(LOWPOWER_REVISIONS)) || inputs=1; \
	  status=0; \
	  $(MAKE) --no-print-directory check-base || status=1; \
	  $(MAKE) --no-print-directory check-revisions || status=1; \
	  $(MAKE) --no-print-directory check-derivative || status=1; \
	  $(MAKE) --no-print-directory check-lowpower || status=1; \
	  $(MAKE) --no-print-directory compare-grades || status=1; \
	  for revision in $(REVISIONS) $(LOWPOWER_REVISIONS); do $(MAKE) --no-print-directory GRADE=$$revision compare-base || status=1; done; \
	  $(MAKE) --no-print-directory compare-revisions || status=1; \
	  $(MAKE) --no-print-directory -k -j 2 --output-sync=recurse \
	    $(addprefix signoff-run-,$(GRADES) $(REVISIONS) $(DERIVATIVES) $(LOWPOWER_REVISIONS)) || status=1; \
	  $(MAKE) --no-print-directory -k -j 2 --output-sync=recurse \
	    $(addprefix signoff-release-,$(REVISIONS) $(DERIVATIVES) $(LOWPOWER_REVISIONS)) || status=1; \
	  [ $$inputs = 0 ] && [ $$status = 0 ]

signoff-quick: $(BENCH_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(OUT)/signoff_quick

# BENCH AT THE OTHER LANE COUNTS
# The design must stay bit-exact at LANES = 2 and 8, which the sign-off bench, built at the package's value, never
# sees, and the workload run holds every lane count to the cycle bound of 74,000/LANES. At 4 lanes only the workload
# runs here, since the sign-off bench runs the rest. A failed run does not stop the others, so one call shows them all.
LANE_RUNS := directed random1 random2 framing fullscale ties workload crossing sweep
LANE_RUNS_4 := workload
bench-lanes:
	mkdir -p $(OUT)/lanes_bench
	failed=0; \
	for lanes in 2 4 8; do \
	  runs="$(LANE_RUNS)"; \
	  if [ $$lanes = 4 ]; then runs="$(LANE_RUNS_4)"; fi; \
	  for run in $$runs; do \
	    log=$(OUT)/lanes_bench/$$lanes.$$run.log; \
	    $(call run_simulation,tb/bench.f,bfw_engine_tb,-DBFW_LANES=$$lanes +test=$$run) > $$log 2>&1; \
	    if tail -1 $$log | grep -q "BENCH PASS"; then \
	      echo "LANES=$$lanes $$run: $$(grep -h FIGURE $$log | tr '\n' ' ')BENCH PASS"; \
	    else \
	      echo "LANES=$$lanes $$run failed"; tail -5 $$log; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

# BENCH FROM RANDOM STARTS
# Every bench run from the normal start and from three random start states of the design. The simulator exits
# non-zero on a failed assertion even where the bench ends with BENCH PASS, so a run needs both.
# A revision's bench is its patched copy, and its runs name the copy's cases.
RANDOM_STARTS := 1 2 3
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.split()[0] for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
CLK_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
BENCH_FILES := $(if $(PATCHED),$(OUT)/src/bench.f,tb/bench.f)
BENCH_CASES := $(if $(PATCHED),+cases=$(OUT)/src/tests/cases)
bench-random-start: $(BENCH_SOURCES)
	mkdir -p $(OUT)/random_start
	for run in $(BENCH_RUNS); do \
	  for start in normal $(RANDOM_STARTS); do \
	    options=$$([ $$start = normal ] || echo "$(call random_start,$$start,$(DESIGN))"); \
	    log=$(OUT)/random_start/$${run#+test=}.$$start.log; \
	    $(call run_simulation,$(BENCH_FILES),bfw_engine_tb,$(LANE_DEFINE) $$options $$run $(BENCH_CASES) \
	      +period_ns=$(CLK_PERIOD_NS)) \
	      > $$log 2>&1 \
	      && tail -1 $$log | grep -q "BENCH PASS" \
	      || { echo "$$run from start $$start failed"; grep -m 5 -E "ERROR|BENCH" $$log; exit 1; }; \
	    echo "$$run from start $$start: BENCH PASS"; \
	  done; \
	done

# CROSSINGS AT EVERY PHASE
# At 800 ps pclk meets clk at only four offsets a cycle, so the reset, APB and crossing runs are repeated with
# seeds whose pclk phases together put a pclk edge at every offset into the clk cycle that the testbench gives.
PHASE_RUNS := core_reset apb_reset short_resets crossing
PHASE_JOBS := 8
CLK_PERIOD_PS := $(shell python3 -c 'print(round($(CLK_PERIOD_NS) * 1000))')
crossing-phases:
	rm -rf $(OUT)/phases && mkdir -p $(OUT)/phases
	python3 scripts/phase_seeds.py --period-ps $(CLK_PERIOD_PS) > $(OUT)/phases/seeds.txt
	awk '!/^#/ { print $$1 }' $(OUT)/phases/seeds.txt \
	  | while read seed; do for run in $(PHASE_RUNS); do echo "$$run $$seed"; done; done \
	  | xargs -P $(PHASE_JOBS) -L 1 sh -c '$(call run_simulation,tb/bench.f,bfw_engine_tb,+test=$$0 +seed=$$1 \
	    +period_ns=$(CLK_PERIOD_NS)) > $(OUT)/phases/$$0.$$1.log 2>&1; echo "$$0 $$1 $$?"' > $(OUT)/phases/status.txt
	python3 scripts/phase_seeds.py --period-ps $(CLK_PERIOD_PS) --report $(OUT)/phases --runs $(PHASE_RUNS) \
	  | tee $(OUT)/phases/report.txt

# GRADES
# Every grade runs the same sources, bench and runs, at its own period.
check-grades:
	python3 scripts/check_grade_runs.py $(addprefix designs/,$(addsuffix .json,$(GRADES)))
	python3 scripts/check_grade_runs.py $(addprefix designs/,$(addsuffix .json,$(REVISIONS) $(LOWPOWER_REVISIONS)))
	python3 scripts/check_grade_runs.py --defines designs/$(firstword $(REVISIONS)).json \
	  $(addprefix designs/,$(addsuffix .json,$(DERIVATIVES)))

signoff-bench: $(BENCH_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(OUT)/signoff_bench

# The first grade runs the whole list, and each other grade its bench, flow, early sign-off and phase runs. Each
# revision applies its patches and runs its bench at every lane count, at its grade's period. The derivative runs
# its bench, flow, equivalence proof, early sign-off and floorplan check beside them, and so does revision 3, with
# the port comparison of every bench run against revision 2. Each side's output is printed when it ends.
.PHONY: ci-grades ci-derivatives ci-lowpower
ci:
	$(MAKE) --no-print-directory -k -j 3 --output-sync=recurse ci-grades ci-derivatives ci-lowpower

ci-grades:
	$(MAKE) --no-print-directory -k -j 1 signoff-quick bench-lanes place equivalence early check-floorplan check-grades
	for grade in $(filter-out $(firstword $(GRADES)),$(GRADES)); do \
	  $(MAKE) --no-print-directory -k -j 1 GRADE=$$grade signoff-bench place equivalence early check-floorplan \
	    crossing-phases || exit 1; \
	done
	for revision in $(REVISIONS); do $(MAKE) --no-print-directory -j 1 GRADE=$$revision eco-bench || exit 1; done

ci-derivatives:
	for derivative in $(DERIVATIVES); do \
	  $(MAKE) --no-print-directory -k -j 1 GRADE=$$derivative signoff-bench place equivalence early check-floorplan \
	    lane-report || exit 1; \
	done

ci-lowpower:
	for revision in $(LOWPOWER_REVISIONS); do \
	  $(MAKE) --no-print-directory -k -j 1 GRADE=$$revision signoff-bench place equivalence early check-floorplan \
	    || exit 1; \
	done
	$(MAKE) --no-print-directory compare-revisions compare-late-gate

clean:
	rm -rf $(OUT)

include handoff.mk
include eco.mk
include compare.mk
