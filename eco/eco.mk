# Release 1.1: loop settings that apply to whole epochs, made as a
# functional change on the routed database of release 1.0.
#
# The sources of release 1.0 stay as they are. The patches here are
# applied to a copy of rtl/, tb/ and design.json under $(ECO_DIR)/src, whose
# synthesis is the reference netlist of the change. The layout stage then
# edits the routed database of release 1.0 in place of a new layout.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch) $(wildcard eco/design.patch)
ECO_DESIGN := $(ECO_DIR)/design.json

.PHONY: eco-src eco-synth eco-layout eco-final eco-frozen eco-own-checks eco-signoff-function eco-handoff

# Patched copy of the sources, and a design file that names it
$(ECO_DIR)/src.sha: FORCE
	$(call stamp,$@,$(ECO_PATCHES) design.json $(RTL) $(wildcard tb/*.sv tb/*.svh) eco/design.py,)

$(ECO_DESIGN): $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	python3 eco/design.py $(ECO_SRC)/design.json $(ECO_SRC) $@

eco-src: $(ECO_DESIGN)

ECO_RTL = $(shell sed -n 's|^ *"\($(ECO_SRC)/rtl/[^"]*\.sv\)",*$$|\1|p' $(ECO_DESIGN))

# Reference netlist: the patched copy through the same synthesis
ECO_SYNTH := $(ECO_DIR)/synth

$(ECO_SYNTH)/inputs.sha: $(ECO_DESIGN) FORCE
	$(call stamp,$@,$(ECO_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,ELEMENTS=$(ELEMENTS) THREADS=$(THREADS))

$(ECO_SYNTH)/$(TOP).v: RTL = $(ECO_RTL)
$(ECO_SYNTH)/$(TOP).v: $(ECO_SYNTH)/inputs.sha
	@rm -rf $(ECO_SYNTH)/stages
	$(call synthesize,$(ECO_SYNTH),$(ELEMENTS))
	@cat $(ECO_SYNTH)/counts.txt

eco-synth: $(ECO_SYNTH)/$(TOP).v

# The change on the routed database of release 1.0
# It reads release 1.0's register record for the polarity of each register
# that it finds by name.
ECO_LAYOUT := $(ECO_DIR)/layout
RELEASE_ROUTED := $(BUILD)/layout/10_detail_route.odb
RELEASE_SYNTH := $(BUILD)/synth
ECO_REPORTS := $(ECO_LAYOUT)/reports
ECO_FINAL := $(ECO_DIR)/final

$(ECO_LAYOUT)/11_eco.sha: $(RELEASE_ROUTED) $(RELEASE_SYNTH)/$(TOP).v FORCE
	$(call stamp,$@,$(RELEASE_ROUTED) $(RELEASE_SYNTH)/registers.tsv flow/eco.tcl $(FLOW_COMMON) $(LATE_COMMON),THREADS=$(LATE_THREADS))

$(ECO_LAYOUT)/11_eco.odb: $(ECO_LAYOUT)/11_eco.sha
	FLOW_IN=$(RELEASE_ROUTED) FLOW_OUT=$@ FLOW_REPORTS=$(ECO_REPORTS) FLOW_REGISTERS=$(RELEASE_SYNTH)/registers.tsv \
	  $(call layout,flow/eco.tcl,$(ECO_LAYOUT)/11_eco.log,$(LATE_THREADS))

eco-layout: $(ECO_LAYOUT)/11_eco.odb

# Routed views of the change, as the main flow writes them
$(ECO_FINAL)/$(TOP).def: $(ECO_LAYOUT)/11_eco.odb
	@mkdir -p $(ECO_FINAL)
	cp $(ECO_LAYOUT)/11_eco.def $@

$(ECO_FINAL)/$(TOP).v: $(ECO_LAYOUT)/11_eco.odb flow/netlist.tcl
	@mkdir -p $(ECO_FINAL)
	FLOW_IN=$< FLOW_OUT=$@ FLOW_REPORTS=$(ECO_REPORTS) $(call layout,flow/netlist.tcl,$(ECO_FINAL)/netlist.log)

$(ECO_FINAL)/$(TOP).gds: $(ECO_FINAL)/$(TOP).def flow/merge_gds.py
	$(call merge_gds,flow/merge_gds.py,$(ECO_FINAL)/gds.log,-rd layout_def=$< -rd out=$@ \
	  -rd tech=$(PLATFORM)/sg13g2.lyt -rd map=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	  -rd gds="$(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd allow_empty="$(EMPTY_CELLS)")
	@tail -1 $(ECO_FINAL)/gds.log

$(ECO_REPORTS)/routed.png: $(ECO_FINAL)/$(TOP).def
	FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_RESOLUTION=2 FLOW_VIEW=layout \
	  $(call picture,flow/picture.tcl,$(ECO_LAYOUT)/picture_routed.log)

# The reference netlist, which equivalence compares the change with, and
# the frozen table, which the rebuilt check compares with the committed one,
# are among the change's views.
eco-final: $(ECO_FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).v $(ECO_FINAL)/$(TOP).gds $(ECO_REPORTS)/routed.png \
  $(ECO_SYNTH)/$(TOP).v $(ECO_LAYOUT)/frozen.toml

# The frozen check's exceptions: the start cells that the change removed,
# which the layout stage lists. The file is committed, as the supply
# sources are, and sign-off compares it with the one just built.
ECO_FROZEN := signoff/$(TOP)_eco.frozen.toml
$(ECO_LAYOUT)/frozen.toml: $(ECO_LAYOUT)/11_eco.odb eco/frozen.py
	python3 eco/frozen.py $(ECO_LAYOUT)/11_eco_removed.txt $(ECO_LAYOUT)/11_eco.def $@

eco-frozen: $(ECO_LAYOUT)/frozen.toml
	cp $< $(ECO_FROZEN)

# The project's own checks on the change's layout and sources
$(ECO_REPORTS)/scan_chains.rpt: $(ECO_LAYOUT)/11_eco.odb ;

eco-own-checks: $(ECO_DESIGN) $(ECO_FINAL)/$(TOP).v $(ECO_FINAL)/$(TOP).def $(ECO_REPORTS)/scan_chains.rpt
	$(MAKE) --no-print-directory own-checks CHECKS=$(ECO_DIR)/checks CHECK_NETLIST=$(ECO_FINAL)/$(TOP).v \
	  CHECK_DEF=$(ECO_FINAL)/$(TOP).def CHAIN_REPORT=$(ECO_REPORTS)/scan_chains.rpt CHECK_RTL="$(ECO_RTL)"

# Function checks of the change's sources, as CI runs them
eco-signoff-function: $(ECO_DESIGN)
	signoff run signoff/$(TOP)_eco.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/eco-function

# Hand-off views of release 1.1, made from the change's layout by the
# hand-off rules of the main flow
ECO_HANDOFF_VARS := LAYOUT_DIR=$(ECO_LAYOUT) ROUTED_STAGE=11_eco FINAL_DIR=$(ECO_FINAL) HANDOFF_DIR=$(ECO_DIR)/handoff

eco-handoff: $(ECO_FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).v $(ECO_FINAL)/$(TOP).gds
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

# The patched testbench at N = 16 and 24, in the simulator
ECO_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['bench']['files']))")
ECO_BENCH_TESTS = $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('$(ECO_DESIGN)'))['bench']['plusargs']))")

eco-bench-sizes: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory bench-sizes BUILD=$(ECO_DIR) RTL="$(ECO_RTL)" BENCH_FILES="$(ECO_BENCH_FILES)" \
	  BENCH_INC=$(ECO_SRC)/tb BENCH_TESTS="$(ECO_BENCH_TESTS)"

# The patched testbench must refuse the RTL of release 1.0, whose records
# take the loop settings at their own take: its loop_writes run must report
# a split epoch.
.PHONY: eco-bench-fails
eco-bench-fails: $(ECO_DESIGN)
	@folder=$(ECO_DIR)/bench/release_1.0; mkdir -p $$folder; \
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(RTL) +incdir+$(ECO_SRC)/tb $(ECO_BENCH_FILES) > $$folder/files.f; \
	$(call simulate,$$folder/files.f,psync_tb,$$folder/loop_writes.log,+test=loop_writes); \
	if ! grep -q "ERROR.*split epoch" $$folder/loop_writes.log; then \
	  echo "FAIL the epoch rule passed the RTL of release 1.0 ($$folder/loop_writes.log)"; exit 1; \
	fi; \
	echo "refused, as it must: $$(grep -m1 'split epoch' $$folder/loop_writes.log)"
