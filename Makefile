# Genil-PSYNC, from RTL to placed layout

TOP := psync
ELEMENTS ?= 32
BUILD ?= build

# Sources as design.json lists them
RTL ?= $(shell sed -n 's|^ *"\(rtl/[^"]*\.sv\)",*$$|\1|p' design.json)
FUNC_SDC ?= constraints/psync_func.sdc
SHIFT_SDC ?= constraints/psync_shift.sdc
SIGNOFF_DIR ?= /opt/signoff

# The layout is made at the 125 MHz grade's core period and signed off at
# both grades. Every SDC reads the core period from CORE_PERIOD. The own
# checks set it to each grade's period in turn, and the layout's stamps
# follow LAYOUT_PERIOD.
LAYOUT_PERIOD := 8.0
CORE_PERIOD := $(LAYOUT_PERIOD)
export CORE_PERIOD

# Grades, named after their sign-off configurations, each with the core
# period of the design file that its configuration names
GRADES := $(TOP) $(TOP)_125
grade_design = $(shell sed -n 's/^design *= *"\(.*\)"/\1/p' signoff/$(1).toml)
grade_period = $(shell python3 -c "import json; print(json.load(open('$(1)'))['clocks'][0]['period_ns'])")
$(foreach grade,$(GRADES),$(eval DESIGN_$(grade) := $(call grade_design,$(grade))))
$(foreach grade,$(GRADES),$(eval PERIOD_$(grade) := $(call grade_period,$(DESIGN_$(grade)))))
$(foreach grade,$(GRADES),$(if $(PERIOD_$(grade)),,$(error no core period for the grade $(grade) in signoff/$(grade).toml)))

# Views at the slow corner: cells from the open flow's platform, as
# sign-off reads them, and SRAMs from the kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

include tools/tools.mk

SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
REPORTS := $(LAYOUT_DIR)/reports
FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/timing.tcl flow/supply.tcl tools/tools.mk $(FUNC_SDC)

.PHONY: ci ci-benches signoff-function signoff-function-grade signoff-function-125 bench-sizes bench-sizes-fails vectors regions all synth floorplan power_grid scan_replace global_place scan_stitch spares detail_place placed \
  clock_tree global_route detail_route sram_lead hold_eco corner-reports sources final equivalence-final signoff \
  netlist equivalence check-floorplan check-floorplan-fails pictures counts signoff-early ci-flow clean FORCE \
  handoff check-handoff check-sdc-fails design-grades design-grades-fails grade-check-bad bench-latency-fails bench-fast-grade \
  bench-phase-fails bench-stop-fails extra-bench extra-bench-fails docs docs-fails
.DELETE_ON_ERROR:

all: detail_place check-floorplan pictures

# Stamps
# A stage runs again when the content of its inputs changes, not their
# dates. Each stamp holds the inputs' sums and is rewritten only when they
# differ, so that make's date check follows the content.
# $(1) stamp, $(2) input files, $(3) settings that are not files
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Synthesis
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,ELEMENTS=$(ELEMENTS) THREADS=$(THREADS) CORE_PERIOD=$(LAYOUT_PERIOD))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	@rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR),$(ELEMENTS))
	@cat $(SYNTH_DIR)/counts.txt

synth: $(SYNTH_DIR)/$(TOP).v

# Cell counts at the bounds and the middle of the elements' range
COUNT_ELEMENTS ?= 16 24 32
counts:
	@for n in $(COUNT_ELEMENTS); do \
	  mkdir -p $(BUILD)/counts/n$$n; \
	  $(call synthesize,$(BUILD)/counts/n$$n,$$n) || exit 1; \
	done
	@for n in $(COUNT_ELEMENTS); do echo "== $$n"; cat $(BUILD)/counts/n$$n/counts.txt; done

# Layout stages
# Each stage reads the checkpoint before it and writes its own, with a DEF
# beside it. $(1) stage, $(2) checkpoint read, $(3) script, $(4) further
# inputs, $(5) threads if not THREADS
define layout_stage
$(LAYOUT_DIR)/$(1).sha: $(2) FORCE
	$$(call stamp,$$@,$(2) flow/$(3).tcl $(FLOW_COMMON) $(4),THREADS=$(or $(5),$(THREADS)) CORE_PERIOD=$(LAYOUT_PERIOD))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sha
	FLOW_IN=$(2) FLOW_OUT=$$@ FLOW_REPORTS=$(REPORTS) $$(call layout,flow/$(3).tcl,$(LAYOUT_DIR)/$(1).log,$(5))

$(3): $(LAYOUT_DIR)/$(1).odb
endef

$(LAYOUT_DIR)/2_floorplan.sha: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$@,$< flow/floorplan.tcl $(FLOW_COMMON),THREADS=$(THREADS) CORE_PERIOD=$(LAYOUT_PERIOD))

$(LAYOUT_DIR)/2_floorplan.odb: $(LAYOUT_DIR)/2_floorplan.sha
	FLOW_NETLIST=$(SYNTH_DIR)/$(TOP).v FLOW_OUT=$@ FLOW_REPORTS=$(REPORTS) \
	  $(call layout,flow/floorplan.tcl,$(LAYOUT_DIR)/2_floorplan.log)

floorplan: $(LAYOUT_DIR)/2_floorplan.odb

$(eval $(call layout_stage,3_power_grid,$(LAYOUT_DIR)/2_floorplan.odb,power_grid))
$(eval $(call layout_stage,4_scan_replace,$(LAYOUT_DIR)/3_power_grid.odb,scan_replace))
$(eval $(call layout_stage,5_global_place,$(LAYOUT_DIR)/4_scan_replace.odb,global_place))
$(eval $(call layout_stage,6_scan_stitch,$(LAYOUT_DIR)/5_global_place.odb,scan_stitch))
# Spare cells come after stitching, which must not see their flops, and
# before detailed placement, which legalizes them.
$(eval $(call layout_stage,6_1_spares,$(LAYOUT_DIR)/6_scan_stitch.odb,spares,flow/spare_geometry.tcl))
$(eval $(call layout_stage,7_detail_place,$(LAYOUT_DIR)/6_1_spares.odb,detail_place))

# Stages after placement time both modes at every corner, and run on
# more threads than those up to placement, which CI runs.
LATE_THREADS ?= 8
LATE_COMMON := flow/clocks.tcl flow/steps.tcl $(PNR_HOOKS) $(SHIFT_SDC)
$(eval $(call layout_stage,8_clock_tree,$(LAYOUT_DIR)/7_detail_place.odb,clock_tree,$(LATE_COMMON),$(LATE_THREADS)))
$(eval $(call layout_stage,9_global_route,$(LAYOUT_DIR)/8_clock_tree.odb,global_route,$(LATE_COMMON),$(LATE_THREADS)))
$(eval $(call layout_stage,10_detail_route,$(LAYOUT_DIR)/9_global_route.odb,detail_route,$(LATE_COMMON),$(LATE_THREADS)))

# SRAM clock leads on the routed block. Each pass is a session of its own
# that measures the leads and, while one lies outside the window, moves
# lead buffers and writes a new database. The stage takes the last one.
LEAD_PASSES ?= 4
$(LAYOUT_DIR)/11_sram_lead.sha: $(LAYOUT_DIR)/10_detail_route.odb FORCE
	$(call stamp,$@,$< flow/sram_lead.tcl $(FLOW_COMMON) $(LATE_COMMON),THREADS=$(LATE_THREADS) PASSES=$(LEAD_PASSES) CORE_PERIOD=$(LAYOUT_PERIOD))

