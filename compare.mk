# REVISIONS AT THE PORTS
# Every bench run of revision 2 is run on two patched copies of the sources, each with scripts/port_trace.sv bound
# into the bench, and the two traces of every output of bfw_engine must match cycle for cycle. The read data of the
# ID register is left out, since each revision reads its own value. A run whose bench does not end in BENCH PASS
# or exits non-zero fails, and so does a missing or cut trace. COMPARE_SRC=folder compares another copy that holds
# a bench.f.
COMPARE_DESIGN := designs/bfw_engine_eco1.json
COMPARE_SOURCES := build/bfw_engine_eco1/src build/bfw_engine_lowpower/src
COMPARE_BASE ?= $(word 1,$(COMPARE_SOURCES))
COMPARE_SRC ?= $(word 2,$(COMPARE_SOURCES))
COMPARE_ALL_RUNS := $(patsubst +test=%,%,$(shell python3 -c 'import json; \
	print(" ".join(run.split()[0] for run in json.load(open("$(COMPARE_DESIGN)"))["bench"]["plusargs"]))'))
COMPARE_RUNS ?= $(COMPARE_ALL_RUNS)
COMPARE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(COMPARE_DESIGN)"))["clocks"][0]["period_ns"])')
COMPARE_OUT ?= build/compare_revisions
COMPARE_JOBS ?= 8

.PHONY: compare-sources compare-revisions compare-late-gate

# Only the default copies are made here, by the patches of their configurations.
compare-sources:
	for folder in $(COMPARE_BASE) $(COMPARE_SRC); do \
	  if [[ " $(COMPARE_SOURCES) " == *" $$folder "* ]]; then \
	    grade=$${folder#build/}; \
	    $(MAKE) --no-print-directory GRADE=$${grade%/src} eco-src || exit 1; \
	  elif [ ! -f $$folder/bench.f ]; then \
	    echo "$$folder/bench.f is missing"; exit 1; \
	  fi; \
	done

# $(1): runs
define compare_ports
	rm -rf $(COMPARE_OUT) && mkdir -p $(COMPARE_OUT)
	{ cat $(COMPARE_BASE)/bench.f; echo scripts/port_trace.sv; } > $(COMPARE_OUT)/base.f
	{ cat $(COMPARE_SRC)/bench.f; echo scripts/port_trace.sv; } > $(COMPARE_OUT)/new.f
	for run in $(1); do echo "base $$run $(COMPARE_BASE)"; echo "new $$run $(COMPARE_SRC)"; done \
	  | xargs -P $(COMPARE_JOBS) -L 1 sh -c '$(call run_simulation,$(COMPARE_OUT)/$$0.f,bfw_engine_tb, \
	    +test=$$1 +cases=$$2/tests/cases +period_ns=$(COMPARE_PERIOD_NS) +port_trace=$(COMPARE_OUT)/$$0.$$1.trace) \
	    > $(COMPARE_OUT)/$$0.$$1.log 2>&1; \
	    echo "$$0 $$1 $$?"' > $(COMPARE_OUT)/status.txt
	failed=0; \
	for run in $(1); do \
	  result=$$(python3 scripts/compare_ports.py $(COMPARE_OUT)/base.$$run.trace $(COMPARE_OUT)/new.$$run.trace) \
	    || failed=1; \
	  benches=""; \
	  for side in base new; do \
	    grep -qx "$$side $$run 0" $(COMPARE_OUT)/status.txt \
	      && tail -1 $(COMPARE_OUT)/$$side.$$run.log | grep -q "BENCH PASS" \
	      || benches="$$benches $(COMPARE_OUT)/$$side.$$run.log"; \
	  done; \
	  if [ -n "$$benches" ]; then \
	    result="FAIL, bench run failed:$$benches, traces: $$result"; \
	    failed=1; \
	  fi; \
	  printf '%-13s %s\n' $$run "$$result"; \
	done; \
	exit $$failed
endef

compare-revisions: compare-sources
	$(call compare_ports,$(COMPARE_RUNS))

# The comparison must fail on a copy of revision 3 whose coefficient store gate takes its enable a cycle late, by
# a difference at the ports and not only by a failed bench run.
COMPARE_LATE := build/compare_late
compare-late-gate: compare-sources
	rm -rf $(COMPARE_LATE) && cp -r $(COMPARE_SRC) $(COMPARE_LATE)
	patch -p1 -d $(COMPARE_LATE) --batch --fuzz=0 < tests/cases/late_store_gate.patch
	sed -i 's#^$(COMPARE_SRC)/#$(COMPARE_LATE)/#' $(COMPARE_LATE)/bench.f
	! grep -v "^$(COMPARE_LATE)/" $(COMPARE_LATE)/bench.f | grep -q "^build/"
	$(MAKE) --no-print-directory compare-revisions COMPARE_SRC=$(COMPARE_LATE) COMPARE_OUT=$(COMPARE_LATE)_runs \
	  > $(COMPARE_LATE)_runs.txt 2>&1; status=$$?; \
	  grep -E "^[a-z0-9_]+ +[0-9]+ lines|FAIL" $(COMPARE_LATE)_runs.txt | grep -v "^for\|^failed"; \
	  [ $$status != 0 ] && grep -q "FAIL at" $(COMPARE_LATE)_runs.txt
