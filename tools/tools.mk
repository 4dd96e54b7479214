# SYNTHESIS
GATESYN ?= gatesyn

# $(1): output folder, $(2): lane count or empty
define run_synthesis
	mkdir -p $(1)/logs
	SYNTH_OUT=$(1) SYNTH_LANES=$(2) SYNTH_FILES="$(RTL_FILES)" \
	  $(GATESYN) tools/synth.tcl > $(1)/logs/synth.log 2>&1 \
	  || { tail -40 $(1)/logs/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(1)/logs/synth.log || true
endef

# LAYOUT
# laypnr takes OpenROAD's scripts. Each stage runs in a session of its own and stops on the first error.
LAYPNR ?= laypnr
LAYOUT_THREADS = 8

# $(1): stage script in flow/ and name of its log
define run_layout
	mkdir -p $(OUT)/logs $(OUT)/reports
	FLOW_OUT=$(OUT) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit flow/$(1).tcl \
	  > $(OUT)/logs/$(1).log 2>&1 || { tail -40 $(OUT)/logs/$(1).log; exit 1; }
	$(call check_layout_log,$(OUT)/logs/$(1).log)
endef

# $(1): script, $(2): log, $(3): variables for the script
define run_layout_script
	FLOW_OUT=$(OUT) $(3) $(LAYPNR) -threads 4 -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# The functional ECO's hold repair, which keeps to ends that miss the margin
export ECO_HOLD_REPAIR := tools/eco_hold_repair.tcl

# A constraint that names nothing is only a warning in the timer (STA-0349, STA-0354, STA-0361,
# STA-0363, STA-0366 and the like), so the log is searched for it.
define check_layout_log
	! grep -E "\[WARNING [A-Z]+-[0-9]+\] .*not found" $(1) \
	  || { echo "constraint or object not found in $(1)"; exit 1; }
endef

# EQUIVALENCE
EQCHECK ?= eqcheck
EQCHECK_WALL = 1800

# $(1): folder (not a link) holding in/ with the reference, the netlist and the job
define run_equivalence
	cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -40 eqcheck.log; exit 1; }
	tail -5 $(1)/eqcheck.log
endef

# $(1): reference file, $(2): design files, $(3): defines
define write_reference
	$(GATESYN) ref --top bfw_engine $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(1).found $(3) -o $(1) $(2)
endef

# $(1): job file, $(2): libraries, $(3): hints folder
define write_equivalence_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: bfw_engine" \
	  "verilog_design2_top: bfw_engine" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(2))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk, pclk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "ignored_cells: [TAPCELL*]" \
	  "hints: ['$(3)']" \
	  "threads: 4" \
	  "budget_wall_s: $(EQCHECK_WALL)" > $(1)
endef

# SIMULATION
POPPY ?= poppy

# $(1): file list, $(2): top, $(3): plusargs
define run_simulation
	$(POPPY) sim -f $(1) --top $(2) $(3)
endef

# $(1): seed of the random start state, $(2): module that starts from it
random_start = --two-state=random:$(1) --two-state-module $(2)

# HAND-OFF VIEWS
# The place and route tool writes the abstract, the extraction, the timing views and the resolved constraints
# from the routed database, each in a session of its own.

# The timing views take the sign-off timer's delay calculation from this hook.
VIEW_TIMER_HOOK := tools/view_timer.tcl

# $(1): script in scripts/handoff/, $(2): name of its log, $(3): variables for the script
define run_view
	mkdir -p $(OUT)/logs
	FLOW_OUT=$(OUT) $(3) $(LAYPNR) -threads 4 -no_splash -exit scripts/handoff/$(1).tcl \
	  > $(OUT)/logs/handoff_$(2).log 2>&1 || { tail -40 $(OUT)/logs/handoff_$(2).log; exit 1; }
	$(call check_layout_log,$(OUT)/logs/handoff_$(2).log)
endef
