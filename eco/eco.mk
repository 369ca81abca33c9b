# Release 1.6: STATUS bit 5 with the correlator stopped, made as a
# metal-only change on the routed database of release 1.5.
#
# The sources of release 1.5 stay as they are. The patches here are
# applied to a copy of rtl/, tb/, model/ and the design files under
# $(METAL_DIR)/src, whose synthesis is the reference netlist of the change.
# The layout stage then connects spare cells of release 1.5's database.

METAL_DIR := $(BUILD)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch) $(wildcard eco/model.patch)
METAL_DESIGN := $(METAL_DIR)/design.json
METAL_DESIGN_125 := $(METAL_DIR)/design_125.json
METAL_GRADES := $(TOP)_metal $(TOP)_metal_125

.PHONY: metal-src metal-synth metal-layout metal-final metal-own-checks metal-function metal-bench-sizes \
  metal-bench-fails metal-masks metal-handoff metal-signoff

# Patched copy of the sources, and design files that name it
$(METAL_DIR)/src.sha: FORCE
	$(call stamp,$@,$(METAL_PATCHES) design.json design_125.json $(RTL) $(wildcard tb/*.sv tb/*.svh model/*.py) eco/design.py,)

$(METAL_DESIGN): $(METAL_DIR)/src.sha
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb model $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	python3 eco/design.py design.json $(METAL_SRC) $@
	python3 eco/design.py design_125.json $(METAL_SRC) $(METAL_DESIGN_125)

metal-src: $(METAL_DESIGN)

METAL_RTL = $(shell sed -n 's|^ *"\($(METAL_SRC)/rtl/[^"]*\.sv\)",*$$|\1|p' $(METAL_DESIGN))

# Reference netlist: the patched copy through the same synthesis
METAL_SYNTH := $(METAL_DIR)/synth

$(METAL_SYNTH)/inputs.sha: $(METAL_DESIGN) FORCE
	$(call stamp,$@,$(METAL_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,ELEMENTS=$(ELEMENTS) THREADS=$(THREADS) CORE_PERIOD=$(LAYOUT_PERIOD))

$(METAL_SYNTH)/$(TOP).v: RTL = $(METAL_RTL)
$(METAL_SYNTH)/$(TOP).v: $(METAL_SYNTH)/inputs.sha
	@rm -rf $(METAL_SYNTH)/stages
	$(call synthesize,$(METAL_SYNTH),$(ELEMENTS))
	@cat $(METAL_SYNTH)/counts.txt

metal-synth: $(METAL_SYNTH)/$(TOP).v

# Function checks of the patched sources at both grades, as CI runs them
metal-function: $(METAL_DESIGN)
	@$(MAKE) --no-print-directory -j 2 --output-sync=target metal-function-grade metal-function-125

metal-function-grade:
	$(SIGNOFF_RUN) signoff/$(TOP)_metal.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/metal_function

metal-function-125:
	$(SIGNOFF_RUN) signoff/$(TOP)_metal_125.toml --only $(FUNCTION_CHECKS_125) --out $(BUILD)/signoff/metal_function_125

# The patched testbench at every size and both core periods, in the simulator
METAL_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(METAL_DESIGN)'))['bench']['files']))")
METAL_BENCH_TESTS = $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('$(METAL_DESIGN)'))['bench']['plusargs']))")
METAL_BENCH_SIZES ?= 16 24 32
METAL_BENCH_PERIODS ?= $(SIGNOFF_PERIOD) $(FAST_PERIOD)

metal-bench-sizes: $(METAL_DESIGN)
	@$(MAKE) --no-print-directory bench-sizes BUILD=$(METAL_DIR) RTL="$(METAL_RTL)" BENCH_FILES="$(METAL_BENCH_FILES)" \
	  BENCH_INC=$(METAL_SRC)/tb BENCH_TESTS="$(or $(TESTS),$(METAL_BENCH_TESTS))" BENCH_SIZES="$(METAL_BENCH_SIZES)" \
	  BENCH_PERIODS="$(METAL_BENCH_PERIODS)"

# The stop run must refuse two bad designs at N = 24: the patched RTL with the
# stop wait cut from 12 core cycles to 2, whose copy follows while the record
# dumped at the stop is still on its way (a split epoch or an early fall of
# STATUS bit 5), and release 1.5's RTL, whose bit 5 never falls while the
# correlator is stopped.
METAL_BAD := $(METAL_DIR)/bench_bad
METAL_BAD_LOG = bench/n24/p$(SIGNOFF_PERIOD)/loop_stop.log

metal-bench-fails: $(METAL_DESIGN)
	@mkdir -p $(METAL_BAD)/wait $(METAL_BAD)/release15
	sed -f tests/cases/stop_wait_short.sed $(METAL_SRC)/rtl/psync_estimator.sv > $(METAL_BAD)/wait/psync_estimator.sv
	@! cmp -s $(METAL_SRC)/rtl/psync_estimator.sv $(METAL_BAD)/wait/psync_estimator.sv
	@! $(MAKE) --no-print-directory bench-sizes BUILD=$(METAL_BAD)/wait BENCH_SIZES=24 BENCH_TESTS=loop_stop \
	  RTL="$(subst $(METAL_SRC)/rtl/psync_estimator.sv,$(METAL_BAD)/wait/psync_estimator.sv,$(METAL_RTL))" \
	  BENCH_FILES="$(METAL_BENCH_FILES)" BENCH_INC=$(METAL_SRC)/tb > $(METAL_BAD)/wait.txt 2>&1
	grep "^FAIL bench N=24 period=$(SIGNOFF_PERIOD) test=loop_stop:" $(METAL_BAD)/wait.txt
	grep -m 2 "ERROR.*\(split epoch\|loop settings pending fell while the block was stopped\)" $(METAL_BAD)/wait/$(METAL_BAD_LOG)
	@! $(MAKE) --no-print-directory bench-sizes BUILD=$(METAL_BAD)/release15 BENCH_SIZES=24 BENCH_TESTS=loop_stop \
	  RTL="$(RTL)" BENCH_FILES="$(METAL_BENCH_FILES)" BENCH_INC=$(METAL_SRC)/tb > $(METAL_BAD)/release15.txt 2>&1
	grep "^FAIL bench N=24 period=$(SIGNOFF_PERIOD) test=loop_stop:" $(METAL_BAD)/release15.txt
	grep -m 2 "ERROR.*loop settings pending \(did not fall\|still high\)" $(METAL_BAD)/release15/$(METAL_BAD_LOG)
	@echo "loop_stop refused the short stop wait and release 1.5, as it must"
