# ============================================================================
# shift_hold.tcl
# Hold repair of the scan chains in shift mode
# ============================================================================

# The functional constraints hold scan_en at 0 and leave every scan hop untimed. In
# shift mode each hop carries the scan clock's 50 ps of hold uncertainty, so the chains
# are repaired here, in a session of their own, after the functional repair.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source [file join [file dirname [info script]] read_constraints.tcl]
read_constraints $::env(BF_SHIFT_SDC)

# Delay cells for hold
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]

report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 100 -verbose

# Legalize
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
report_worst_slack -min
report_worst_slack -max

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
