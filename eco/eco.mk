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

.PHONY: eco-src eco-synth eco eco-final eco-signoff-function eco-bench-sizes

# Patched copy of the sources, and a design file that names it
$(ECO_DIR)/src.sha: FORCE
	$(call stamp,$@,$(ECO_PATCHES) design.json $(RTL) $(wildcard tb/*) eco/design.py,)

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