$(LAYOUT_DIR)/11_sram_lead.odb: $(LAYOUT_DIR)/11_sram_lead.sha
	@rm -f $(LAYOUT_DIR)/11_sram_lead_pass*.odb $(LAYOUT_DIR)/11_sram_lead_pass*.def $(REPORTS)/sram_lead_pass*.rpt $(REPORTS)/sram_lead_summary_pass*.rpt
	@input=$(LAYOUT_DIR)/10_detail_route.odb; pass=0; \
	while :; do \
	  output=$(LAYOUT_DIR)/11_sram_lead_pass$$pass.odb; \
	  FLOW_IN=$$input FLOW_OUT=$$output FLOW_PASS=$$pass FLOW_LAST_PASS=$(LEAD_PASSES) FLOW_REPORTS=$(REPORTS) \
	    $(call layout,flow/sram_lead.tcl,$(LAYOUT_DIR)/11_sram_lead_pass$$pass.log,$(LATE_THREADS)) || exit 1; \
	  test -f $$output || break; \
	  input=$$output; pass=$$((pass + 1)); \
	done; \
	cat $(REPORTS)/sram_lead_pass*.rpt > $(REPORTS)/sram_lead.rpt; \
	cp $$input $@; cp $${input%.odb}.def $(LAYOUT_DIR)/11_sram_lead.def
	@cat $(REPORTS)/sram_lead.rpt

sram_lead: $(LAYOUT_DIR)/11_sram_lead.odb

$(eval $(call layout_stage,12_hold_eco,$(LAYOUT_DIR)/11_sram_lead.odb,hold_eco,$(LATE_COMMON),$(LATE_THREADS)))

# Timing of a late stage in each mode at each corner, each in a session of
# its own, three at a time. STAGE names the checkpoint, PARASITICS says
# where the wires come from (placement, routed or extracted).
STAGE ?= 8_clock_tree
PARASITICS ?= placement
CORNERS := slow typ fast
corner-reports: $(LAYOUT_DIR)/$(STAGE).odb
	@for mode in func shift; do \
	  for corner in $(CORNERS); do \
	    FLOW_IN=$< FLOW_STAGE=$(STAGE) FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_PARASITICS=$(PARASITICS) \
	      FLOW_REPORTS=$(REPORTS) $(call layout,flow/corner_report.tcl,$(LAYOUT_DIR)/$(STAGE)_$${mode}_$$corner.log,2) \
	      > /dev/null & \
	  done; \
	  wait; \
	done
	@for file in $(REPORTS)/$(STAGE)_*_*_setup.rpt $(REPORTS)/$(STAGE)_*_*_hold.rpt; do \
	  echo "== $$(basename $$file .rpt)"; cat $$file; \
	done

# The placed design that the checks read
PLACED_STAGE ?= 7_detail_place
PLACED_DEF := $(LAYOUT_DIR)/placed.def

$(PLACED_DEF): $(LAYOUT_DIR)/$(PLACED_STAGE).odb
	cp $(LAYOUT_DIR)/$(PLACED_STAGE).def $@

placed: $(PLACED_DEF)

# Routed block as sign-off reads it: DEF, netlist and GDS, with a picture
ROUTED_STAGE ?= 12_hold_eco
FINAL_DIR := $(BUILD)/final
ROUTED := $(LAYOUT_DIR)/$(ROUTED_STAGE).odb
SRAM_GDS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
# The SRAMs' bit-cell kit has cells without layout of their own.
EMPTY_CELLS := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(FINAL_DIR)/$(TOP).def: $(ROUTED)
	@mkdir -p $(FINAL_DIR)
	cp $(LAYOUT_DIR)/$(ROUTED_STAGE).def $@

$(FINAL_DIR)/$(TOP).v: $(ROUTED) flow/netlist.tcl
	@mkdir -p $(FINAL_DIR)
	FLOW_IN=$< FLOW_OUT=$@ FLOW_REPORTS=$(REPORTS) $(call layout,flow/netlist.tcl,$(FINAL_DIR)/netlist.log)

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).def flow/merge_gds.py
	$(call merge_gds,flow/merge_gds.py,$(FINAL_DIR)/gds.log,-rd layout_def=$< -rd out=$@ \
	  -rd tech=$(PLATFORM)/sg13g2.lyt -rd map=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	  -rd gds="$(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd allow_empty="$(EMPTY_CELLS)")
	@tail -1 $(FINAL_DIR)/gds.log

# The viewer names a macro only where the name fits, so every SRAM's unit
# name and every spare cluster are drawn on its picture afterwards, with
# the Python that has the layout viewer's module.
MARKS_PYTHON := $(or $(PYTHON_EXE),python3)
$(REPORTS)/routed.png: $(FINAL_DIR)/$(TOP).def flow/picture_marks.py
	FLOW_DEF=$< FLOW_IMAGE=$(REPORTS)/routed_plain.png FLOW_RESOLUTION=2 FLOW_VIEW=layout \
	  $(call picture,flow/picture.tcl,$(LAYOUT_DIR)/picture_routed.log)
	$(MARKS_PYTHON) flow/picture_marks.py $< $(REPORTS)/routed_plain.png $@ 2 "$(SRAM_LEFS)"

# Supply feed points for the IR-drop analysis, from the routed DEF
sources: $(FINAL_DIR)/$(TOP).def
	python3 flow/supply_sources.py $< signoff/$(TOP).sources.toml

final: $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).gds $(REPORTS)/routed.png

# Equivalence of the routed netlist with the RTL, as for the placed one
equivalence-final: $(FINAL_DIR)/$(TOP).v
	$(call equivalence,$(FINAL_DIR)/$(TOP)_no_scan_out.v,$(SYNTH_DIR)/stages,$(BUILD)/equivalence_final,$(ELEMENTS))

# Hand-off views
# Abstract, parasitics at each corner and timing models in each mode at the
# slow and fast corners, with the netlist, constraints and GDS beside them.
# They are made from the routed files as they stand, whose content the
# stamp follows, so that the layout is built again only where those files
# are missing. Every grade gets its own SDCs, named after its configuration
# (psync_func_slow.sdc at 117.5 MHz, psync_125_func_slow.sdc at 125 MHz),
# and shares every other view.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(LAYOUT_DIR)/handoff
ROUTED_FILES := $(ROUTED) $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).gds
MODES := func shift
MODEL_CORNERS := slow fast
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),$(SHIFT_SDC))
HANDOFF_SPEFS := $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_MODELS := $(foreach mode,$(MODES),$(foreach corner,$(MODEL_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_SDCS := $(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
  $(HANDOFF_DIR)/$(grade)_$(mode)_$(corner).sdc)))
HANDOFF_REPORTS := $(foreach report,hold models integration,$(HANDOFF_DIR)/$(TOP)_$(report).rpt)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_SPEFS) $(HANDOFF_MODELS) $(HANDOFF_DIR)/$(TOP).v \
  $(HANDOFF_SDCS) $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_REPORTS)
HANDOFF_SESSION := flow/routed.tcl flow/settings.tcl

$(HANDOFF_WORK)/inputs.sha: FORCE
	$(call stamp,$@,$(ROUTED_FILES) $(FUNC_SDC) $(SHIFT_SDC) flow/handoff.tcl $(FLOW_COMMON),)

