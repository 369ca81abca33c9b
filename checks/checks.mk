# The project's own checks, for what the sign-off command does not measure.
# Each prints a PASS or FAIL line per target and stops make on a FAIL.
# Each *-fails target feeds its check a bad input from tests/cases and
# passes only when the check refuses it.

CHECKS := $(BUILD)/checks
CHECK_NETLIST ?= $(FINAL_DIR)/$(TOP).v
CHECK_DEF ?= $(FINAL_DIR)/$(TOP).def
CHAIN_REPORT ?= $(REPORTS)/scan_chains.rpt
UNTREED_DEF ?= $(LAYOUT_DIR)/7_detail_place.def
CHECK_CORNERS ?= slow typ fast
CHECK_RTL ?= $(RTL)
# Core periods of the two grades, from their design files. own-checks runs
# every check at each, with GRADE_PERIOD set and its own folder.
GRADE_DESIGNS := design.json design_125.json
GRADE_PERIODS := $(foreach design,$(GRADE_DESIGNS),$(shell python3 -c \
  "import json; print(json.load(open('$(design)'))['clocks'][0]['period_ns'])"))
GRADE_PERIOD ?= $(LAYOUT_PERIOD)

CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v)

.PHONY: own-checks own-checks-fail scan-shift scan-shift-fails reset-known reset-known-fails chain-lengths \
  chain-lengths-fails clock-trees clock-trees-fails transmit-skew transmit-skew-fails hold-area hold-area-fails \
  spares-in-use

OWN_CHECKS := scan-shift reset-known chain-lengths clock-trees transmit-skew hold-area
own-checks:
	@status=0; \
	for period in $(GRADE_PERIODS); do \
	  echo "== own checks with core_clk at $$period ns"; \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check GRADE_PERIOD=$$period CHECKS=$(CHECKS)/p$$period || status=1; \
	  done; \
	done; \
	exit $$status

own-checks-fail:
	@for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check-fails || exit 1; \
	done

# $(1) expected FAIL line, $(2) log of the refused run
define refused
	@grep -q "^FAIL $(1)" $(2) || { echo "no 'FAIL $(1)' in $(2): the check passed a bad input"; exit 1; }
	@echo "refused, as it must: $$(grep -m1 '^FAIL $(1)' $(2))"
endef

# $(1) expected line, $(2) log or report of the accepted run
define accepted
	@grep -q "$(1)" $(2) || { echo "no '$(1)' in $(2)"; exit 1; }
	@echo "accepted: $$(grep -m1 '$(1)' $(2))"
endef

# Scan shift through every chain of the stitched netlist
# $(1) folder, $(2) netlist, $(3) core period
define scan_shift_run
	@mkdir -p $(1)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(2) checks/scan_shift_tb.sv > $(1)/scan_shift.f
	-$(call simulate,$(1)/scan_shift.f,scan_shift_tb,$(1)/scan_shift.log,+period_ns=$(3))
endef

scan-shift: $(CHECK_NETLIST) $(CHAIN_REPORT)
	$(call scan_shift_run,$(CHECKS),$(CHECK_NETLIST),$(GRADE_PERIOD))
	@$(CHECK_SHELL) checks/scan_shift.tcl $(CHECKS)/scan_shift.log $(CHAIN_REPORT) > $(CHECKS)/scan_shift.rpt; \
	  status=$$?; cat $(CHECKS)/scan_shift.rpt; exit $$status

scan-shift-fails: $(CHECK_NETLIST) $(CHAIN_REPORT)
	@mkdir -p $(CHECKS)/bad
	sed -f tests/cases/scan_shift_bad.sed $(CHECK_NETLIST) > $(CHECKS)/bad/$(TOP).v
	$(call scan_shift_run,$(CHECKS)/bad,$(CHECKS)/bad/$(TOP).v,$(GRADE_PERIOD))
	-@$(CHECK_SHELL) checks/scan_shift.tcl $(CHECKS)/bad/scan_shift.log $(CHAIN_REPORT) > $(CHECKS)/bad/scan_shift.rpt
	$(call refused,psync-own-scan-shift: chain 3,$(CHECKS)/bad/scan_shift.rpt)

# Control outputs known after the minimum resets, on the RTL
# $(1) folder, $(2) sources, $(3) core period
define reset_known_run
	@mkdir -p $(1)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(2) checks/reset_known_tb.sv > $(1)/reset_known.f
	-$(call simulate,$(1)/reset_known.f,reset_known_tb,$(1)/reset_known.log,+period_ns=$(3))
endef

reset-known: $(CHECK_RTL) checks/reset_known_tb.sv
	$(call reset_known_run,$(CHECKS),$(CHECK_RTL),$(GRADE_PERIOD))
	@$(CHECK_SHELL) checks/reset_known.tcl $(CHECKS)/reset_known.log > $(CHECKS)/reset_known.rpt; \
	  status=$$?; cat $(CHECKS)/reset_known.rpt; exit $$status

