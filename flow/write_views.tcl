# ============================================================================
# write_views.tcl
# Block abstract and the Liberty view of one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# Constraints without port driving cells
# write_timing_model would count the driver's delay into every arc.
set source_file [open $::env(BF_SDC)]
set text [string map [list "\\\n" " "] [read $source_file]]
close $source_file
set view_sdc $::env(OBJECTS_DIR)/views.sdc
set view_file [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $view_file $line
  }
}
close $view_file
read_sdc $view_sdc

# Parasitics and clocks
# A routed block is read with its extracted parasitics, earlier ones with estimates.
source $::env(SET_RC_TCL)
if {[regexp {^(6_final|[0-9]+_eco)$} $::env(VIEW_SOURCE)]} {
  read_spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
} else {
  estimate_parasitics -placement
}
if {[regexp {^([4-9]|[1-9][0-9])_} $::env(VIEW_SOURCE)]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Views
set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  error "write_views: one corner a session, got $::env(CORNERS)"
}
# Each corner's library gets its own name, so that both can be loaded in one session
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