# Parasitics are extracted from the routed DEF as sign-off extracts them.
$(HANDOFF_WORK)/$(TOP)_nominal.spef: $(HANDOFF_WORK)/inputs.sha flow/handoff_parasitics.tcl
	FLOW_DEF=$(FINAL_DIR)/$(TOP).def FLOW_OUT=$@ $(call extract,flow/handoff_parasitics.tcl,$(HANDOFF_WORK)/parasitics.log)

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_SPEFS) &: $(HANDOFF_WORK)/inputs.sha $(HANDOFF_WORK)/$(TOP)_nominal.spef
	@mkdir -p $(HANDOFF_DIR)
	FLOW_IN=$(ROUTED) FLOW_HANDOFF=$(HANDOFF_DIR) FLOW_WORK=$(HANDOFF_WORK) FLOW_REPORTS=$(REPORTS) \
	  FLOW_SPEF=$(HANDOFF_WORK)/$(TOP)_nominal.spef $(call layout,flow/handoff.tcl,$(HANDOFF_WORK)/handoff.log)

# Constraints with every value resolved, and the figures that the reports
# quote, from the mode's SDC on the routed block at each corner, with the
# grade's core period
# $(1) grade, $(2) mode, $(3) corner
define handoff_timing
$(HANDOFF_DIR)/$(1)_$(2)_$(3).sdc $(HANDOFF_WORK)/$(1)_$(2)_$(3).tsv &: $(HANDOFF_DIR)/$(TOP)_$(3).spef \
  signoff/$(1).toml $(DESIGN_$(1)) flow/handoff_timing.tcl checks/hold_causes.tcl checks/spare_use.tcl $(HANDOFF_SESSION)
	CORE_PERIOD=$(PERIOD_$(1)) FLOW_IN=$(ROUTED) FLOW_GRADE=$(1) FLOW_MODE=$(2) FLOW_CORNER=$(3) \
	  FLOW_MODE_SDC=$(call mode_sdc,$(2)) FLOW_SPEF=$(HANDOFF_DIR)/$(TOP)_$(3).spef \
	  FLOW_OUT=$(HANDOFF_DIR)/$(1)_$(2)_$(3).sdc FLOW_FIGURES=$(HANDOFF_WORK)/$(1)_$(2)_$(3).tsv \
	  $$(call layout,flow/handoff_timing.tcl,$(HANDOFF_WORK)/$(1)_$(2)_$(3)_timing.log,1)
endef
$(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call handoff_timing,$(grade),$(mode),$(corner))))))
grade_figures = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF_WORK)/$(1)_$(mode)_$(corner).tsv))
HANDOFF_FIGURES := $(foreach grade,$(GRADES),$(call grade_figures,$(grade)))

# The models' arcs and every hold figure come out the same at either core
# period, so the models, their comparison with the block and the hold
# report are made once, at the grade of the layout.
LAYOUT_GRADE := $(TOP)_125
LAYOUT_SDC = $(HANDOFF_DIR)/$(LAYOUT_GRADE)_$(1)_$(2).sdc

# The models' constraints drop the driving cells, which the model would
# count into every arc from an input.
$(HANDOFF_WORK)/%_model.sdc: $(HANDOFF_WORK)/inputs.sha
	sed '/^[[:space:]]*set_driving_cell/d' $(call mode_sdc,$*) > $@
	@! grep -n set_driving_cell $@

# The router writes each model's tables. The input pins' capacitances are
# then fitted so that the hand-off SDC's driving cell, which sees a pin as
# one lumped load, gives the same arrival behind the pin as on the routed
# net (flow/model_pins.py).
# The tool layer's hooks for the model session. They are named here, not
# in the make include, because every layout stage's stamp holds that file.
MODEL_HOOKS ?= tools/model_hooks.tcl
# $(1) side, $(2) mode, $(3) corner, $(4) SDC, $(5) model
fit_pins = FIT_SIDE=$(1) FIT_CORNER=$(3) FIT_TOP=$(TOP) FIT_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
  FIT_SPEF=$(HANDOFF_DIR)/$(TOP)_$(3).spef FIT_SDC=$(4) FIT_MODEL=$(5) FIT_OUT=$(HANDOFF_WORK)/pins_$(1)_$(2)_$(3).tsv \
  $(call read_back,flow/model_pins.tcl,$(HANDOFF_WORK)/pins_$(1)_$(2)_$(3).log)
# $(1) mode, $(2) corner
define timing_model
$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib: $(HANDOFF_WORK)/$(1)_model.sdc $(HANDOFF_DIR)/$(TOP)_$(2).spef \
  $(call LAYOUT_SDC,$(1),$(2)) $(HANDOFF_DIR)/$(TOP).v flow/timing_model.tcl flow/model_pins.tcl flow/model_pins.py \
  $(MODEL_HOOKS) $(HANDOFF_SESSION)
	CORE_PERIOD=$(PERIOD_$(LAYOUT_GRADE)) FLOW_IN=$(ROUTED) FLOW_MODE=$(1) FLOW_CORNER=$(2) \
	  FLOW_MODEL_SDC=$(HANDOFF_WORK)/$(1)_model.sdc FLOW_MODEL_HOOKS=$(MODEL_HOOKS) \
	  FLOW_SPEF=$(HANDOFF_DIR)/$(TOP)_$(2).spef FLOW_OUT=$(HANDOFF_WORK)/$(1)_$(2)_tables.lib FLOW_REPORTS=$(REPORTS) \
	  $$(call layout,flow/timing_model.tcl,$(HANDOFF_WORK)/$(1)_$(2).log,1)
	python3 flow/model_pins.py zero $(HANDOFF_WORK)/$(1)_$(2)_tables.lib $(HANDOFF_WORK)/$(1)_$(2)_unloaded.lib
	sed '/^[[:space:]]*set_driving_cell/d' $(call LAYOUT_SDC,$(1),$(2)) > $(HANDOFF_WORK)/$(1)_$(2)_ramp.sdc
	$$(call fit_pins,drive,$(1),$(2),$(call LAYOUT_SDC,$(1),$(2)))
	$$(call fit_pins,ramp,$(1),$(2),$(HANDOFF_WORK)/$(1)_$(2)_ramp.sdc)
	$$(call fit_pins,lumped,$(1),$(2),$(call LAYOUT_SDC,$(1),$(2)),$(HANDOFF_WORK)/$(1)_$(2)_unloaded.lib)
	python3 flow/model_pins.py fit $(HANDOFF_WORK)/$(1)_$(2)_tables.lib $$@ --report $(HANDOFF_WORK)/pins_$(1)_$(2).tsv \
	  $$(foreach side,drive ramp lumped,--$$(side) $(HANDOFF_WORK)/pins_$$(side)_$(1)_$(2).tsv)
endef
$(foreach mode,$(MODES),$(foreach corner,$(MODEL_CORNERS),$(eval $(call timing_model,$(mode),$(corner)))))

$(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_DIR)/%: $(HANDOFF_WORK)/inputs.sha
	@mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_DIR)/$* $@

# Models against the block
# The same ports of the routed block and of its model, in the same mode
# and corner, with the same parasitics and hand-off SDC, each side read by
# a timer outside the flow
READ_BACK := sta
read_back = FLOW_HOME=$(FLOW_HOME) $(READ_BACK) -no_init -no_splash -threads 1 -exit $(1) > $(2) 2>&1
# $(1) side, $(2) mode, $(3) corner
define model_side
$(HANDOFF_WORK)/compare_$(1)_$(2)_$(3).tsv: $(call LAYOUT_SDC,$(2),$(3)) $(HANDOFF_DIR)/$(TOP).v \
  $(if $(filter model,$(1)),$(HANDOFF_DIR)/$(TOP)_$(2)_$(3).lib,$(HANDOFF_DIR)/$(TOP)_$(3).spef) flow/model_timing.tcl
	COMPARE_SIDE=$(1) COMPARE_MODE=$(2) COMPARE_CORNER=$(3) COMPARE_TOP=$(TOP) COMPARE_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
	  COMPARE_MODEL=$(HANDOFF_DIR)/$(TOP)_$(2)_$(3).lib COMPARE_SPEF=$(HANDOFF_DIR)/$(TOP)_$(3).spef \
	  COMPARE_SDC=$(call LAYOUT_SDC,$(2),$(3)) COMPARE_OUT=$$@ \
	  $$(call read_back,flow/model_timing.tcl,$(HANDOFF_WORK)/compare_$(1)_$(2)_$(3).log)
