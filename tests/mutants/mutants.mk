# Mutant probes
# Each mutant runs beside the original design on the same pins from the
# same start, and no output may differ. A mutant is a sed script
# tests/cases/mutant_NAME.sed whose first line names the file it changes.

include tools/probes.mk

MUTANT_DIR ?= $(BUILD)/mutants
MUTANTS ?= status_seen writer_down ack_q
MUTANT_PROBES ?= status reader history scan
MUTANT_LAYERS ?= rtl netlist
MUTANT_SIZES ?= 16 24 32
MUTANT_SEEDS ?= 1 2 3 4 5 6 7 8
MUTANT_NETLIST_SEEDS ?= 1 2 3 4
MUTANT_TIMEOUT ?= 1800
MUTANT_JOBS ?= 4
MUTANT_RESULT ?= $(MUTANT_DIR)/result.txt

.PHONY: mutant-probes mutant-probes-fails mutant-netlists mutant-runs

MUTANT_DESIGNS := original $(MUTANTS)
$(foreach mutant,$(MUTANTS),$(eval mutant_file_$(mutant) := $(shell sed -n '1s/^# //p' tests/cases/mutant_$(mutant).sed)))
mutant_file = $(mutant_file_$(1))
# $(1) design: its sources, with the mutant's copy in place of the file it changes
design_rtl = $(if $(filter original,$(1)),$(RTL),\
  $(subst $(call mutant_file,$(1)),$(MUTANT_DIR)/rtl/$(1)/$(notdir $(call mutant_file,$(1))),$(RTL)))
design_netlist = $(if $(filter original,$(1)),$(SYNTH_DIR)/$(TOP).v,$(MUTANT_DIR)/netlist/$(1)/$(TOP).v)

# Starts: zero with stimulus seeds 1 and 2, random from each seed, and all
# ones at the size of the netlist
rtl_starts = zero1 zero2 $(addprefix random,$(MUTANT_SEEDS)) $(if $(filter $(ELEMENTS),$(1)),ones1)
NETLIST_STARTS := zero1 ones1 $(addprefix random,$(MUTANT_NETLIST_SEEDS))

# Runs are named layer-design-probe-nSIZE-start
MUTANT_RUNS := \
  $(if $(filter rtl,$(MUTANT_LAYERS)),$(foreach design,$(MUTANT_DESIGNS),$(foreach size,$(MUTANT_SIZES),\
    $(foreach probe,$(MUTANT_PROBES),$(foreach start,$(call rtl_starts,$(size)),rtl-$(design)-$(probe)-n$(size)-$(start)))))) \
  $(if $(filter netlist,$(MUTANT_LAYERS)),$(foreach design,$(MUTANT_DESIGNS),\
    $(foreach probe,$(MUTANT_PROBES),$(foreach start,$(NETLIST_STARTS),netlist-$(design)-$(probe)-n$(ELEMENTS)-$(start)))))

# Mutated copies
# $(1) mutant, $(2) file it changes
define mutant_copy
$(MUTANT_DIR)/rtl/$(1)/$(notdir $(2)): $(2) tests/cases/mutant_$(1).sed
	@mkdir -p $$(@D)
	sed -f tests/cases/mutant_$(1).sed $(2) > $$@
	@! cmp -s $(2) $$@ || { echo "tests/cases/mutant_$(1).sed changes nothing in $(2)"; exit 1; }
endef
$(foreach mutant,$(MUTANTS),$(eval $(call mutant_copy,$(mutant),$(call mutant_file,$(mutant)))))

# Probe programs of the RTL, one per design and size
# $(1) design, $(2) size
define rtl_probe
$(MUTANT_DIR)/rtl/$(1)/n$(2)/build/probe: $(call design_rtl,$(1)) tests/mutants/probe_tb.sv tools/probes.mk
	@rm -rf $$(@D); mkdir -p $$(@D)
	sed 's/parameter int ELEMENTS = [0-9]*/parameter int ELEMENTS = $(2)/' $(BENCH_TOP_RTL) > $(MUTANT_DIR)/rtl/$(1)/n$(2)/$(TOP).sv
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(filter-out $(BENCH_TOP_RTL),$(call design_rtl,$(1))) \
	  $(MUTANT_DIR)/rtl/$(1)/n$(2)/$(TOP).sv tests/mutants/probe_tb.sv > $(MUTANT_DIR)/rtl/$(1)/n$(2)/files.f
	$$(call build_probe,$(MUTANT_DIR)/rtl/$(1)/n$(2)/files.f,probe_tb,$$(@D),$(MUTANT_DIR)/rtl/$(1)/n$(2)/build.log)
endef
$(foreach design,$(MUTANT_DESIGNS),$(foreach size,$(MUTANT_SIZES),$(eval $(call rtl_probe,$(design),$(size)))))

# Netlists of the mutants, from the same synthesis as make synth
# $(1) mutant
define mutant_netlist
$(MUTANT_DIR)/netlist/$(1)/$(TOP).v: private RTL := $(call design_rtl,$(1))
$(MUTANT_DIR)/netlist/$(1)/$(TOP).v: $(call design_rtl,$(1)) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	@rm -rf $$(@D); mkdir -p $$(@D)
	$$(call synthesize,$$(@D),$(ELEMENTS))
endef
$(foreach mutant,$(MUTANTS),$(eval $(call mutant_netlist,$(mutant))))

mutant-netlists: $(SYNTH_DIR)/$(TOP).v $(foreach mutant,$(MUTANTS),$(MUTANT_DIR)/netlist/$(mutant)/$(TOP).v)

