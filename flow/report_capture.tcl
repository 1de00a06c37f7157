# ============================================================================
# report_capture.tcl
# Link capture paths of the lane: slack at each capture flop, one mode and corner
# ============================================================================

# Run in the flow's session (make run RUN_SCRIPT=...) with CORNERS set to one corner,
# REPORT_ODB a database in RESULTS_DIR and REPORT_SDC one mode's constraints. Prints
# one line a capture flop with its setup and hold slack and the worst path in full
# to rx_data[0]'s rising-edge flop for the mode's critical side (max in the functional
# mode, min in shift). One mode a session: reading a second SDC into the same session
# crashed the timer at its port reference pin.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
source [file join [file dirname [info script]] read_constraints.tcl]
source $::env(SET_RC_TCL)
read_constraints $::env(REPORT_SDC)

set flops [get_cells -quiet u_capture.*]
if {[llength $flops] == 0} {
  error "report_capture: no u_capture flops in $::env(REPORT_ODB)"
}
foreach flop $flops {
  set pin [get_pins [get_full_name $flop]/D]
  set line [format "capture %-34s" [get_full_name $flop]]
  foreach side {max min} {
    set ends [find_timing_paths -to $pin -path_delay $side]
    if {[llength $ends] == 0} {
      error "report_capture: no $side path to [get_full_name $pin]"
    }
    append line [format " %s slack %8.1f" [expr {$side eq "max" ? "setup" : "hold"}] \
      [get_property [lindex $ends 0] slack]]
  }
  puts $line
}
set side [expr {[string match *shift* $::env(REPORT_SDC)] ? "min" : "max"}]
report_checks -to [get_pins {u_capture.rise_data[0]$_DFF_P_/D}] -path_delay $side \
  -format full_clock_expanded -digits 1 -fields {cap slew}