endef
$(foreach side,block model,$(foreach mode,$(MODES),$(foreach corner,$(MODEL_CORNERS),\
  $(eval $(call model_side,$(side),$(mode),$(corner))))))
COMPARE_TABLES := $(foreach side,block model,$(foreach mode,$(MODES),$(foreach corner,$(MODEL_CORNERS),\
  $(HANDOFF_WORK)/compare_$(side)_$(mode)_$(corner).tsv)))

$(HANDOFF_DIR)/$(TOP)_models.rpt: $(COMPARE_TABLES) flow/handoff_report.py
	python3 flow/handoff_report.py models $@ $(COMPARE_TABLES)

$(HANDOFF_DIR)/$(TOP)_hold.rpt: $(call grade_figures,$(LAYOUT_GRADE)) flow/handoff_report.py
	python3 flow/handoff_report.py hold $@ $(call grade_figures,$(LAYOUT_GRADE))

# Integration figures
# Clock trees and the transmit skew come from the own checks' scripts at
# each corner, on the routed DEF that the stamp follows.
# $(1) check, $(2) corner
define handoff_check
$(HANDOFF_WORK)/$(1)_$(2).rpt: $(HANDOFF_WORK)/inputs.sha checks/$(1).tcl checks/layout.tcl
	-$$(call layout_check,checks/$(1).tcl,$(FINAL_DIR)/$(TOP).def,$(2),$(HANDOFF_WORK)/$(1)_$(2))
	@test -s $$@ || { echo "$$@ was not written, see $(HANDOFF_WORK)/$(1)_$(2).log"; exit 1; }
endef
$(foreach check,clock_trees transmit_skew,$(foreach corner,$(CORNERS),$(eval $(call handoff_check,$(check),$(corner)))))
HANDOFF_CHECKS := $(foreach check,clock_trees transmit_skew,$(foreach corner,$(CORNERS),$(HANDOFF_WORK)/$(check)_$(corner).rpt))

$(HANDOFF_DIR)/$(TOP)_integration.rpt: $(HANDOFF_FIGURES) $(HANDOFF_CHECKS) $(HANDOFF_DIR)/$(TOP).lef \
  flow/handoff_report.py flow/supply_sources.py
	python3 flow/supply_sources.py $(FINAL_DIR)/$(TOP).def $(HANDOFF_WORK)/sources.toml
	python3 flow/handoff_report.py integration $@ --def $(FINAL_DIR)/$(TOP).def --lef $(HANDOFF_DIR)/$(TOP).lef \
	  --sources $(HANDOFF_WORK)/sources.toml --signoff-sources signoff/$(TOP).sources.toml \
	  --checks $(HANDOFF_WORK) $(foreach grade,$(GRADES),--grade $(grade) $(call grade_figures,$(grade)))

# Every view present and not empty, then read back against the netlist,
# and each grade's hand-off SDCs alone in a fresh timer
# $(1) SDC, $(2) corner, $(3) figures of the implementation's session, $(4) report, $(5) core period of the grade
check_sdc = CHECK_SDC=$(1) CHECK_CORNER=$(2) CHECK_FIGURES=$(3) CHECK_REPORT=$(4) CHECK_PERIOD=$(5) \
  CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP).v CHECK_TOP=$(TOP) $(call read_back,flow/check_sdc.tcl,$(4:.rpt=.log))

check-handoff: $(HANDOFF_VIEWS) $(HANDOFF_FIGURES)
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "FAIL $$view is missing or empty"; exit 1; }; \
	  echo "pass $$view, $$(wc -c < $$view) bytes"; \
	done
	@status=0; \
	FLOW_HANDOFF=$(HANDOFF_DIR) FLOW_TOP=$(TOP) FLOW_REPORTS=$(REPORTS) \
	  FLOW_MODELS="$(foreach mode,$(MODES),$(foreach corner,$(MODEL_CORNERS),$(mode)_$(corner)))" \
	  $(call check_layout,flow/check_handoff.tcl,$(HANDOFF_WORK)/check_handoff.log) || status=1; \
	cat $(REPORTS)/check_handoff.rpt; \
	for entry in $(foreach grade,$(GRADES),$(grade)=$(PERIOD_$(grade))); do \
	  grade=$${entry%=*}; period=$${entry#*=}; \
	  for mode in $(MODES); do \
	    for corner in $(CORNERS); do \
	      name=$${grade}_$${mode}_$$corner; \
	      $(call check_sdc,$(HANDOFF_DIR)/$$name.sdc,$$corner,$(HANDOFF_WORK)/$$name.tsv,$(HANDOFF_WORK)/check_sdc_$$name.rpt,$$period) \
	        || status=1; \
	      cat $(HANDOFF_WORK)/check_sdc_$$name.rpt || status=1; \
	    done; \
	  done; \
	done; \
	exit $$status

# The SDC check must refuse a hand-off SDC with a port that the netlist
# lacks, and one whose core_clk runs at another grade's period.
BAD_SDC := $(HANDOFF_WORK)/bad
PERIOD_BAD := $(BAD_SDC)/$(LAYOUT_GRADE)_func_slow.sdc
check-sdc-fails: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_WORK)/$(TOP)_func_slow.tsv $(HANDOFF_WORK)/$(LAYOUT_GRADE)_func_slow.tsv
	@mkdir -p $(BAD_SDC)
	@if $(call check_sdc,tests/cases/handoff_sdc_bad.sdc,slow,$(HANDOFF_WORK)/$(TOP)_func_slow.tsv,$(BAD_SDC)/ports.rpt,$(PERIOD_$(TOP))); then \
	  echo "the SDC check passed a bad SDC"; exit 1; \
	fi
	$(call refused,handoff_sdc_bad.sdc: 1 queries match nothing,$(BAD_SDC)/ports.rpt)
	sed -f tests/cases/handoff_sdc_period_bad.sed $(call LAYOUT_SDC,func,slow) > $(PERIOD_BAD)
	@! cmp -s $(call LAYOUT_SDC,func,slow) $(PERIOD_BAD)
	@if $(call check_sdc,$(PERIOD_BAD),slow,$(HANDOFF_WORK)/$(LAYOUT_GRADE)_func_slow.tsv,$(BAD_SDC)/period.rpt,$(PERIOD_$(LAYOUT_GRADE))); then \
	  echo "the SDC check passed an SDC at another grade's period"; exit 1; \
	fi
	$(call refused,$(notdir $(PERIOD_BAD)): core_clk has a period of,$(BAD_SDC)/period.rpt)

handoff:
	@for file in $(ROUTED_FILES); do \
	  test -s $$file || { echo "$$file is missing, so the routed block is built first"; $(MAKE) final || exit 1; break; }; \
	done
	@$(MAKE) --no-print-directory -j $(THREADS) check-handoff
	@cat $(HANDOFF_REPORTS)

