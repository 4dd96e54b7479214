# HAND-OFF
# The set that a top reads, built from the final routed layout into one folder with a list of its files.
HANDOFF := $(OUT)/handoff
HANDOFF_WORK := $(OUT)/handoff_work
VIEW_CORNERS := SS FF
SPEF_CORNERS := SS TT FF
MODES := func shift
SLICE_FILES := flow/bit_slice.tcl flow/lane_blocks.tcl flow/open.tcl flow/settings.tcl $(GRADE_FILES) constraints/func.sdc \
	slice_registers.tcl README.rst

TECH_LEF := $(shell tclsh <<< 'source flow/settings.tcl; puts $$tech_lef')
PIN_LAYERS := $(shell tclsh <<< 'source flow/settings.tcl; puts "$$vertical_pin_layer $$horizontal_pin_layer"')
TOP_LAYER := $(shell tclsh <<< 'source flow/settings.tcl; puts $$max_routing_layer')
KLAYOUT_TECH := $(shell tclsh <<< 'source flow/settings.tcl; puts $$klayout_tech')

HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(DESIGN).gds $(DESIGN).lef $(DESIGN).v \
	$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) \
	$(foreach corner,$(SPEF_CORNERS),$(DESIGN)_$(corner).spef) \
	$(foreach mode,$(MODES),$(DESIGN)_$(mode).sdc) \
	port_timing.txt displacement.txt scan_chains.txt $(addprefix slice/,$(SLICE_FILES)))

.PHONY: handoff read-test compare-grades

handoff: $(HANDOFF)/manifest.txt
	cat $<

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) scripts/handoff/manifest.py
	python3 scripts/handoff/manifest.py --design $(DESIGN) $(HANDOFF) $@

# LAYOUT AND NETLIST
$(HANDOFF)/$(DESIGN).gds: $(OUT)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(OUT)/final.odb
	mkdir -p $(@D)
	cp $(OUT)/final.v $@

# ABSTRACT
$(HANDOFF)/$(DESIGN).lef: $(OUT)/final.odb scripts/handoff/abstract.tcl scripts/handoff/open_pins.py \
		scripts/handoff/check_lef.py scripts/handoff/lef_shapes.py
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(call run_view,abstract,abstract,VIEW_FILE=$(HANDOFF_WORK)/covered.lef)
	$(PYTHON_EXE) scripts/handoff/open_pins.py --tech-lef $(TECH_LEF) $(HANDOFF_WORK)/covered.lef $@
	$(PYTHON_EXE) scripts/handoff/check_lef.py --tech-lef $(TECH_LEF) --netlist $(OUT)/final.v --def $(OUT)/final.def \
	  --pin-layers '$(PIN_LAYERS)' --supply-layer $(TOP_LAYER) --top-layer $(TOP_LAYER) $@

# PARASITICS
$(HANDOFF_WORK)/extracted.spef: $(OUT)/final.odb scripts/handoff/extract.tcl
	mkdir -p $(@D)
	$(call run_view,extract,extract,VIEW_FILE=$@)

$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF_WORK)/extracted.spef
	mkdir -p $(@D)
	cp $< $@

# TIMING VIEWS
# The timing model counts a port's driving cell into every arc, so the views are written without them.
$(HANDOFF_WORK)/view.sdc: constraints/grades/$(BASE_GRADE).sdc constraints/func.sdc
	mkdir -p $(@D)
	cat $^ | grep -v '^\s*set_driving_cell' > $@
	! grep -n set_driving_cell $@

$(HANDOFF)/$(DESIGN)_%.lib: $(OUT)/final.odb $(HANDOFF_WORK)/extracted.spef $(HANDOFF_WORK)/view.sdc \
		scripts/handoff/timing_model.tcl $(VIEW_TIMER_HOOK)
	mkdir -p $(@D)
	$(call run_view,timing_model,lib_$*,VIEW_CORNER=$* VIEW_FILE=$@ VIEW_SPEF=$(HANDOFF_WORK)/extracted.spef \
	  VIEW_SDC=$(HANDOFF_WORK)/view.sdc VIEW_TIMER=$(VIEW_TIMER_HOOK))

$(HANDOFF_WORK)/views_%.tsv: $(HANDOFF)/$(DESIGN)_%.lib scripts/handoff/check_views.tcl
	VIEW_DESIGN=$(DESIGN) VIEW_CORNER=$* VIEW_DIR=$(HANDOFF) VIEW_WORK=$(HANDOFF_WORK) VIEW_REPORT=$@ \
	  sta -threads 4 -no_splash -exit scripts/handoff/check_views.tcl > $(OUT)/logs/handoff_views_$*.log 2>&1 \
	  || { grep -E "^(PASS|FAIL)|rror" $(OUT)/logs/handoff_views_$*.log; exit 1; }
	grep -E "^(PASS|FAIL)" $(OUT)/logs/handoff_views_$*.log

$(HANDOFF)/port_timing.txt: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/views_$(corner).tsv) scripts/handoff/port_timing.py
	python3 scripts/handoff/port_timing.py --slow SS=$(HANDOFF_WORK)/views_SS.tsv --fast FF=$(HANDOFF_WORK)/views_FF.tsv $@

# CONSTRAINTS
# Each mode's constraints are read on the routed layout and written back resolved, so that they no longer
# source the sign-off command's procedures.
$(HANDOFF)/$(DESIGN)_%.sdc: $(OUT)/final.odb $(HANDOFF_WORK)/extracted.spef constraints/%.sdc $(GRADE_FILES) \
		scripts/handoff/mode_sdc.tcl
	mkdir -p $(@D)
	$(call run_view,mode_sdc,sdc_$*,VIEW_MODE=$* VIEW_FILE=$@ VIEW_SPEF=$(HANDOFF_WORK)/extracted.spef)
	! grep -nE '^\s*source\b|mean_arrival|mean_clock_arrival' $@

# PLACEMENT AND SCAN
$(OUT)/reports/displacement.txt: $(OUT)/final.odb scripts/check_displacement.py
	python3 scripts/check_displacement.py $(SLICE_SITES) $(OUT)/final.def --report $@

$(HANDOFF)/displacement.txt: $(OUT)/reports/displacement.txt
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/scan_chains.txt: $(OUT)/final.odb scripts/handoff/scan_chains.py $(if $(REVISION),$(OUT)/reports/scan_chains.txt)
	mkdir -p $(@D)
	python3 scripts/handoff/scan_chains.py $(OUT)/reports/scan_chains.txt $@

$(HANDOFF)/slice/%: %
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/slice/slice_registers.tcl: scripts/handoff/slice_registers.tcl
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/slice/README.rst: scripts/handoff/slice.rst
	mkdir -p $(@D)
	cp $< $@

# READ TEST
# A top with a copy of the block in each released orientation reads the hand-off set with the open tools and the
# kit's own views.
read-test: $(HANDOFF)/manifest.txt
	$(PYTHON_EXE) scripts/handoff/read_test.py --design $(DESIGN) --handoff $(HANDOFF) --case tests/cases/top_read \
	  --klayout-tech $(KLAYOUT_TECH) --work $(OUT)/read_test

# GRADES
# A top takes either grade by its view paths alone, so both abstracts must have the same outline, pins and supply
# straps. Each grade's hand-off must be built first.
compare-grades:
	cd scripts/handoff && $(PYTHON_EXE) compare_grades.py $(foreach grade,$(GRADES),$(abspath build/$(grade)/handoff/$(DESIGN).lef))