reset-known-fails: $(RTL) checks/reset_known_tb.sv
	@mkdir -p $(CHECKS)/bad
	sed -f tests/cases/reset_known_bad.sed rtl/psync_host.sv > $(CHECKS)/bad/psync_host.sv
	$(call reset_known_run,$(CHECKS)/bad,$(subst rtl/psync_host.sv,$(CHECKS)/bad/psync_host.sv,$(RTL)),$(GRADE_PERIOD))
	-@$(CHECK_SHELL) checks/reset_known.tcl $(CHECKS)/bad/reset_known.log > $(CHECKS)/bad/reset_known.rpt
	$(call refused,psync-own-reset-known,$(CHECKS)/bad/reset_known.rpt)

# Layout checks
# $(1) script, $(2) DEF, $(3) corner, $(4) report and log name
layout_check = CORE_PERIOD=$(GRADE_PERIOD) CHECK_DEF=$(2) CHECK_CORNER=$(3) CHECK_REPORT=$(4).rpt $(call check_layout,$(1),$(4).log)
# The same at every corner, printing each session's verdicts
# $(1) script, $(2) DEF, $(3) report and log name
define corner_checks
	@mkdir -p $(dir $(3))
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  $(call layout_check,$(1),$(2),$$corner,$(3)_$$corner) || status=1; \
	  grep -E '^(PASS|FAIL)' $(3)_$$corner.log || { echo "FAIL $(1) at $$corner gave no verdict"; status=1; }; \
	done; \
	exit $$status
endef

chain-lengths: $(CHECK_DEF)
	@mkdir -p $(CHECKS)
	@$(call layout_check,checks/chain_lengths.tcl,$(CHECK_DEF),slow,$(CHECKS)/chain_lengths); \
	  status=$$?; grep -E '^(PASS|FAIL|spare flop in use)' $(CHECKS)/chain_lengths.log; exit $$status

chain-lengths-fails: $(CHECK_DEF)
	@mkdir -p $(CHECKS)/bad
	sed -f tests/cases/chain_lengths_bad.sed $(CHECK_DEF) > $(CHECKS)/bad/chain_lengths.def
	-$(call layout_check,checks/chain_lengths.tcl,$(CHECKS)/bad/chain_lengths.def,slow,$(CHECKS)/bad/chain_lengths)
	$(call refused,scan chain 3: trace stops,$(CHECKS)/bad/chain_lengths.log)
	sed -f tests/cases/spare_on_chain.sed $(CHECK_DEF) > $(CHECKS)/bad/spare_on_chain.def
	-$(call layout_check,checks/chain_lengths.tcl,$(CHECKS)/bad/spare_on_chain.def,slow,$(CHECKS)/bad/spare_on_chain)
	$(call refused,psync-own-chain-balance: 1 spare flops on the chains,$(CHECKS)/bad/spare_on_chain.log)
	sed -f tests/cases/chain_inverted.sed $(CHECK_DEF) > $(CHECKS)/bad/chain_inverted.def
	@! cmp -s $(CHECK_DEF) $(CHECKS)/bad/chain_inverted.def
	-$(call layout_check,checks/chain_lengths.tcl,$(CHECKS)/bad/chain_inverted.def,slow,$(CHECKS)/bad/chain_inverted)
	$(call refused,psync-own-chain-balance: 1 scan inputs reached through an odd number of inverters,$(CHECKS)/bad/chain_inverted.log)
	sed -f tests/cases/spare_flop_on_chain.sed $(CHECK_DEF) > $(CHECKS)/bad/spare_flop_on_chain.def
	-$(call layout_check,checks/chain_lengths.tcl,$(CHECKS)/bad/spare_flop_on_chain.def,slow,$(CHECKS)/bad/spare_flop_on_chain)
	$(call refused,psync-own-chain-balance: 1 spare flops on the chains. 1 of them in use. such as spare_101_flop0,$(CHECKS)/bad/spare_flop_on_chain.log)

clock-trees: $(CHECK_DEF)
	$(call corner_checks,checks/clock_trees.tcl,$(CHECK_DEF),$(CHECKS)/clock_trees)

# Refused twice: a placed design without trees, and u_loop's clock pin
# cut from its lead buffer
clock-trees-fails: $(CHECK_DEF) $(UNTREED_DEF)
	@mkdir -p $(CHECKS)/bad
	-$(call layout_check,checks/clock_trees.tcl,$(UNTREED_DEF),slow,$(CHECKS)/bad/clock_trees_untreed)
	$(call refused,psync-own-clock-skew: core slow: no clock tree,$(CHECKS)/bad/clock_trees_untreed.log)
	sed -f tests/cases/clock_trees_bad.sed $(CHECK_DEF) > $(CHECKS)/bad/clock_trees.def
	-$(call layout_check,checks/clock_trees.tcl,$(CHECKS)/bad/clock_trees.def,slow,$(CHECKS)/bad/clock_trees)
	$(call refused,psync-own-clock-skew: slow: 1 clock pins on no functional clock,$(CHECKS)/bad/clock_trees.log)