# Sign-off from a clean checkout: synthesis to GDS, the sign-off command
# and the project's own checks. The run writes its figures to
# runs/signoff.csv, which later runs are compared with. The scripts run
# even when the command fails, and any failure fails the target.
# The layout repeats exactly only at a fixed thread count, so every step
# of the run is pinned to it.
# Both grades are signed off on the one layout, each under its own
# configuration. The command takes the core period from each mode's
# variables, so the one that make exports is taken out of its way.
SIGNOFF_THREADS := 8
SIGNOFF_RUN := env -u CORE_PERIOD signoff run
signoff:
	$(MAKE) clean
	$(MAKE) final sources THREADS=$(SIGNOFF_THREADS)
	@status=0; \
	for grade in $(GRADES); do \
	  $(SIGNOFF_RUN) signoff/$$grade.toml --record || status=1; \
	done; \
	$(MAKE) own-checks THREADS=$(SIGNOFF_THREADS) || status=1; \
	exit $$status

# Netlist of the last stage, and a copy without scan outputs for the
# equivalence check
NETLIST := $(LAYOUT_DIR)/$(TOP).v

$(NETLIST): $(LAYOUT_DIR)/$(PLACED_STAGE).odb flow/netlist.tcl
	FLOW_IN=$< FLOW_OUT=$@ FLOW_REPORTS=$(REPORTS) $(call layout,flow/netlist.tcl,$(LAYOUT_DIR)/netlist.log)

netlist: $(NETLIST)

equivalence: $(NETLIST)
	$(call equivalence,$(LAYOUT_DIR)/$(TOP)_no_scan_out.v,$(SYNTH_DIR)/stages,$(BUILD)/equivalence,$(ELEMENTS))

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACED_DEF)
	FLOW_DEF=$(PLACED_DEF) FLOW_REPORTS=$(REPORTS) \
	  $(call layout,flow/check_floorplan.tcl,$(LAYOUT_DIR)/check_floorplan.log)

# The check must fail on a placed design with a macro turned and a cell in
# the notch, and for those two reasons, on one with a spare cluster taken
# out, for its number and for the reach, and on one with a spare flop on a
# chain.
BAD_CASE := tests/cases/check_floorplan_bad.sed
SPARE_CASE := tests/cases/spares_cluster_removed.sed
CHAIN_SPARE_CASE := tests/cases/spare_on_chain.sed
BAD_REPORTS := $(LAYOUT_DIR)/reports_bad
check-floorplan-fails: $(PLACED_DEF)
	sed -f $(BAD_CASE) $(PLACED_DEF) > $(LAYOUT_DIR)/placed_bad.def
	@if FLOW_DEF=$(LAYOUT_DIR)/placed_bad.def FLOW_REPORTS=$(BAD_REPORTS) \
	  $(call layout,flow/check_floorplan.tcl,$(LAYOUT_DIR)/check_floorplan_bad.log) > /dev/null; then \
	  echo "check-floorplan passed a bad placement"; exit 1; \
	fi
	grep "^FAIL macro u_wgt.*orientation" $(BAD_REPORTS)/check_floorplan.rpt
	grep "^FAIL notch holds 1 cells" $(BAD_REPORTS)/check_floorplan.rpt
	@echo "check-floorplan refused the bad placement, as it must"
	sed -f $(SPARE_CASE) $(PLACED_DEF) > $(LAYOUT_DIR)/placed_spare_bad.def
	@if FLOW_DEF=$(LAYOUT_DIR)/placed_spare_bad.def FLOW_REPORTS=$(BAD_REPORTS)/spares \
	  $(call layout,flow/check_floorplan.tcl,$(LAYOUT_DIR)/check_floorplan_spare_bad.log) > /dev/null; then \
	  echo "check-floorplan passed a placement with a spare cluster removed"; exit 1; \
	fi
	grep "^FAIL .* spare clusters .* 1 numbers missing" $(BAD_REPORTS)/spares/check_floorplan.rpt
	grep "^FAIL reach to a full cluster .* um over the" $(BAD_REPORTS)/spares/check_floorplan.rpt
	sed -f $(CHAIN_SPARE_CASE) $(PLACED_DEF) > $(LAYOUT_DIR)/placed_chain_bad.def
	@if FLOW_DEF=$(LAYOUT_DIR)/placed_chain_bad.def FLOW_REPORTS=$(BAD_REPORTS)/chain \
	  $(call layout,flow/check_floorplan.tcl,$(LAYOUT_DIR)/check_floorplan_chain_bad.log) > /dev/null; then \
	  echo "check-floorplan passed a placement with a spare flop on a chain"; exit 1; \
	fi
	grep "^FAIL 1 spare flops on the chains" $(BAD_REPORTS)/chain/check_floorplan.rpt
	@echo "check-floorplan refused the placements with a spare cluster removed and a spare on a chain, as it must"

# Pictures of the placed layout and of its estimated congestion
pictures: $(PLACED_DEF)
	FLOW_DEF=$(PLACED_DEF) FLOW_IMAGE=$(REPORTS)/layout.png FLOW_RESOLUTION=2 FLOW_VIEW=layout \
	  $(call picture,flow/picture.tcl,$(LAYOUT_DIR)/picture.log)
	FLOW_DEF=$(PLACED_DEF) FLOW_IMAGE=$(REPORTS)/congestion.png FLOW_RESOLUTION=2 FLOW_VIEW=congestion \
	  $(call picture,flow/picture.tcl,$(LAYOUT_DIR)/picture_congestion.log)

# Region areas and densities of the placed design
regions: $(PLACED_DEF)
	FLOW_DEF=$(PLACED_DEF) FLOW_REPORTS=$(REPORTS) $(call picture,flow/regions.tcl,$(LAYOUT_DIR)/regions.log)
	@cat $(REPORTS)/regions.rpt

# Constraints and taps of the placed design, before routing
signoff-early: $(PLACED_DEF)
	@status=0; \
	for grade in $(GRADES); do \
	  $(SIGNOFF_RUN) signoff/$$grade.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/early_$$grade || status=1; \
	done; \
	exit $$status

# Continuous integration: the flow through placement and stitching, the
# floorplan check and its refusal of a bad placement, equivalence and the
# early sign-off, each of which stops the run when it fails
ci-flow:
	$(MAKE) placed
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails
	$(MAKE) equivalence
	$(MAKE) signoff-early

# Function checks on the sources: the lock, the design file, every run of
# the testbench, its coverage and mutants at 117.5 MHz, and the design file
# and every run of the testbench at 125 MHz. The two runs build the bench
# each, about 12 minutes, so they run side by side, each printing when done.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_CHECKS_125 ?= design,bench
signoff-function:
	@$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-function-grade signoff-function-125

signoff-function-grade:
	$(SIGNOFF_RUN) signoff/$(TOP).toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

signoff-function-125:
	$(SIGNOFF_RUN) signoff/$(TOP)_125.toml --only $(FUNCTION_CHECKS_125) --out $(BUILD)/signoff/function_125

# Design file of the 125 MHz grade: design.json with core_clk and ctl_clk
# at the periods of the grade's limits, written by flow/design_grade.py.
# The committed copy must equal what the script writes.
GRADE_LIMITS_125 := signoff/$(TOP)_125.limits.toml
# $(1) committed copy, $(2) folder
define grade_check
	@mkdir -p $(2)
	python3 flow/design_grade.py design.json $(GRADE_LIMITS_125) $(2)/design_125.json
	@if cmp -s $(2)/design_125.json $(1); then \
	  echo "PASS design-grades: $(1) is design.json at the periods of $(GRADE_LIMITS_125)"; \
	else \
	  echo "FAIL design-grades: $(1) differs from design.json at the periods of $(GRADE_LIMITS_125)"; \
	  diff $(2)/design_125.json $(1) | head -20; exit 1; \
	fi
