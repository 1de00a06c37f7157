# ============================================================================
# flat_timing.tcl
# Setup and hold slack of the flat design, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set scene "$::env(CHECK_MODE)_$::env(CHECK_CORNER)"

foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "flat_timing: no $check path in $scene"
  }
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  puts [format "FIGURE flat_%s_slack_%s %.2f ps" $check $scene $worst]
  puts [format "FIGURE flat_%s_tns_%s %.2f ps" $check $scene $total]

  # Worst path of each group, for the log
  foreach path [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
                  -sort_by_slack] {
    puts [format "worst %s %9.2f ps  %s -> %s" $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 2
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 2
