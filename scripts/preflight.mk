# Settings for the preflight check

.PHONY: preflight-settings
preflight-settings:
	@echo "FLOW_HOME=$(FLOW_HOME)"
	@echo "PLATFORM_DIR=$(PLATFORM_DIR)"
	@echo "PYTHON=$(PYTHON)"
	@echo "HANDOFF_PYTHON=$(HANDOFF_PYTHON)"
	@echo "OPENROAD=$(OPENROAD)"
	@echo "YOSYS=$(YOSYS)"
	@echo "STA=$(STA)"
	@echo "KLAYOUT=$(KLAYOUT)"
	@echo "KIT_FILES=$(sort $(WC_NLDM_LIB_FILES) $(TC_NLDM_LIB_FILES) $(BC_NLDM_LIB_FILES) $(WC_NLDM_DFF_LIB_FILE) \
	  $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(KLAYOUT_TECH_FILE) $(GDS_FILES))"
