# ============================================================================
# top_eco_swap.tcl
# Threshold-voltage swaps on the routed and extracted top (8_eco to 9_eco)
# ============================================================================

# The cells of one function and drive in the kit's R, L and SL libraries have the
# same abstract (footprint, pins and obstructions; the LEFs differ only in the
# threshold implant layers), so a swap between them leaves every routed wire in
# place and the database routed. This stage mends what is left after the repair
# stage (flow/top_eco_launch.tcl) without routing again: setup and slew one
# threshold lower, hold one threshold higher.
# The functional mode is timed one corner a session, since the forwarded clock's
# latency mixes corners when both are loaded (as in flow/top_eco.tcl), so hold at FF
# is read from lists:
# Steps (ECO_STEP):
#   list   in the mode of ECO_SWAP_SDC at the corners loaded, the output pins of the
#          cells on every hold path below ECO_SWAP_HOLD_MARGIN and the worst such
#          slack (ECO_SWAP_LIST); run for shift mode at SS and FF and for the
#          functional mode at FF
#   swap   functional mode at SS: setup, then slew, each swap kept only where the
#          cell is on no listed hold path and the hold slack through it at SS stays at
#          ECO_SWAP_SS_HOLD or more; then every listed cell one threshold higher
#          where the setup slack through it stays at ECO_SETUP_MARGIN or more (a
#          slower cell only adds hold). Results as 9_eco.*, extracted again
# The hold at FF after the setup swaps is not timed here; sign-off reads it.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set flow_dir [file dirname [info script]]
source $flow_dir/read_constraints.tcl
source $flow_dir/eco_procs.tcl
source $flow_dir/gate_liberty.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set step         $::env(ECO_STEP)
set setup_margin $::env(ECO_SETUP_MARGIN)
set swap_setup   $::env(ECO_SWAP_SETUP_MARGIN)
set swap_hold    $::env(ECO_SWAP_HOLD_MARGIN)
if {$step ni {list swap}} {
  error "top_eco_swap: unknown ECO_STEP '$step'"
}
read_db $::env(RESULTS_DIR)/8_eco.odb
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/8_eco.spef

