# REVISION 2
# The revision is built from a copy of the locked sources with every patch of eco/eco1 applied in name order, and
# its cases are generated again by the patched model. A patch that applies only with fuzz or at an offset fails,
# since the locked sources must match the context of the patches exactly.
REVISION_SRC := $(OUT)/src
ECO_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
# Revision 3 takes revision 2's patches and then its own.
ifneq ($(LOWPOWER),)
ECO_PATCHES += $(sort $(wildcard eco/lowpower/*.patch))
endif
REVISION_FILES := $(shell find rtl tb model tests/cases -type f -not -path '*/__pycache__/*' | sort)

$(REVISION_SRC)/applied.txt: $(call stamp,$(ECO_PATCHES) $(REVISION_FILES))
	rm -rf $(REVISION_SRC) && mkdir -p $(REVISION_SRC)/tests $(OUT)/logs
	cp -r rtl tb model $(REVISION_SRC)/
	cp -r tests/cases $(REVISION_SRC)/tests/
	rm -rf $(REVISION_SRC)/model/__pycache__
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(REVISION_SRC) --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $(OUT)/logs/eco_patch.log 2>&1; \
	  status=$$?; \
	  sed "s|^|$$patch: |" $(OUT)/logs/eco_patch.log; \
	  if [ $$status != 0 ] || grep -qiE "offset|fuzz" $(OUT)/logs/eco_patch.log; then \
	    echo "$$patch does not apply cleanly"; exit 1; \
	  fi; \
	done
	sed -E 's#^(rtl|tb)/#$(REVISION_SRC)/\1/#' $(REVISION_SRC)/tb/bench.f > $(REVISION_SRC)/bench.f
	python3 $(REVISION_SRC)/model/test_model.py
	python3 $(REVISION_SRC)/model/gen_cases.py --out $(REVISION_SRC)/tests/cases > $(OUT)/logs/eco_cases.log 2>&1 \
	  || { cat $(OUT)/logs/eco_cases.log; exit 1; }
	grep -E "largest selected sum|UEs" $(OUT)/logs/eco_cases.log
	sha256sum $(ECO_PATCHES) > $@

# The revision's design files are made with the copy, so that their stamps can be taken.
REVISION_DESIGN_FILES := $(filter $(REVISION_SRC)/%,$(RTL_FILES))
ifneq ($(REVISION_DESIGN_FILES),)
$(REVISION_DESIGN_FILES): $(REVISION_SRC)/applied.txt ;
endif

.PHONY: eco-src eco-bench
eco-src: $(REVISION_SRC)/applied.txt

# BENCH OF THE REVISION
# Every run of the bench list and held_report at each lane count, eight simulations at a time. The testbench
# reads its cases from tests/cases, so each run starts in the copy. As for the random starts, a run needs both
# a zero exit and BENCH PASS.
ECO_LANES := 2 4 8
ECO_JOBS := 8
ECO_RUNS := $(patsubst +test=%,%,$(filter +test=%,$(BENCH_RUNS)))
ECO_BENCH := $(OUT)/eco_bench

eco-bench: $(REVISION_SRC)/applied.txt
	rm -rf $(ECO_BENCH) && mkdir -p $(ECO_BENCH)
	for lanes in $(ECO_LANES); do for run in $(ECO_RUNS); do echo "$$lanes $$run"; done; done \
	  | xargs -P $(ECO_JOBS) -L 1 sh -c '$(call run_simulation,$(REVISION_SRC)/bench.f,bfw_engine_tb, \
	    -DBFW_LANES=$$0 +test=$$1 +cases=$(REVISION_SRC)/tests/cases +period_ns=$(CLK_PERIOD_NS)) \
	    > $(ECO_BENCH)/$$0.$$1.log 2>&1; \
	    echo "$$0 $$1 $$?"' > $(ECO_BENCH)/status.txt
	failed=0; \
	for lanes in $(ECO_LANES); do \
	  for run in $(ECO_RUNS); do \
	    log=$(ECO_BENCH)/$$lanes.$$run.log; \
	    if grep -qx "$$lanes $$run 0" $(ECO_BENCH)/status.txt && tail -1 $$log | grep -q "BENCH PASS"; then \
	      echo "LANES=$$lanes $$run: $$(grep -h FIGURE $$log | tr '\n' ' ')BENCH PASS"; \
	    else \
	      echo "LANES=$$lanes $$run failed"; tail -5 $$log; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed
