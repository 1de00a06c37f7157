# ============================================================================
# shift_hold.tcl
# Hold repair of the scan chains and ports in shift mode
# ============================================================================

# The functional constraints hold scan_en at 0 and leave every scan hop untimed. In
# shift mode each hop carries the scan clock's 50 ps of hold uncertainty, so the chains
# are repaired here, in a session of their own, after the functional repair.
#
# SHIFT_HOLD_STAGE selects the pass:
#   cts  4_1_cts.odb to 4_cts.odb, on placement parasitics, before global routing
#   grt  5_1_grt.odb to itself, on global-route parasitics, after the functional
#        repair of global routing. The pass after the tree alone left -161.8 ps of
#        shift hold at the lane's row_data outputs and -95.4 ps at its scan inputs
#        once routed (run lane-route-11).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(SHIFT_HOLD_STAGE)
if {$stage eq "cts"} {
  read_db $::env(RESULTS_DIR)/4_1_cts.odb
} elseif {$stage eq "grt"} {
  read_db $::env(RESULTS_DIR)/5_1_grt.odb
} else {
  error "shift_hold: SHIFT_HOLD_STAGE must be cts or grt, not '$stage'"
}
source $::env(SET_RC_TCL)

source [file join [file dirname [info script]] read_constraints.tcl]
read_constraints $::env(BF_SHIFT_SDC)

# The guides carry no parasitics, so the routes are made again, as the flow's step
# made them
if {$stage eq "grt"} {
  source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
}

# Ports left to sign-off. A delay cell on their paths would also move them in the
# functional mode, where their timing is set by structure.
if {[env_var_exists_and_non_empty SHIFT_HOLD_KEEP_PORTS]} {
  set_false_path -hold -to [get_ports $::env(SHIFT_HOLD_KEEP_PORTS)]
}

# Delay cells for hold
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

report_worst_slack -min
if {$stage eq "grt"} {
  global_route -start_incremental
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 100 -verbose

# Legalize, and route the nets that changed
detailed_placement
check_placement -verbose
if {$stage eq "grt"} {
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_hold.rpt
  estimate_parasitics -global_routing
}
report_worst_slack -min
report_worst_slack -max

if {$stage eq "cts"} {
  orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
} else {
  write_guides $::env(RESULTS_DIR)/route.guide
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
}