endef

design-grades:
	$(call grade_check,design_125.json,$(BUILD)/grades)

design-grades-fails:
	@mkdir -p $(BUILD)/grades/bad
	sed -f tests/cases/design_grade_bad.sed design_125.json > $(BUILD)/grades/bad/committed.json
	@if $(MAKE) --no-print-directory grade-check-bad > $(BUILD)/grades/bad/check.log 2>&1; then \
	  echo "the grade check passed a bad design file"; exit 1; \
	fi
	grep "^FAIL design-grades:" $(BUILD)/grades/bad/check.log

grade-check-bad:
	$(call grade_check,$(BUILD)/grades/bad/committed.json,$(BUILD)/grades/bad)

# Reference vectors of the testbench, from the models
vectors:
	python3 model/vectors.py

# The testbench at other sizes and core periods: the bench can't override
# ELEMENTS, so the top is copied with another default, and each size runs
# at each period of BENCH_PERIODS, with ctl_clk at twice it. RTL,
# BENCH_FILES, BENCH_INC and BENCH_TESTS may name another copy of the
# sources. A run passes when its log ends in BENCH PASS and the simulator
# exits with 0, which it does not after a failed assertion. A run that
# fails and is listed in signoff/pending is reported as a miss, and one
# that is listed and passes fails the target. Its key is
# psync-bench-nN-TEST at the sign-off period and psync-bench-nN-pPERIOD-TEST
# at any other.
BENCH_SIZES ?= 16 24
SIGNOFF_PERIOD := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
BENCH_PERIODS ?= $(SIGNOFF_PERIOD)
BENCH_TESTS := $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_INC ?= tb
BENCH_TOP_RTL = $(filter %/$(TOP).sv,$(RTL))
bench-sizes:
	@status=0; \
	for n in $(BENCH_SIZES); do \
	  folder=$(BUILD)/bench/n$$n; mkdir -p $$folder; \
	  sed 's/parameter int ELEMENTS = [0-9]*/parameter int ELEMENTS = '$$n'/' $(BENCH_TOP_RTL) > $$folder/$(TOP).sv; \
	  printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(filter-out $(BENCH_TOP_RTL),$(RTL)) $$folder/$(TOP).sv +incdir+$(BENCH_INC) $(BENCH_FILES) > $$folder/files.f; \
	  for period in $(BENCH_PERIODS); do \
	    mkdir -p $$folder/p$$period; \
	    if [ "$$period" = "$(SIGNOFF_PERIOD)" ]; then prefix=psync-bench-n$$n; else prefix=psync-bench-n$$n-p$$period; fi; \
	    for test in $(BENCH_TESTS); do \
	      log=$$folder/p$$period/$$test.log; \
	      passed=0; \
	      if $(call simulate,$$folder/files.f,psync_tb,$$log,+test=$$test +period_ns=$$period) \
	        && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then passed=1; fi; \
	      key=$$prefix-$$test; \
	      run="N=$$n period=$$period test=$$test"; \
	      listed=$$(grep -c "^$$key " signoff/pending); \
	      if [ $$passed -eq 1 ]; then \
	        if [ $$listed -gt 0 ]; then echo "FAIL bench $$run passes: remove $$key from signoff/pending"; status=1; \
	        else echo "PASS bench $$run"; fi; \
	      elif [ $$listed -gt 0 ]; then echo "MISS bench $$run, listed as $$key in signoff/pending"; \
	      else echo "FAIL bench $$run: $$(grep -m1 'BENCH FAIL\|ERROR' $$log)"; status=1; fi; \
	    done; \
	  done; \
	done; \
	exit $$status

# CI runs the core period of the faster grade at one size.
FAST_PERIOD := 8.0
bench-fast-grade:
	@$(MAKE) --no-print-directory bench-sizes BENCH_SIZES=24 BENCH_PERIODS=$(FAST_PERIOD)

# The target must refuse two bad inputs at N = 24: a record writer that
# leaves dropped epochs out of the gap, which the testbench's model must
# catch after a stall, and a weight unit whose assertion fails at every
# burst while its weights stay right, which only the simulator's exit
# status shows.
BAD_BENCH := $(BUILD)/bench_bad
bench-sizes-fails:
	@mkdir -p $(BAD_BENCH)/gap $(BAD_BENCH)/assertion
	sed -f tests/cases/bench_gap_bad.sed rtl/psync_record_writer.sv > $(BAD_BENCH)/gap/psync_record_writer.sv
	sed -f tests/cases/bench_assertion_bad.sed rtl/psync_weights.sv > $(BAD_BENCH)/assertion/psync_weights.sv
	@! cmp -s rtl/psync_record_writer.sv $(BAD_BENCH)/gap/psync_record_writer.sv
	@! cmp -s rtl/psync_weights.sv $(BAD_BENCH)/assertion/psync_weights.sv
	@! $(MAKE) --no-print-directory bench-sizes BUILD=$(BAD_BENCH)/gap BENCH_SIZES=24 BENCH_TESTS=stall \
	  RTL="$(subst rtl/psync_record_writer.sv,$(BAD_BENCH)/gap/psync_record_writer.sv,$(RTL))" > $(BAD_BENCH)/gap.txt 2>&1
	grep "^FAIL bench N=24 period=$(SIGNOFF_PERIOD) test=stall: .*weights differ from the model" $(BAD_BENCH)/gap.txt
	@! $(MAKE) --no-print-directory bench-sizes BUILD=$(BAD_BENCH)/assertion BENCH_SIZES=24 BENCH_TESTS=stall \
	  RTL="$(subst rtl/psync_weights.sv,$(BAD_BENCH)/assertion/psync_weights.sv,$(RTL))" > $(BAD_BENCH)/assertion.txt 2>&1
	grep "^FAIL bench N=24 period=$(SIGNOFF_PERIOD) test=stall: .*psync_weights.sv" $(BAD_BENCH)/assertion.txt
	@test "$$(tail -n 1 $(BAD_BENCH)/assertion/bench/n24/p$(SIGNOFF_PERIOD)/stall.log)" = "BENCH PASS"
	@echo "bench-sizes refused both bad inputs, as it must"

# The testbench's transmit timestamp check must refuse frames whose T1 is
# three sample cycles older than their load, in the workload run.
LATENCY_BAD := tests/cases/transmit_latency_bad.sed
bench-latency-fails:
	@folder=$(BUILD)/bench/latency_bad; mkdir -p $$folder; \
	sed -f $(LATENCY_BAD) rtl/psync_link_transmit.sv > $$folder/psync_link_transmit.sv; \
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(filter-out rtl/psync_link_transmit.sv,$(RTL)) $$folder/psync_link_transmit.sv \
	  +incdir+tb $(BENCH_FILES) > $$folder/files.f; \
	$(call simulate,$$folder/files.f,psync_tb,$$folder/workload.log,+test=workload); \
	if ! grep -q "ERROR.*strobe at the pins [0-9]* sample cycles after its T1" $$folder/workload.log; then \
	  echo "FAIL the transmit timestamp check passed frames with an old T1 ($$folder/workload.log)"; exit 1; \
	fi; \
	echo "refused, as it must: $$(grep -m1 'strobe at the pins' $$folder/workload.log)"

