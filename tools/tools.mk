# Tools of the flow and their options

THREADS ?= 4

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
# $(1) script, $(2) log
layout = FLOW_HOME=$(FLOW_HOME) FLOW_TOP=$(TOP) FLOW_SDC=$(FUNC_SDC) \
  FLOW_REPAIR_DESIGN_ARGS="$(PNR_REPAIR_DESIGN_ARGS)" \
  $(PNR) -threads $(THREADS) -no_splash -exit -log $(2) $(1)

# Pictures
VIEWER := openroad
picture = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit $(1) > $(2) 2>&1

# Equivalence of the last netlist with the RTL
EQUIV_BUDGET_S ?= 1800
# $(1) netlist without scan outputs, $(2) stages of synthesis, $(3) work folder, $(4) number of elements
equivalence = tools/equivalence.sh "$(TOP)" "$(4)" "$(1)" "$(2)" "$(3)" "$(THREADS)" "$(EQUIV_BUDGET_S)" \
  "$(SLOW_LIBS)" $(RTL)