proc report_swap_state {label} {
  puts [format "swap: %-26s setup %8s tns %10s hold %8s hold fails %5d slew %4d cap %3d" $label \
    [sta::format_time [sta::worst_slack_cmd max] 1] \
    [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1] \
    [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc read_swap_mode {sdc} {
  global spef
  set ::clock_tree_built 1
  read_sdc_signal_ports $sdc
  set_propagated_clock [all_clocks]
  # 7_eco and 8_eco each have 148 signal nets without wires (read the same way by
  # the repair stage), which get placement estimates
  puts "swap: [read_parasitics $spef] nets without wires estimated"
}

# ----------------------------------------------------------------------------
# Threshold variants
# ----------------------------------------------------------------------------

set vt_order {SL L R}

# Name of the same cell one threshold lower (step -1) or higher (step 1), or ""
# where there is none or it is not to be used
proc vt_variant {master step} {
  global vt_order
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  set index [expr {[lsearch -exact $vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $vt_order]} {
    return ""
  }
  set name ${base}_ASAP7_75t_[lindex $vt_order $index]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  if {[get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

# Cells on a path's data part with their stage delays, longest first; the
# launching register is included (its clock-to-output stage)
proc path_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set inst [get_full_name [get_cells -of_objects $pin]]
      lappend cells [list $inst [get_full_name $pin] [expr {abs($arrival - $previous)}]]
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 2 $cells]
}

# Liberty cell of an instance by its STA name (the database escapes the brackets
# of hierarchical names, so findInst does not take it)
proc master_of {inst} {
  return [get_property [get_cells $inst] ref_name]
}

proc hold_through_pin {pin} {
  return [lindex [hold_through [get_pins $pin]] 0]
}

proc setup_through_pin {pin} {
  set paths [find_timing_paths -through [get_pins $pin] -path_delay max]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set swaps [dict create]
proc swap_cell {inst name} {
  global swaps
  set from [master_of $inst]
  replace_cell [get_cells $inst] [lindex [get_lib_cells */$name] 0]
  if {![dict exists $swaps $inst]} {
    dict set swaps $inst $from
  }
}

# Endpoint names of the paths below a slack, read out before any query that would
# invalidate the path objects
proc endpoints_below {side margin} {
  set names {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -slack_max $margin] {
    lappend names [get_full_name [get_property $end endpoint]]
  }
  return [lsort -unique $names]
}

proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return [get_ports $name]
  }
  return $pin
}

# ----------------------------------------------------------------------------
# list: the cells on the failing hold paths of a mode
# ----------------------------------------------------------------------------

if {$step eq "list"} {
  read_swap_mode $::env(ECO_SWAP_SDC)
  report_swap_state "8_eco $::env(CORNERS)"
  set cells [dict create]
  set paths 0
  set names [endpoints_below min $swap_hold]
  foreach name $names {
    set endpoint [endpoint_object $name]
    set found {}
    foreach path [find_timing_paths -to $endpoint -path_delay min -group_path_count 50 \
                    -endpoint_path_count 50 -unique_paths_to_endpoint -slack_max $swap_hold] {
      lappend found [list [get_property $path slack] [path_cells $path]]
    }
    foreach entry $found {
      lassign $entry slack path
      incr paths
      foreach cell $path {
        set pin [lindex $cell 1]
        if {![dict exists $cells $pin] || $slack < [dict get $cells $pin]} {
          dict set cells $pin $slack
        }
      }
    }
  }
  set out [open $::env(ECO_SWAP_LIST) w]
  puts $out "# Cell outputs on hold paths below $swap_hold ps and the worst such slack (ps),"
  puts $out "# [file tail $::env(ECO_SWAP_SDC)], corners $::env(CORNERS) (flow/top_eco_swap.tcl)"
  dict for {pin slack} $cells {
    puts $out [list lappend hold_pins [list [format %.3f $slack] $pin]]
  }
  close $out
  puts "swap: [llength $names] endpoints, $paths paths, [dict size $cells] cell outputs"
  exit
}

# ----------------------------------------------------------------------------
# swap: functional mode at SS
# ----------------------------------------------------------------------------

if {$::env(CORNERS) ne "slow"} {
  error "top_eco_swap: the swap step times the functional mode at SS alone, not '$::env(CORNERS)'"
}
read_swap_mode $::env(BF_SDC)
report_swap_state "8_eco func slow"

set hold_pins {}
foreach list $::env(ECO_SWAP_LISTS) {
  source $list
}
set listed [dict create]
foreach entry $hold_pins {
  dict set listed [lindex $entry 1] 1
}
puts "swap: [dict size $listed] cell outputs on listed hold paths"

set ss_hold $::env(ECO_SWAP_SS_HOLD)
proc lib_cell {name} {
  return [lindex [get_lib_cells */$name] 0]
}
# A faster cell is kept off the listed hold paths and where SS hold has room
proc may_speed_up {pin} {
  global listed ss_hold
  return [expr {![dict exists $listed $pin] && [hold_through_pin $pin] >= $ss_hold}]
}

# Setup
set worked 0
foreach name [endpoints_below max $swap_setup] {
  set endpoint [endpoint_object $name]
  set slack [worst_slack_to $endpoint max]
  for {set round 0} {$round < 2 && $slack < $swap_setup} {incr round} {
    set path  [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
    set cells [path_cells $path]
    foreach cell $cells {
      lassign $cell inst pin delay
      set from  [master_of $inst]
      set lower [vt_variant $from -1]
      if {$lower eq "" || ![may_speed_up $pin]} {
        continue
      }
      swap_cell $inst $lower
      set after [worst_slack_to $endpoint max]
      if {$after <= $slack + 0.05 || ![may_speed_up $pin]} {
        replace_cell [get_cells $inst] [lib_cell $from]
        continue
      }
      incr worked
      set slack $after
      if {$slack >= $swap_setup} {
        break
      }
    }
  }
  puts [format "swap: setup at %s %.1f ps" $name $slack]
}
puts "swap: $worked cells one threshold lower for setup"
report_swap_state "setup"

# Slew
set worked 0
sta::with_output_to_variable text { report_check_types -max_slew -violators }
set slew_pins {}
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    lappend slew_pins $pin_name
  }
}
foreach pin_name $slew_pins {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "swap: slew at $pin_name, no single driving cell"
    continue
  }
  set inst   [get_full_name [get_cells -of_objects $driver]]
  set output [get_full_name $driver]
  set before [sta::max_slew_violation_count]
  for {set steps 0} {$steps < 2} {incr steps} {
    set from  [master_of $inst]
    set lower [vt_variant $from -1]
    if {$lower eq "" || ![may_speed_up $output]} {
      break
    }
    swap_cell $inst $lower
    if {![may_speed_up $output]} {
      replace_cell [get_cells $inst] [lib_cell $from]
      break
    }
    if {[sta::max_slew_violation_count] < $before} {
      incr worked
      break
    }
  }
  puts "swap: slew at $pin_name, driver $inst [master_of $inst]"
}
puts "swap: $worked drivers lower for slew"
report_swap_state "slew"

# Hold: the listed cells one threshold higher, worst path first
set worked 0
foreach entry [lsort -real -index 0 $hold_pins] {
  set pin  [lindex $entry 1]
  set inst [get_full_name [get_cells -of_objects [get_pins $pin]]]
  while {1} {
    set from   [master_of $inst]
    set higher [vt_variant $from 1]
    if {$higher eq ""} {
      break
    }
    swap_cell $inst $higher
    if {[setup_through_pin $pin] < $setup_margin} {
      replace_cell [get_cells $inst] [lib_cell $from]
      break
    }
    incr worked
  }
}
puts "swap: $worked threshold steps up on the listed hold paths"
report_swap_state "hold cells"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 10 -format end -digits 1

set changed 0
dict for {inst from} $swaps {
  if {[master_of $inst] ne $from} {
    puts "swap: $inst $from to [master_of $inst]"
    incr changed
  }
}
puts "swap: $changed cells changed"

# Results beside 8_eco; the wires are those of 8_eco
set results $::env(RESULTS_DIR)
orfs_write_db $results/9_eco.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/9_eco.def
write_verilog $results/9_eco.v -remove_cells [find_physical_only_masters]
file copy -force $results/6_final.sdc $results/9_eco.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/9_eco.spef
file delete $::env(DESIGN_NAME).totCap
exit