# The coverage check of loop_writes must refuse a sweep whose element-0
# takes all fall on one ctl phase: a copy of the testbench with smp_clk at
# exactly 10.0 ns, run at N = 24 against the faster grade's core period.
PHASE_BAD := tests/cases/loop_writes_phase_bad.sed
PHASE_BENCH := $(BUILD)/bench_phase_bad
bench-phase-fails:
	@rm -rf $(PHASE_BENCH); mkdir -p $(PHASE_BENCH)/tb
	cp tb/*.sv tb/*.svh $(PHASE_BENCH)/tb/
	sed -f $(PHASE_BAD) tb/psync_tb.sv > $(PHASE_BENCH)/tb/psync_tb.sv
	@! cmp -s tb/psync_tb.sv $(PHASE_BENCH)/tb/psync_tb.sv
	@! $(MAKE) --no-print-directory bench-sizes BUILD=$(PHASE_BENCH) BENCH_SIZES=24 BENCH_PERIODS=$(FAST_PERIOD) \
	  BENCH_TESTS=loop_writes BENCH_INC=$(PHASE_BENCH)/tb BENCH_FILES="$(patsubst tb/%,$(PHASE_BENCH)/tb/%,$(BENCH_FILES))" \
	  > $(PHASE_BENCH)/result.txt 2>&1
	grep "^FAIL bench N=24 period=$(FAST_PERIOD) test=loop_writes: .*coverage: no epoch with the port free was taken" \
	  $(PHASE_BENCH)/result.txt
	@echo "loop_writes refused the sweep with its takes on one ctl phase, as it must"

# loop_stop must refuse three bad inputs at N = 24: a stop wait of 2 core
# cycles instead of 12, a read side that counts as idle with a record in
# its output register, and release 1.5's rule, whose bit 5 never falls
# while the correlator is stopped.
STOP_BAD := $(BUILD)/bench_bad/stop
STOP_BAD_LOG = bench/n24/p$(SIGNOFF_PERIOD)/loop_stop.log
bench-stop-fails:
	@rm -rf $(STOP_BAD); mkdir -p $(STOP_BAD)/wait $(STOP_BAD)/output $(STOP_BAD)/release15
	sed -f tests/cases/stop_wait_short.sed rtl/psync_estimator.sv > $(STOP_BAD)/wait/psync_estimator.sv
	@! cmp -s rtl/psync_estimator.sv $(STOP_BAD)/wait/psync_estimator.sv
	@! $(MAKE) --no-print-directory bench-sizes BUILD=$(STOP_BAD)/wait BENCH_SIZES=24 BENCH_TESTS=loop_stop \
	  RTL="$(subst rtl/psync_estimator.sv,$(STOP_BAD)/wait/psync_estimator.sv,$(RTL))" > $(STOP_BAD)/wait.txt 2>&1
	grep "^FAIL bench N=24 period=$(SIGNOFF_PERIOD) test=loop_stop:" $(STOP_BAD)/wait.txt
	grep -m 2 "ERROR.*\(split epoch\|loop settings pending fell while the block was stopped\)" $(STOP_BAD)/wait/$(STOP_BAD_LOG)
	sed -f tests/cases/read_idle_no_output.sed rtl/psync_record_fifo_read.sv > $(STOP_BAD)/output/psync_record_fifo_read.sv
	@! cmp -s rtl/psync_record_fifo_read.sv $(STOP_BAD)/output/psync_record_fifo_read.sv
	@! $(MAKE) --no-print-directory bench-sizes BUILD=$(STOP_BAD)/output BENCH_SIZES=24 BENCH_TESTS=loop_stop \
	  RTL="$(subst rtl/psync_record_fifo_read.sv,$(STOP_BAD)/output/psync_record_fifo_read.sv,$(RTL))" > $(STOP_BAD)/output.txt 2>&1
	grep "^FAIL bench N=24 period=$(SIGNOFF_PERIOD) test=loop_stop: .*\(split epoch\|weights differ from the model\)" $(STOP_BAD)/output.txt
	cp -r rtl $(STOP_BAD)/release15/
	patch -d $(STOP_BAD)/release15 -p1 -s --no-backup-if-mismatch < tests/cases/release_1_5_stop.patch
	@! $(MAKE) --no-print-directory bench-sizes BUILD=$(STOP_BAD)/release15 BENCH_SIZES=24 BENCH_TESTS=loop_stop \
	  RTL="$(addprefix $(STOP_BAD)/release15/,$(RTL))" > $(STOP_BAD)/release15.txt 2>&1
	grep "^FAIL bench N=24 period=$(SIGNOFF_PERIOD) test=loop_stop:" $(STOP_BAD)/release15.txt
	grep -m 2 "ERROR.*loop settings pending \(did not fall\|still high\)" $(STOP_BAD)/release15/$(STOP_BAD_LOG)
	@echo "loop_stop refused the short stop wait, the read side idle with a record in its output register and release 1.5, as it must"
# The second bench (tb_extra) as its [[extra_bench]] entry in the sign-off
# configuration gives it, at each size of EXTRA_SIZES and period of
# EXTRA_PERIODS, with the same result lines and signoff/pending keys as
# bench-sizes: psync-extra-nN-TEST at the sign-off period and
# psync-extra-nN-pPERIOD-TEST at any other.
EXTRA_CONFIG := signoff/$(TOP).common.toml
extra_entry = $(shell python3 -c "import tomllib; bench = tomllib.load(open('$(EXTRA_CONFIG)', 'rb'))['extra_bench'][0]; print($(1))")
EXTRA_TOP := $(call extra_entry,bench['top'])
EXTRA_FILES := $(call extra_entry,' '.join(bench['files']))
EXTRA_INC := $(call extra_entry,' '.join('+incdir+' + folder for folder in bench.get('inc', [])))
EXTRA_TESTS ?= $(call extra_entry,' '.join(word.split('=')[1] for word in bench['plusargs']))
EXTRA_SIZES ?= 16 24 32
EXTRA_PERIODS ?= $(SIGNOFF_PERIOD) $(FAST_PERIOD)
extra-bench:
	@status=0; \
	for n in $(EXTRA_SIZES); do \
	  folder=$(BUILD)/extra/n$$n; mkdir -p $$folder; \
	  sed 's/parameter int ELEMENTS = [0-9]*/parameter int ELEMENTS = '$$n'/' $(BENCH_TOP_RTL) > $$folder/$(TOP).sv; \
	  printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(filter-out $(BENCH_TOP_RTL),$(RTL)) $$folder/$(TOP).sv $(EXTRA_INC) $(EXTRA_FILES) > $$folder/files.f; \
	  for period in $(EXTRA_PERIODS); do \
	    mkdir -p $$folder/p$$period; \
	    if [ "$$period" = "$(SIGNOFF_PERIOD)" ]; then prefix=psync-extra-n$$n; else prefix=psync-extra-n$$n-p$$period; fi; \
	    for test in $(EXTRA_TESTS); do \
	      log=$$folder/p$$period/$$test.log; \
	      passed=0; \
	      if $(call simulate,$$folder/files.f,$(EXTRA_TOP),$$log,+test=$$test +period_ns=$$period) \
	        && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then passed=1; fi; \
	      key=$$prefix-$$test; \
	      run="N=$$n period=$$period test=$$test"; \
	      listed=$$(grep -c "^$$key " signoff/pending); \
	      if [ $$passed -eq 1 ]; then \
	        if [ $$listed -gt 0 ]; then echo "FAIL extra-bench $$run passes: remove $$key from signoff/pending"; status=1; \
	        else echo "PASS extra-bench $$run"; fi; \
	      elif [ $$listed -gt 0 ]; then echo "MISS extra-bench $$run, listed as $$key in signoff/pending"; \
	      else echo "FAIL extra-bench $$run: $$(grep -m1 'BENCH FAIL\|ERROR' $$log)"; status=1; fi; \
	    done; \
	  done; \
	done; \
	exit $$status

