# Spare clusters of the routed block

.PHONY: spare-report

spare-report: $(FINAL_DIR)/$(TOP).def
	FLOW_DEF=$< FLOW_REPORTS=$(REPORTS) $(call picture,flow/spare_report.tcl,$(LAYOUT_DIR)/spare_report.log)
	@cat $(REPORTS)/spares.rpt
