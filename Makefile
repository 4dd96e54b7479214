SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := bfw_engine
OUT := build/$(DESIGN)
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
export FLOW_HOME ?= /opt/orfs/flow

comma := ,
space := $(subst ,, )

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SLOW_LIBS := $(shell tclsh <<< 'source flow/settings.tcl; puts $$slow_libs')
MACRO_LIBS := $(shell tclsh <<< 'source flow/settings.tcl; puts $$macro_libs')

include tools/tools.mk

.PHONY: all synth outline floorplan place detail equivalence early power-sources check-floorplan signoff-quick ci clean
all: detail

# SYNTHESIS
# LANES=2 or LANES=8 builds another lane count into its own folder, for the size study only.
LANES ?=
SYNTH_DIR := $(OUT)$(if $(LANES),/lanes$(LANES))

$(SYNTH_DIR)/synth.v: $(RTL_FILES) design.json tools/synth.tcl flow/settings.tcl constraints/func.sdc
	$(call run_synthesis,$(SYNTH_DIR),$(LANES))

synth: $(SYNTH_DIR)/synth.v
	python3 scripts/cell_stats.py $(SYNTH_DIR)/synth.v | tee $(SYNTH_DIR)/reports/synth_stats.txt

# Prints the outline at 54% utilization from the netlist with scan flops, for flow/settings.tcl.
outline: $(OUT)/synth.v
	python3 scripts/cell_stats.py --outline $(OUT)/synth.v

# LAYOUT
FLOW_COMMON := flow/settings.tcl flow/open.tcl constraints/func.sdc

$(OUT)/2_1_floorplan.odb: $(OUT)/synth.v flow/floorplan.tcl $(FLOW_COMMON)
	$(call run_layout,floorplan)
$(OUT)/2_2_macros.odb: $(OUT)/2_1_floorplan.odb flow/macros.tcl $(FLOW_COMMON)
	$(call run_layout,macros)
$(OUT)/2_3_pins.odb: $(OUT)/2_2_macros.odb flow/pins.tcl $(FLOW_COMMON)
	$(call run_layout,pins)
$(OUT)/2_4_taps.odb: $(OUT)/2_3_pins.odb flow/taps.tcl $(FLOW_COMMON)
	$(call run_layout,taps)
$(OUT)/2_5_power.odb: $(OUT)/2_4_taps.odb flow/power.tcl $(FLOW_COMMON)
	$(call run_layout,power)
$(OUT)/2_6_scan_swap.odb: $(OUT)/2_5_power.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call run_layout,scan_swap)
$(OUT)/3_1_global_place.odb: $(OUT)/2_6_scan_swap.odb flow/global_place.tcl $(FLOW_COMMON)
	$(call run_layout,global_place)
$(OUT)/3_2_bit_slice.odb: $(OUT)/3_1_global_place.odb flow/bit_slice.tcl $(FLOW_COMMON)
	$(call run_layout,bit_slice)
$(OUT)/3_3_scan_stitch.odb: $(OUT)/3_2_bit_slice.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call run_layout,scan_stitch)
$(OUT)/4_1_repair.odb: $(OUT)/3_3_scan_stitch.odb flow/repair.tcl $(FLOW_COMMON)
	$(call run_layout,repair)
$(OUT)/4_2_detail_place.odb: $(OUT)/4_1_repair.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(call run_layout,detail_place)

floorplan: $(OUT)/2_6_scan_swap.odb
place: $(OUT)/3_3_scan_stitch.odb
detail: $(OUT)/4_2_detail_place.odb
	python3 scripts/cell_stats.py $(OUT)/4_2_detail_place.v | tee $(OUT)/reports/detail_place_stats.txt
	cat $(OUT)/reports/detail_place_summary.txt

# CHECKS
# The equivalence checker refuses paths through links, so it runs in the build folder's real path.
# EQ_STAGE=4_2_detail_place proves the repaired netlist instead of the stitched one.
EQ_STAGE ?= 3_3_scan_stitch
EQ_DIR = $(realpath $(OUT))/equivalence
equivalence: $(OUT)/$(EQ_STAGE).odb
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call write_reference,$(EQ_DIR)/in/ref.v,$(RTL_FILES),)
	python3 scripts/strip_scan_out.py $(OUT)/$(EQ_STAGE).v $(EQ_DIR)/in/netlist.v
	cp -r $(OUT)/stages $(EQ_DIR)/in/stages
	$(call write_equivalence_job,$(EQ_DIR)/job.yaml,$(SLOW_LIBS) $(MACRO_LIBS),in/stages)
	$(call run_equivalence,$(EQ_DIR))

early: $(OUT)/3_3_scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/3_3_scan_stitch.def

# Prints the feed points of the [power] table in the sign-off configuration.
power-sources: $(OUT)/2_5_power.odb
	openroad -threads 4 -no_splash -exit scripts/power_sources.tcl | grep -v '^\[INFO\|^read '

check-floorplan: $(OUT)/3_3_scan_stitch.odb
	openroad -threads 4 -no_splash -exit scripts/check_floorplan.tcl

signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

ci: signoff-quick place equivalence early check-floorplan

clean:
	rm -rf $(OUT)