# Each run of the second bench must fail at N = 24 on a copy of the RTL with
# the repair that it covers undone: a T4 taken at every strobe's rise, which
# a short strobe after a good frame then replaces, a strobe length that rests
# at 2, so that a strobe already high when the synchronizer settles after an
# smp reset still reaches a T4, and a record taken 8 cycles after one of the
# same element, whose loop read misses that record's write-back.
EXTRA_BAD := $(BUILD)/extra_bad
extra-bench-fails:
	@mkdir -p $(EXTRA_BAD)/strobe $(EXTRA_BAD)/length $(EXTRA_BAD)/take
	sed -f tests/cases/strobe_time_at_rise.sed rtl/psync_timestamp.sv > $(EXTRA_BAD)/strobe/psync_timestamp.sv
	sed -f tests/cases/strobe_length_cleared_to_two.sed rtl/psync_timestamp.sv > $(EXTRA_BAD)/length/psync_timestamp.sv
	sed -f tests/cases/same_element_take.sed rtl/psync_estimator.sv > $(EXTRA_BAD)/take/psync_estimator.sv
	@! cmp -s rtl/psync_timestamp.sv $(EXTRA_BAD)/strobe/psync_timestamp.sv
	@! cmp -s rtl/psync_timestamp.sv $(EXTRA_BAD)/length/psync_timestamp.sv
	@! cmp -s rtl/psync_estimator.sv $(EXTRA_BAD)/take/psync_estimator.sv
	@! $(MAKE) --no-print-directory extra-bench BUILD=$(EXTRA_BAD)/strobe EXTRA_SIZES=24 EXTRA_PERIODS=$(SIGNOFF_PERIOD) \
	  EXTRA_TESTS=link_strobes RTL="$(subst rtl/psync_timestamp.sv,$(EXTRA_BAD)/strobe/psync_timestamp.sv,$(RTL))" \
	  > $(EXTRA_BAD)/strobe.txt 2>&1
	grep "^FAIL extra-bench N=24 period=$(SIGNOFF_PERIOD) test=link_strobes: .*echoes peer frame [0-9]* (gap .*) with receive time" \
	  $(EXTRA_BAD)/strobe.txt
	@! $(MAKE) --no-print-directory extra-bench BUILD=$(EXTRA_BAD)/length EXTRA_SIZES=24 EXTRA_PERIODS=$(SIGNOFF_PERIOD) \
	  EXTRA_TESTS=smp_reset_in_frame RTL="$(subst rtl/psync_timestamp.sv,$(EXTRA_BAD)/length/psync_timestamp.sv,$(RTL))" \
	  > $(EXTRA_BAD)/length.txt 2>&1
	grep "^FAIL extra-bench N=24 period=$(SIGNOFF_PERIOD) test=smp_reset_in_frame: .*echoes peer frame [0-9]* (smp release [0-9]* cycles into it), whose strobe rose before the smp release, with receive time 0" \
	  $(EXTRA_BAD)/length.txt
	grep -m 1 "ERROR.*STATUS bit 4 at 1, expected 0, after the smp release" \
	  $(EXTRA_BAD)/length/extra/n24/p$(SIGNOFF_PERIOD)/smp_reset_in_frame.log
	@! $(MAKE) --no-print-directory extra-bench BUILD=$(EXTRA_BAD)/take EXTRA_SIZES=24 EXTRA_PERIODS=$(SIGNOFF_PERIOD) \
	  EXTRA_TESTS=same_element_takes RTL="$(subst rtl/psync_estimator.sv,$(EXTRA_BAD)/take/psync_estimator.sv,$(RTL))" \
	  > $(EXTRA_BAD)/take.txt 2>&1
	grep "^FAIL extra-bench N=24 period=$(SIGNOFF_PERIOD) test=same_element_takes: .*loop state of element 0 after a stop" \
	  $(EXTRA_BAD)/take.txt
	@echo "extra-bench refused all three undone repairs, as it must"

# Documents
# Debian's docutils and MyST parser sit under the system interpreter, which
# another python3 on the PATH would hide.
DOCS_PYTHON ?= /usr/bin/python3
DOCS_DIR := $(BUILD)/docs
docutils = $(DOCS_PYTHON) -m docutils --halt=warning --report=warning
# The README's links name files of the checkout, not targets in the page.
MARKDOWN_ARGS := --parser=myst --myst-all-links-external=true

docs:
	@mkdir -p $(DOCS_DIR)/doc $(DOCS_DIR)/runs
	@status=0; \
	$(docutils) $(MARKDOWN_ARGS) README.md $(DOCS_DIR)/README.html || status=1; \
	for document in doc/*.rst runs/*.rst; do \
	  $(docutils) $$document $(DOCS_DIR)/$${document%.rst}.html || status=1; \
	done; \
	test $$status = 0 || { echo "FAIL docs: a document did not build without warnings"; exit 1; }
	@echo "PASS docs: README.md, $$(ls doc/*.rst runs/*.rst | wc -l) documents in doc/ and runs/, no warning"

# The check must refuse the corrupted copy of the integration notes with
# the parser's own warning, not for want of a tool.
DOCS_BAD := tests/cases/integration_corrupt.rst
docs-fails:
	@mkdir -p $(DOCS_DIR)/bad
	@! $(docutils) $(DOCS_BAD) $(DOCS_DIR)/bad/integration_corrupt.html > $(DOCS_DIR)/bad/result.txt 2>&1
	@grep -q '(WARNING/2) Block quote ends without a blank line' $(DOCS_DIR)/bad/result.txt || \
	  { cat $(DOCS_DIR)/bad/result.txt; echo "FAIL docs-fails: no block quote warning on $(DOCS_BAD)"; exit 1; }
	@echo "refused, as it must: $$(grep -m1 'WARNING/2' $(DOCS_DIR)/bad/result.txt)"

# The README's test command
# The function checks, the testbench runs and the flow through placement
# are independent, so they run side by side, each printing when done.
ci: docs docs-fails design-grades design-grades-fails
	$(MAKE) --no-print-directory -j 3 --output-sync=target signoff-function ci-benches ci-flow

# The testbench at N = 16 at 117.5 MHz and N = 24 at 125 MHz (the function
# checks run N = 32 at both), each run of the second bench at one of those,
# and the refusals of both benches
ci-benches:
	$(MAKE) --no-print-directory bench-sizes BENCH_SIZES=16 BENCH_PERIODS=$(SIGNOFF_PERIOD)
	$(MAKE) --no-print-directory bench-sizes BENCH_SIZES=24 BENCH_PERIODS=$(FAST_PERIOD)
	$(MAKE) --no-print-directory extra-bench EXTRA_SIZES=16 EXTRA_PERIODS=$(SIGNOFF_PERIOD) EXTRA_TESTS="link_strobes smp_reset_in_frame"
	$(MAKE) --no-print-directory extra-bench EXTRA_SIZES=24 EXTRA_PERIODS=$(FAST_PERIOD) EXTRA_TESTS=same_element_takes
	$(MAKE) --no-print-directory bench-sizes-fails bench-latency-fails bench-phase-fails bench-stop-fails extra-bench-fails

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(FINAL_DIR) $(HANDOFF_DIR) $(BUILD)/equivalence $(BUILD)/counts

FORCE:

# Own checks
include checks/checks.mk

# Spare report of the routed block
include flow/spares.mk

# Mutant probes, outside CI
include tests/mutants/mutants.mk