transmit-skew: $(CHECK_DEF)
	$(call corner_checks,checks/transmit_skew.tcl,$(CHECK_DEF),$(CHECKS)/transmit_skew)

transmit-skew-fails: $(CHECK_DEF) $(UNTREED_DEF)
	@mkdir -p $(CHECKS)/bad
	-$(call layout_check,checks/transmit_skew.tcl,$(UNTREED_DEF),slow,$(CHECKS)/bad/transmit_skew_untreed)
	$(call refused,psync-own-transmit-skew: slow: no clock tree,$(CHECKS)/bad/transmit_skew_untreed.log)
	sed -f tests/cases/transmit_skew_bad.sed $(CHECK_DEF) > $(CHECKS)/bad/transmit_skew.def
	-$(call layout_check,checks/transmit_skew.tcl,$(CHECKS)/bad/transmit_skew.def,slow,$(CHECKS)/bad/transmit_skew)
	$(call refused,psync-own-transmit-skew: slow,$(CHECKS)/bad/transmit_skew.log)

hold-area: $(CHECK_DEF)
	@mkdir -p $(CHECKS)
	@$(call layout_check,checks/hold_area.tcl,$(CHECK_DEF),slow,$(CHECKS)/hold_area); \
	  status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS)/hold_area.log; cat $(CHECKS)/hold_area.rpt; exit $$status

hold-area-fails: $(CHECK_DEF) $(UNTREED_DEF)
	@mkdir -p $(CHECKS)/bad
	-$(call layout_check,checks/hold_area.tcl,$(UNTREED_DEF),slow,$(CHECKS)/bad/hold_area_untreed)
	$(call refused,psync-own-hold-area: .* no clock tree,$(CHECKS)/bad/hold_area_untreed.log)
	sed -f tests/cases/hold_area_bad.sed $(CHECK_DEF) > $(CHECKS)/bad/hold_area.def
	-$(call layout_check,checks/hold_area.tcl,$(CHECKS)/bad/hold_area.def,slow,$(CHECKS)/bad/hold_area)
	$(call refused,psync-own-hold-area: .* of standard cells (limit 8%),$(CHECKS)/bad/hold_area.log)
	sed -f tests/cases/hold_spares_over.sed $(CHECK_DEF) > $(CHECKS)/bad/hold_spares_over.def
	-$(call layout_check,checks/hold_area.tcl,$(CHECKS)/bad/hold_spares_over.def,slow,$(CHECKS)/bad/hold_spares_over)
	$(call refused,psync-own-hold-area: .* cells with 540 spares of 5388.8 um2. 8.29% of .* (limit 8%),$(CHECKS)/bad/hold_spares_over.log)

# Spares that a metal-only change uses correctly: a flop clocked from a
# leaf and a hold buffer before an SRAM pin. Both checks pass and name them.
spares-in-use: $(CHECK_DEF)
	@mkdir -p $(CHECKS)/spares
	sed -f tests/cases/spares_in_use.sed $(CHECK_DEF) > $(CHECKS)/spares/spares_in_use.def
	-$(call layout_check,checks/chain_lengths.tcl,$(CHECKS)/spares/spares_in_use.def,slow,$(CHECKS)/spares/chain_lengths)
	-$(call layout_check,checks/hold_area.tcl,$(CHECKS)/spares/spares_in_use.def,slow,$(CHECKS)/spares/hold_area)
	$(call accepted,^spare flop in use: spare_101_flop0. clock on clknet_leaf_56__00374_,$(CHECKS)/spares/chain_lengths.log)
	$(call accepted,^PASS psync-own-chain-balance: .* 1 in use as functional flops off the chains (spare_101_flop0),$(CHECKS)/spares/chain_lengths.log)
	$(call accepted,^PASS psync-own-hold-area: .* in 602 cells with 1 spare of 14.5 um2,$(CHECKS)/spares/hold_area.log)
	$(call accepted,^spare cells in use: 1 for hold of 14.5 um2. 2 for logic of 70.8 um2,$(CHECKS)/spares/hold_area.rpt)
	$(call accepted,^ *logic spare_101_flop0 ,$(CHECKS)/spares/hold_area.rpt)
	$(call accepted,^ *logic spare_101_nand0 ,$(CHECKS)/spares/hold_area.rpt)
	$(call accepted,^ *spare_101_buf0 *sram .*to u_wgt.u_macro,$(CHECKS)/spares/hold_area.rpt)
