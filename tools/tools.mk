# Tools of the flow and their options

# Release 1.0 was built on 8 threads, and the layout repeats exactly only
# at the thread count it was built with.
THREADS ?= 8

# Synthesis
SYNTH := gatesyn

# $(1) output folder, $(2) number of elements
synthesize = SYNTH_TOP=$(TOP) SYNTH_ELEMENTS=$(2) SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) \
  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" SYNTH_SOURCES="$(RTL)" \
  SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
  $(SYNTH) tools/synth.tcl > $(1)/synth.log 2>&1

# Place and route, which takes OpenROAD's commands. Its repair leaves the
# nets of ports under case analysis (scan_en) unbuffered without
# -case_ports (RSZ-9702).
PNR := laypnr
PNR_REPAIR_DESIGN_ARGS := -case_ports
# Its tree builder spends skew on timing unless -max_skew bounds it; 0.25 ns
# keeps each domain well inside the 0.6 ns allowed, with room for routing.
PNR_CTS_ARGS := -max_skew 0.25 -no_inverters
# Its own routability, marker and wiring checks, and extraction for timing
PNR_HOOKS := tools/pnr_hooks.tcl
# $(1) script, $(2) log, $(3) threads if not THREADS
layout = FLOW_HOME=$(FLOW_HOME) FLOW_TOP=$(TOP) FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) \
  FLOW_REPAIR_DESIGN_ARGS="$(PNR_REPAIR_DESIGN_ARGS)" FLOW_CTS_ARGS="$(PNR_CTS_ARGS)" FLOW_HOOKS=$(PNR_HOOKS) \
  $(PNR) -threads $(or $(3),$(THREADS)) -no_splash -exit -log $(2) $(1)

# Hand-off extraction with OpenROAD, which sign-off uses: laypnr's own
# extraction put the port paths' slack 20 to 60 ps away from sign-off's.
EXTRACTOR := openroad
# $(1) script, $(2) log
extract = FLOW_HOME=$(FLOW_HOME) $(EXTRACTOR) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Pictures
VIEWER := openroad
picture = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit $(1) > $(2) 2>&1

# Equivalence of the last netlist with the RTL
EQUIV_BUDGET_S ?= 1800
# $(1) netlist without scan outputs, $(2) stages of synthesis, $(3) work folder, $(4) number of elements
equivalence = tools/equivalence.sh "$(TOP)" "$(4)" "$(1)" "$(2)" "$(3)" "$(THREADS)" "$(EQUIV_BUDGET_S)" \
  "$(SLOW_LIBS)" $(RTL)

# GDS merge
GDS_MERGE := klayout
# $(1) script, $(2) log, then -rd settings
merge_gds = $(GDS_MERGE) -zz -r $(1) $(3) > $(2) 2>&1

# Own checks
# Simulation with the kit's cell and SRAM models, functional views
# without their timing
SIMULATOR := poppy
SIM_MODEL_ARGS := -nospecify -DFUNCTIONAL
# $(1) file list, $(2) top, $(3) log, $(4) plusargs
simulate = $(SIMULATOR) sim $(SIM_MODEL_ARGS) -f $(1) --top $(2) --seed 1 $(4) > $(3) 2>&1
# Layout and timing queries, one corner in each session
CHECK_TIMER := openroad
# $(1) script, $(2) log
check_layout = FLOW_HOME=$(FLOW_HOME) FLOW_SDC=$(FUNC_SDC) \
  $(CHECK_TIMER) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1
# Scripts that read the logs
CHECK_SHELL := tclsh
