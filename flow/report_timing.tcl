# ============================================================================
# report_timing.tcl
# Slack of one mode and corner, worst paths by unit
# ============================================================================

# One corner a session, as sign-off reads it. A generated clock's latency mixes
# corners when several are loaded.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)

# Constraints of the mode
source [file join [file dirname [info script]] read_constraints.tcl]
if {[info exists ::env(REPORT_TREE_BUILT)]} {
  set ::clock_tree_built $::env(REPORT_TREE_BUILT)
}
read_sdc_signal_ports $::env(REPORT_SDC)

# Clocks
# Clock wires on M5, as the trees are balanced and, at the top, routed (from
# commit 718f784 on; before it these reports took the platform's 51 ohm/um)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
if {[info exists ::env(REPORT_TREE_BUILT)] && $::env(REPORT_TREE_BUILT)} {
  set_propagated_clock [all_clocks]
} else {
  # Before the tree, a clock forwarded from a port would arrive there at time zero,
  # while the data it is compared with carries its flops' clock-to-output and port
  # drivers. Its source latency is set to the arrival at its own port driver, which
  # is what propagation through the divider gives with an ideal core clock.
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
      }
      set driver [get_pins -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction==output"]
      foreach {edge early late} {rise min_rise max_rise fall min_fall max_fall} {
        set_clock_latency -source -early -$edge [get_property $driver arrival_$early] $clock
        set_clock_latency -source -late  -$edge [get_property $driver arrival_$late] $clock
      }
      puts [format "report: %s source latency %.1f to %.1f ps from %s" [get_name $clock] \
        [get_property $driver arrival_min_fall] [get_property $driver arrival_max_rise] [get_full_name $driver]]
    }
  }
}

# Lane insertion delay
# A lane's Liberty view counts its own clock tree into every arc, while the top's flops
# are still ideal. The top's tree will be balanced against the lanes' internal flops, so
# before the tree the lanes' core_clk pins are given minus that insertion delay.
proc clock_tree_paths {library cell pin} {
  set found [dict create]
  set current_cell ""
  set current_pin ""
  set kind ""
  set file [open $library]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
      set current_cell $name
    } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
      set current_pin $name
      set kind ""
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set kind ""
    } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> kind]} {
    } elseif {[regexp {^\s*cell_(rise|fall)} $line -> edge]} {
      set pending $edge
    } elseif {$kind ne "" && [info exists pending]
              && [regexp {values\s*\(\s*"([-0-9.eE]+)"} $line -> value]} {
      if {$current_cell eq $cell && $current_pin eq $pin} {
        dict set found ${kind}_$pending $value
      }
      unset pending
    }
  }
  close $file
  return $found
}

set corner [lindex $::env(CORNERS) 0]
if {!([info exists ::env(REPORT_TREE_BUILT)] && $::env(REPORT_TREE_BUILT))} {
  set lane_library ""
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    if {[string match */bf_lane_*.lib $library]} {
      set lane_library $library
    }
  }
  set lane_pins [get_pins -quiet u_lane_*/core_clk]
  if {$lane_library ne "" && [llength $lane_pins] > 0} {
    set insertion [clock_tree_paths $lane_library bf_lane core_clk]
    if {[dict size $insertion] != 4} {
      error "report: no clock tree paths for bf_lane/core_clk in $lane_library"
    }
    foreach edge {rise fall} {
      set_clock_latency -min -$edge [expr {-[dict get $insertion min_$edge]}] $lane_pins
      set_clock_latency -max -$edge [expr {-[dict get $insertion max_$edge]}] $lane_pins
    }
    puts [format "report: lane core_clk pins at -%.1f to -%.1f ps" \
      [dict get $insertion min_rise] [dict get $insertion max_fall]]
  }
}

# Summary
set check  $::env(REPORT_CHECK)
puts "report: $::env(REPORT_NAME) corner $corner"
report_worst_slack -$check -digits 1
report_tns -$check -digits 1
report_wns -$check -digits 1

# Worst endpoint of each unit
# Units are the first level of the flat names (u_link_out, u_lane_3 and so on), or
# the port for output paths.
set unit_worst [dict create]
foreach path [find_timing_paths -path_delay $check -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set unit [lindex [split $name "./"] 0]
  set slack [get_property $path slack]
  if {![dict exists $unit_worst $unit]} {
    dict set unit_worst $unit [list $slack 1 $name [get_full_name [get_property $path startpoint]]]
  } else {
    lassign [dict get $unit_worst $unit] worst count end start
    dict set unit_worst $unit [list [expr {min($worst, $slack)}] [incr count] \
      [expr {$slack < $worst ? $name : $end}] \
      [expr {$slack < $worst ? [get_full_name [get_property $path startpoint]] : $start}]]
  }
}
puts "report: failing endpoints by unit ($check)"
puts [format "  %-16s %9s %7s  %s" unit slack_ps count "worst path"]
foreach unit [lsort [dict keys $unit_worst]] {
  lassign [dict get $unit_worst $unit] worst count end start
  puts [format "  %-16s %9.1f %7d  %s -> %s" $unit $worst $count $start $end]
}

report_checks -path_delay $check -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