# Probe programs of the netlists. A netlist keeps none of the names that
# the bench reads inside the design, so the original RTL runs beside it as
# the timer, with its outputs left open.
# $(1) design
define netlist_probe
$(MUTANT_DIR)/netlist/$(1)/build/probe: $(call design_netlist,$(1)) $(RTL) tests/mutants/probe_tb.sv tools/probes.mk
	@rm -rf $$(@D); mkdir -p $$(@D)
	sed 's/^module $(TOP) #(/module $(TOP)_timer #(/; s/parameter int ELEMENTS = [0-9]*/parameter int ELEMENTS = $(ELEMENTS)/' \
	  $(BENCH_TOP_RTL) > $(MUTANT_DIR)/netlist/$(1)/$(TOP)_timer.sv
	@grep -q '^module $(TOP)_timer #(' $(MUTANT_DIR)/netlist/$(1)/$(TOP)_timer.sv
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(filter-out $(BENCH_TOP_RTL),$(RTL)) $(MUTANT_DIR)/netlist/$(1)/$(TOP)_timer.sv \
	  $(call design_netlist,$(1)) +define+PROBE_TIMER tests/mutants/probe_tb.sv > $(MUTANT_DIR)/netlist/$(1)/files.f
	$$(call build_probe,$(MUTANT_DIR)/netlist/$(1)/files.f,probe_tb,$$(@D),$(MUTANT_DIR)/netlist/$(1)/build.log)
endef
$(foreach design,$(MUTANT_DESIGNS),$(eval $(call netlist_probe,$(design))))

# Runs
# A run that ends without its summary line, fails or times out leaves its
# log as NAME.log.failed, so that the next call runs it again.
# $(1) run name
run_words = $(subst -, ,$(1))
run_seed = $(lastword $(subst zero, ,$(subst ones, ,$(subst random, ,$(word 5,$(call run_words,$(1)))))))
run_start = $(subst $(call run_seed,$(1)),,$(word 5,$(call run_words,$(1))))
run_program = $(MUTANT_DIR)/$(word 1,$(call run_words,$(1)))/$(word 2,$(call run_words,$(1)))$(if \
  $(filter rtl,$(word 1,$(call run_words,$(1)))),/$(word 4,$(call run_words,$(1))))/build/probe
define mutant_run
$(MUTANT_DIR)/runs/$(1).log: $(call run_program,$(1))
	@mkdir -p $$(@D); rm -f $$@.failed
	@timeout $(MUTANT_TIMEOUT) $$< +probe=$(word 3,$(call run_words,$(1))) +seed=$(call run_seed,$(1)) \
	  +elements=$(patsubst n%,%,$(word 4,$(call run_words,$(1)))) $(call probe_start,$(call run_start,$(1)),$(call run_seed,$(1))) \
	  > $$@.part 2>&1; status=$$$$?; printf '\nexit %s\n' $$$$status >> $$@.part; \
	if [ $$$$status -eq 0 ] && grep -q '^SUMMARY' $$@.part; then mv $$@.part $$@; echo "ran $(1)"; \
	else mv $$@.part $$@.failed; echo "FAILED $(1), exit status $$$$status: $$@.failed"; exit 1; fi
endef
$(foreach run,$(MUTANT_RUNS),$(eval $(call mutant_run,$(run))))

mutant-runs: $(foreach run,$(MUTANT_RUNS),$(MUTANT_DIR)/runs/$(run).log)

# Netlists first, one synthesis at a time, then the runs side by side. A
# failed run does not stop the others, and the comparison reports it.
mutant-probes:
	$(if $(filter netlist,$(MUTANT_LAYERS)),$(MAKE) --no-print-directory mutant-netlists)
	-@$(MAKE) --no-print-directory -k -j $(MUTANT_JOBS) mutant-runs
	@mkdir -p $(dir $(MUTANT_RESULT))
	@python3 tests/mutants/probes.py $(MUTANT_DIR)/runs $(MUTANT_RUNS) > $(MUTANT_RESULT); \
	  status=$$?; grep -v '^same ' $(MUTANT_RESULT); exit $$status

# The probes must show a mutant that the testbench catches (a history
# writer that answers a refused write with OKAY), and must fail on a run
# that times out.
MUTANT_BAD_DIR := $(BUILD)/mutants_bad
mutant-probes-fails:
	@mkdir -p $(MUTANT_BAD_DIR)
	@! $(MAKE) --no-print-directory mutant-probes MUTANTS=refused_okay_bad MUTANT_PROBES=history \
	  MUTANT_SIZES=$(ELEMENTS) MUTANT_SEEDS=1 MUTANT_NETLIST_SEEDS= MUTANT_RESULT=$(MUTANT_BAD_DIR)/visible_result.txt \
	  > $(MUTANT_BAD_DIR)/visible.txt 2>&1
	grep "^DIFFER rtl-refused_okay_bad-history-n$(ELEMENTS)-zero1 .*host_bresp" $(MUTANT_BAD_DIR)/visible.txt
	grep "^DIFFER netlist-refused_okay_bad-history-n$(ELEMENTS)-zero1 .*host_bresp" $(MUTANT_BAD_DIR)/visible.txt
	@! $(MAKE) --no-print-directory mutant-probes MUTANT_DIR=$(MUTANT_BAD_DIR)/timeout MUTANT_TIMEOUT=2 MUTANT_LAYERS=rtl \
	  MUTANTS=ack_q MUTANT_PROBES=reader MUTANT_SIZES=$(ELEMENTS) MUTANT_SEEDS= > $(MUTANT_BAD_DIR)/timeout.txt 2>&1
	grep "^ERROR rtl-ack_q-reader-n$(ELEMENTS)-zero1: timed out" $(MUTANT_BAD_DIR)/timeout.txt
	@echo "the mutant probes refused both bad inputs, as they must"
