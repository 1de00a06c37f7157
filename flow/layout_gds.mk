# ============================================================================
# layout_gds.mk
# Stream of a top layout written after the ECO stages (LAYOUT, e.g. 9_eco)
# ============================================================================

# Read together with the ORFS makefile, as flow/eco_gds.mk is for 7_eco
.PHONY: layout-gds
layout-gds:
	test -n "$(LAYOUT)" -a -f $(RESULTS_DIR)/$(LAYOUT).def
	($(TIME_CMD) $(STDBUF_CMD) $(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$(DESIGN_NAME) \
	        -rd in_def=$(RESULTS_DIR)/$(LAYOUT).def \
	        -rd in_files="$(GDSOAS_FILES) $(WRAPPED_GDSOAS)" \
	        -rd seal_file="$(SEAL_GDSOAS)" \
	        -rd out_file=$(RESULTS_DIR)/$(LAYOUT).gds \
	        -rd tech_file=$(OBJECTS_DIR)/klayout.lyt \
	        -rd layer_map=$(GDS_LAYER_MAP) \
	        -r $(UTILS_DIR)/def2stream.py) 2>&1 | tee $(abspath $(LOG_DIR)/$(LAYOUT)_merge.log)
