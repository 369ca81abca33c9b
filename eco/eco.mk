# Release 1.6: STATUS bit 5 with the correlator stopped, made as a
# metal-only change on the routed database of release 1.5.
# From release 1.7 the Makefile no longer includes this file, because rtl/
# and tb/ hold the change. It runs at commit c23d340.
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

# The change on the routed database of release 1.5
# It reads release 1.5's register record for the instance and polarity of
# each register that it finds by name.
METAL_LAYOUT := $(METAL_DIR)/layout
METAL_REPORTS := $(METAL_LAYOUT)/reports
METAL_FINAL := $(METAL_DIR)/final

$(METAL_LAYOUT)/13_metal.sha: $(ROUTED) $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$@,$(ROUTED) $(SYNTH_DIR)/registers.tsv flow/metal_change.tcl $(FLOW_COMMON) $(LATE_COMMON),THREADS=$(LATE_THREADS) CORE_PERIOD=$(LAYOUT_PERIOD))

$(METAL_LAYOUT)/13_metal.odb: $(METAL_LAYOUT)/13_metal.sha
	@mkdir -p $(METAL_REPORTS)
	FLOW_IN=$(ROUTED) FLOW_OUT=$@ FLOW_REPORTS=$(METAL_REPORTS) FLOW_REGISTERS=$(SYNTH_DIR)/registers.tsv \
	  $(call layout,flow/metal_change.tcl,$(METAL_LAYOUT)/13_metal.log,$(LATE_THREADS))

metal-layout: $(METAL_LAYOUT)/13_metal.odb

# Routed views of the change, as the main flow writes them
$(METAL_FINAL)/$(TOP).def: $(METAL_LAYOUT)/13_metal.odb
	@mkdir -p $(METAL_FINAL)
	cp $(METAL_LAYOUT)/13_metal.def $@

$(METAL_FINAL)/$(TOP).v: $(METAL_LAYOUT)/13_metal.odb flow/netlist.tcl
	@mkdir -p $(METAL_FINAL)
	FLOW_IN=$< FLOW_OUT=$@ FLOW_REPORTS=$(METAL_REPORTS) $(call layout,flow/netlist.tcl,$(METAL_FINAL)/netlist.log)

