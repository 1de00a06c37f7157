# ============================================================================
# launch_gds.mk
# Stream of the top after the hold repair at its launching registers (8_eco)
# ============================================================================

# Read together with the ORFS makefile, as flow/eco_gds.mk is for 7_eco
.PHONY: launch-gds
launch-gds:
	($(TIME_CMD) $(STDBUF_CMD) $(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$(DESIGN_NAME) \
	        -rd in_def=$(RESULTS_DIR)/8_eco.def \
	        -rd in_files="$(GDSOAS_FILES) $(WRAPPED_GDSOAS)" \
	        -rd seal_file="$(SEAL_GDSOAS)" \
	        -rd out_file=$(RESULTS_DIR)/8_eco.gds \
	        -rd tech_file=$(OBJECTS_DIR)/klayout.lyt \
	        -rd layer_map=$(GDS_LAYER_MAP) \
	        -r $(UTILS_DIR)/def2stream.py) 2>&1 | tee $(abspath $(LOG_DIR)/8_3_eco_merge.log)