$(METAL_FINAL)/$(TOP).gds: $(METAL_FINAL)/$(TOP).def flow/merge_gds.py
	$(call merge_gds,flow/merge_gds.py,$(METAL_FINAL)/gds.log,-rd layout_def=$< -rd out=$@ \
	  -rd tech=$(PLATFORM)/sg13g2.lyt -rd map=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	  -rd gds="$(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd allow_empty="$(EMPTY_CELLS)")
	@tail -1 $(METAL_FINAL)/gds.log

$(METAL_REPORTS)/routed.png: $(METAL_FINAL)/$(TOP).def flow/picture_marks.py
	FLOW_DEF=$< FLOW_IMAGE=$(METAL_REPORTS)/routed_plain.png FLOW_RESOLUTION=2 FLOW_VIEW=layout \
	  $(call picture,flow/picture.tcl,$(METAL_LAYOUT)/picture_routed.log)
	$(MARKS_PYTHON) flow/picture_marks.py $< $(METAL_REPORTS)/routed_plain.png $@ 2 "$(SRAM_LEFS)" $(METAL_LAYOUT)/13_metal_spares.txt

# Masks: release 1.6's GDS against release 1.5's, layer by layer
$(METAL_REPORTS)/masks.rpt: $(METAL_FINAL)/$(TOP).gds $(FINAL_DIR)/$(TOP).gds flow/compare_masks.py
	$(MARKS_PYTHON) flow/compare_masks.py $(FINAL_DIR)/$(TOP).gds $(METAL_FINAL)/$(TOP).gds $(PLATFORM)/sg13g2.map $@
	@cat $@

metal-masks: $(METAL_REPORTS)/masks.rpt

# The frozen check's table: the spares that the change uses, and every
# signal layer that the mask comparison found unchanged. The file is
# committed and sign-off compares it with the one just built.
$(METAL_LAYOUT)/frozen.toml: $(METAL_LAYOUT)/13_metal.odb $(METAL_REPORTS)/masks.rpt eco/frozen.py
	python3 eco/frozen.py $(METAL_LAYOUT)/13_metal_spares.txt $(METAL_REPORTS)/metal_change.rpt $(METAL_REPORTS)/masks.rpt $@

metal-frozen: $(METAL_LAYOUT)/frozen.toml
	cp $< signoff/$(TOP)_metal.frozen.toml

metal-final: $(METAL_FINAL)/$(TOP).def $(METAL_FINAL)/$(TOP).v $(METAL_FINAL)/$(TOP).gds $(METAL_REPORTS)/routed.png \
  $(METAL_SYNTH)/$(TOP).v $(METAL_LAYOUT)/frozen.toml

# Setup and hold of the new paths, and the wait count's clock against the
# core domain, at both core periods with extracted wires: setup at slow,
# hold at fast in both modes, each in a session of its own
METAL_TIMING_RUNS := func:slow func:fast shift:fast
metal-timing: $(METAL_LAYOUT)/13_metal.odb flow/metal_timing.tcl
	@for period in $(GRADE_PERIODS); do \
	  for run in $(METAL_TIMING_RUNS); do \
	    mode=$${run%:*}; corner=$${run#*:}; \
	    CORE_PERIOD=$$period FLOW_IN=$< FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_REPORTS=$(METAL_REPORTS) \
	      $(call layout,flow/metal_timing.tcl,$(METAL_LAYOUT)/timing_$${mode}_$${corner}_p$$period.log,2) > /dev/null & \
	  done; \
	done; \
	wait
	@cat $(METAL_REPORTS)/metal_timing_*.rpt

# The project's own checks on the changed layout and the patched sources,
# at both core periods. The chains are release 1.5's.
metal-own-checks: $(METAL_DESIGN) $(METAL_FINAL)/$(TOP).v $(METAL_FINAL)/$(TOP).def $(REPORTS)/scan_chains.rpt
	$(MAKE) --no-print-directory own-checks CHECKS=$(METAL_DIR)/checks CHECK_NETLIST=$(METAL_FINAL)/$(TOP).v \
	  CHECK_DEF=$(METAL_FINAL)/$(TOP).def CHAIN_REPORT=$(REPORTS)/scan_chains.rpt CHECK_RTL="$(METAL_RTL)"

# Hand-off views of release 1.6, made from the changed layout by the
# hand-off rules of the main flow. A metal-only change keeps the abstract,
# so its LEF must equal release 1.5's.
METAL_HANDOFF_VARS := LAYOUT_DIR=$(METAL_LAYOUT) ROUTED_STAGE=13_metal FINAL_DIR=$(METAL_FINAL) \
  HANDOFF_DIR=$(METAL_DIR)/handoff REPORTS=$(METAL_REPORTS)

metal-handoff: $(METAL_FINAL)/$(TOP).def $(METAL_FINAL)/$(TOP).v $(METAL_FINAL)/$(TOP).gds
	$(MAKE) --no-print-directory handoff $(METAL_HANDOFF_VARS)
	@test -s $(HANDOFF_DIR)/$(TOP).lef || $(MAKE) --no-print-directory handoff
	@if cmp -s $(HANDOFF_DIR)/$(TOP).lef $(METAL_DIR)/handoff/$(TOP).lef; then \
	  echo "PASS metal-handoff: the abstract equals release 1.5's ($(METAL_DIR)/handoff/$(TOP).lef)"; \
	else \
	  echo "FAIL metal-handoff: the abstract differs from release 1.5's"; \
	  diff $(HANDOFF_DIR)/$(TOP).lef $(METAL_DIR)/handoff/$(TOP).lef | head -20; exit 1; \
	fi

# Equivalence of the changed netlist with the patched RTL, as for the
# release's own, with the patched copy's synthesis stages
# The sources are passed privately, so that the prerequisites keep their own.
metal-equivalence: private RTL = $(METAL_RTL)
metal-equivalence: $(METAL_FINAL)/$(TOP).v $(METAL_SYNTH)/$(TOP).v
	$(call equivalence,$(METAL_FINAL)/$(TOP)_no_scan_out.v,$(METAL_SYNTH)/stages,$(METAL_DIR)/equivalence_final,$(ELEMENTS))

# The stop run must refuse three bad designs at N = 24: the patched RTL with
# the stop wait cut from 12 core cycles to 2, whose copy follows while the
# record dumped at the stop is still on its way (a split epoch or an early
# fall of STATUS bit 5), the patched RTL whose read side counts as idle with
# a record in its output register, and release 1.5's RTL, whose bit 5 never
# falls while the correlator is stopped.
METAL_BAD := $(METAL_DIR)/bench_bad
METAL_BAD_LOG = bench/n24/p$(SIGNOFF_PERIOD)/loop_stop.log

metal-bench-fails: $(METAL_DESIGN)
	@mkdir -p $(METAL_BAD)/wait $(METAL_BAD)/release15 $(METAL_BAD)/output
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
	sed -f tests/cases/read_idle_no_output.sed $(METAL_SRC)/rtl/psync_record_fifo_read.sv > $(METAL_BAD)/output/psync_record_fifo_read.sv
	@! cmp -s $(METAL_SRC)/rtl/psync_record_fifo_read.sv $(METAL_BAD)/output/psync_record_fifo_read.sv
	@! $(MAKE) --no-print-directory bench-sizes BUILD=$(METAL_BAD)/output BENCH_SIZES=24 BENCH_TESTS=loop_stop \
	  RTL="$(subst $(METAL_SRC)/rtl/psync_record_fifo_read.sv,$(METAL_BAD)/output/psync_record_fifo_read.sv,$(METAL_RTL))" \
	  BENCH_FILES="$(METAL_BENCH_FILES)" BENCH_INC=$(METAL_SRC)/tb > $(METAL_BAD)/output.txt 2>&1
	grep "^FAIL bench N=24 period=$(SIGNOFF_PERIOD) test=loop_stop: .*\(split epoch\|weights differ from the model\)" $(METAL_BAD)/output.txt
	@echo "loop_stop refused the short stop wait, the read side idle with a record in its output register and release 1.5, as it must"
