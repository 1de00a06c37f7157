# ============================================================================
# top_eco_fix.tcl
# Last slew and hold repair on the routed, swapped top (9_eco to 10_eco), its
# routed wires kept
# ============================================================================

# After the threshold swaps (flow/top_eco_swap.tcl) the routed 9_eco of run
# top-launch-25 still had pins over Liberty's slew limit at SS, on the accumulator
# RAMs' read_data flops (SDFHx1, which are not to be resized), the BUFx2 and the
# OAI22x1 behind them, and shift-mode hold misses at FF at the accumulator RAMs'
# wd_in pins and the formatter. Both need new or larger cells, so wires change; this
# stage keeps the routed wires of every net it leaves unchanged and routes the
# others, since the repair stage's routing of every net again moves the parasitics
# that its estimate had read (runs/top-launch-25.rst). It is the repair stage's list
# and insert steps without the setup repair, which needs no buffers and which the
# swaps have met, on 9_eco and its extracted parasitics.
#
# Steps (ECO_STEP), each one session on the routed and extracted 9_eco:
#   list   every hold path below ECO_HOLD_MARGIN in the mode of ECO_LAUNCH_SDC, at the
#          corners loaded: its slack and its cells' input pins (ECO_LAUNCH_LIST)
#   insert functional mode at SS: slew repaired on the extracted parasitics
#          (repair_design, then drivers upsized within their family), then for each
#          listed path, worst first, delay cells at its pins of most setup slack, for
#          two and a half times its shortfall, each keeping the setup slack through
#          its pin at ECO_SETUP_MARGIN or more; new and resized cells legalized, the
#          wires of changed nets removed, global routing (10_1_eco.odb)
#   route  detailed routing of the changed nets among the kept wires, fill, and the
#          results as 10_eco.*
#
# ECO_FIX_FROM and ECO_FIX_TO name the database read and the one written (by
# default 9_eco and 10_eco; the global routing in between is ECO_FIX_TO with _1
# before _eco), so that the stage can run again on its own result.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set flow_dir [file dirname [info script]]
source $flow_dir/read_constraints.tcl
source $flow_dir/eco_procs.tcl
source $flow_dir/gate_liberty.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set step         $::env(ECO_STEP)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set from_db [expr {[info exists ::env(ECO_FIX_FROM)] ? $::env(ECO_FIX_FROM) : "9_eco"}]
set to_db   [expr {[info exists ::env(ECO_FIX_TO)] ? $::env(ECO_FIX_TO) : "10_eco"}]
set routed_db [regsub {_eco$} $to_db {_1_eco}]
set spef         $::env(RESULTS_DIR)/$from_db.spef

set sources [list list $from_db insert $from_db route $routed_db]
if {![dict exists $sources $step]} {
  error "top_eco_fix: unknown ECO_STEP '$step'"
}
read_db $::env(RESULTS_DIR)/[dict get $sources $step].odb
source $::env(SET_RC_TCL)
set block [ord::get_db_block]

proc report_state {label} {
  puts [format "fix: %-24s setup %8s tns %10s hold %8s hold fails %5d slew %4d cap %3d" $label \
    [sta::format_time [sta::worst_slack_cmd max] 1] \
    [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1] \
    [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Constraints of a mode on the extracted parasitics of 9_eco (read_mode of
# eco_procs.tcl reads those of 6_final)
proc read_launch_mode {sdc} {
  global spef
  set ::clock_tree_built 1
  read_sdc_signal_ports $sdc
  set_propagated_clock [all_clocks]
  puts "fix: [read_parasitics $spef] nets estimated"
}

# Input pins of the cells on a path's data part, in order: the endpoint's data pin
# last, the launching register's clock pin and the ports left out
proc path_loads {path} {
  set loads {}
  set first 1
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$first} {
      set first 0
      continue
    }
    if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
      lappend loads [get_full_name $pin]
    }
  }
  return $loads
}

# Worst setup slack through a pin, 1e9 where no constrained path passes. The paths
# come one a path group, so they are sorted by slack: unsorted, the first one through
# a flop output of the axi_clk domain was its own loop in the axi_clk group (+1,546.5
# ps) where the path to core_clk through the same pin had +21.4 ps.
proc setup_through {pin} {
  set paths [find_timing_paths -through $pin -path_delay max -sort_by_slack]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# ----------------------------------------------------------------------------
# list: the failing hold paths and their cells' input pins
# ----------------------------------------------------------------------------

if {$step eq "list"} {
  read_launch_mode $::env(ECO_LAUNCH_SDC)
  report_state "$from_db $::env(CORNERS)"
  set ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $hold_margin] {
    lappend ends [get_full_name [get_property $end endpoint]]
  }
  set ends [lsort -unique $ends]
  set out [open $::env(ECO_LAUNCH_LIST) w]
  puts $out "# Hold paths below $hold_margin ps: slack (ps) and their cells' input pins,"
  puts $out "# $::env(ECO_LAUNCH_SDC), corners $::env(CORNERS) (flow/top_eco_fix.tcl)"
  set paths 0
  foreach name $ends {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_ports $name]
    }
    set found 0
    foreach path [find_timing_paths -to $endpoint -path_delay min -group_path_count 20 \
                    -endpoint_path_count 20 -unique_paths_to_endpoint -slack_max $hold_margin] {
      set loads [path_loads $path]
      if {![llength $loads]} {
        continue
      }
      puts $out [list lappend hold_paths [list [get_property $path slack] $loads]]
      incr found
    }
    puts [format "fix: %-70s %7.1f %3d paths" $name [get_property [lindex [find_timing_paths -to $endpoint -path_delay min] 0] slack] $found]
    incr paths $found
  }
  close $out
  puts "fix: [llength $ends] endpoints, $paths paths below $hold_margin ps"
  exit
}

# ----------------------------------------------------------------------------
# insert: delay cells on the failing paths where setup has room, functional mode at SS
# ----------------------------------------------------------------------------

# The hold slacks are read at FF and SS, the setup here at SS. The kit's delay cells
# are 1.9 to 2.4 times slower at SS than at FF over the loads met here
# (flow/top_eco.tcl), so a hold shortfall is asked for two and a half times at SS.
set delay_cells {
  BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
}
set cost_scale 2.5

# One delay cell in front of load (a pin name), the smallest that gives need (ps at
# SS) with the setup slack through the pin at or above the margin, or else the
# longest that keeps it there. Returns the delay added at SS, 0 where none fits.
proc delay_at {load need} {
  global delay_cells setup_margin added
  set pin [get_pins $load]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set before [setup_through $pin]
  if {$before < $setup_margin} {
    return 0
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  insert_buffer -buffer_cell [lindex $delay_cells 0] -buffer_name eco_fix_hold_$added -load_pins $pin
  incr added
  # The new cell is found as the driver of the load's new net, since the name given
  # is not kept as it is
  set output_net [$iterm getNet]
  set name ""
  foreach other [$output_net getITerms] {
    if {[$other isOutputSignal]} {
      set name [[$other getInst] getName]
    }
  }
  # remove_buffers with an empty argument strips every buffer, the clock tree too
  if {$name eq "" || [[[$::block findInst $name] getMaster] getName] ne [lindex $delay_cells 0]} {
    error "fix: no new delay cell in front of $load"
  }
  set best {}
  foreach master $delay_cells {
    try_delay_cell [get_cells $name] $master $net $output_net
    set after [setup_through $pin]
    set delay [expr {min($before, 1e6) - min($after, 1e6)}]
    if {$after >= $setup_margin && (![llength $best] || $delay > [lindex $best 1])} {
      set best [list $master $delay $after]
    }
    if {$after >= $setup_margin && $delay >= $need} {
      break
    }
  }
  if {![llength $best]} {
    remove_buffers $name
    estimate_net [$iterm getNet]
    return 0
  }
  lassign $best master delay after
  try_delay_cell [get_cells $name] $master $net $output_net
  puts [format "fix: %s %s, %.1f ps at SS of %.1f asked, setup %.1f to %.1f" \
    $load $master $delay $need $before $after]
  return $delay
}

# A load pin on a dont_touch net or cell can take no delay cell in front of it
# (insert_buffer stops with RSZ-3017): the forwarded clock's path from the early
# flops' split buffers to tx_fclk is kept so by flow/post_cts.tcl
proc kept_load {load} {
  set iterm [sta::sta_to_db_pin [get_pins $load]]
  return [expr {[[$iterm getNet] isDoNotTouch] || [[$iterm getInst] isDoNotTouch]}]
}

# A path's shortfall at SS, less the delay already put on its pins; the pin of most
# setup room, of those that may take a cell, takes one, up to four cells a path
proc repair_path {slack loads} {
  global cost_scale hold_margin setup_margin inserted
  for {set cells 0} {$cells < 4} {incr cells} {
    set need [expr {$cost_scale * ($hold_margin - $slack)}]
    foreach load $loads {
      if {[info exists inserted($load)]} {
        set need [expr {$need - $inserted($load)}]
      }
    }
    if {$need <= 0} {
      return
    }
    set best ""
    set room $setup_margin
    foreach load $loads {
      if {[kept_load $load]} {
        continue
      }
      set through [setup_through [get_pins $load]]
      if {$through > $room} {
        set best $load
        set room $through
      }
    }
    if {$best eq ""} {
      puts [format "fix: no room on the path to %s, %.1f ps at SS short" [lindex $loads end] $need]
      return
    }
    set delay [delay_at $best $need]
    if {$delay <= 0} {
      puts [format "fix: no delay cell fits at %s, %.1f ps at SS short" $best $need]
      return
    }
    set inserted($best) [expr {([info exists inserted($best)] ? $inserted($best) : 0) + $delay}]
  }
}

# ----------------------------------------------------------------------------
# Driver upsizing for input pins still over Liberty's slew limit
# ----------------------------------------------------------------------------

# repair_design sizes and buffers on its placement estimate. Three input pins on
# the accumulator RAM's write_data[135] and [139] nets (driven by INVx4) stayed
# over the limit after it on 7_eco's extracted wires (up to 391.8 ps at SS, run
# top-eco-24). Each
# pin's driver is stepped up through the larger cells of its family and Vt, kept
# at the first size that lowers the count of slew violations, else put back.

# Input pins that report_check_types lists over the slew limit
proc slew_violators {} {
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend pins $pin
    }
  }
  return $pins
}
# Family, drive size, f suffix and Vt of a cell name; empty where not of that form
proc drive_size {name} {
  if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_([A-Z]+)$} $name -> family whole frac fast vt]} {
    return ""
  }
  set size $whole
  if {$frac ne ""} { set size "$whole.[string range $frac 1 end]" }
  return [list $family $size $fast $vt]
}
# Drivers of the violating pins upsized; returns the number kept larger
proc upsize_slew_drivers {} {
  set fixed 0
  foreach pin_name [slew_violators] {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { puts "fix: slew at $pin_name, no single driver"; continue }
    set inst [get_cells -of_objects $driver]
    set ref [get_property $inst ref_name]
    set parsed [drive_size $ref]
    if {$parsed eq ""} { puts "fix: slew at $pin_name, driver $ref not sized"; continue }
    lassign $parsed family size fast vt
    set options {}
    foreach lc [get_lib_cells "*/${family}x*_ASAP7_75t_${vt}"] {
      set lname [get_name $lc]
      set p [drive_size $lname]
      if {$p eq "" || [lindex $p 0] ne $family || [lindex $p 1] <= $size} continue
      set banned 0
      foreach pattern $::env(DONT_USE_CELLS) { if {[string match $pattern $lname]} { set banned 1 } }
      if {!$banned} { lappend options [list $lname [lindex $p 1]] }
    }
    set before [sta::max_slew_violation_count]
    set best ""
    foreach option [lsort -real -index 1 $options] {
      replace_cell $inst [lindex $option 0]
      set slew [get_property $pin slew_max]
      set count [sta::max_slew_violation_count]
      puts "fix:   $pin_name $ref -> [lindex $option 0] slew $slew violations $count"
      if {$count < $before} { set best [lindex $option 0]; break }
    }
    if {$best eq ""} { replace_cell $inst $ref; puts "fix: slew at $pin_name, no size of $ref mends it" } else { incr fixed; puts "fix: slew at $pin_name, [get_full_name $inst] $ref to $best" }
  }
  return $fixed
}

if {$step eq "insert"} {
  # Fill goes before the estimator is set up (EST-0104)
  remove_fillers
  set pins_before  [net_pin_table]
  set cells_before [cell_table]
  read_launch_mode $::env(BF_SDC)
  report_state "$from_db func slow"
  set setup_before [setup_slacks]

  # Slew on the routed wires, on the extracted parasitics of the database read, the new nets estimated
  # from placement. No setup repair: the swaps met setup without new cells, and a
  # faster path here would take hold from the shift mode, which this session does
  # not time.
  # repair_design judges on placement estimates and can change nets that meet
  # their limits on the routed wires; such a change can speed a hold path that the
  # lists, read before it, do not hold. It runs only where the extracted wires have
  # violations
  set routed_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  est::set_parasitics_src placement
  set_dont_use $::env(DONT_USE_CELLS)
  if {$routed_violations > 0} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  } else {
    puts "fix: no slew or capacitance violation on the extracted wires, no repair_design"
  }
  puts "fix: [clear_changed_wires $pins_before $cells_before] wires removed, [read_parasitics $spef] nets estimated"
  report_state "slew repair"
  puts "fix: [upsize_slew_drivers] drivers upsized"
  puts "fix: [clear_changed_wires $pins_before $cells_before] wires removed, [read_parasitics $spef] nets estimated"
  report_state "driver upsizing"
  report_check_types -max_slew -max_capacitance -violators

  # Setup on the routed wires, where ECO_FIX_SETUP_MARGIN is given: cells on failing
  # paths resized, swapped or, for buffers, removed, no buffer added, as the ECO's
  # design step does on its estimate. On the routed 7_eco of run top-eco-31 the
  # extracted wires read setup -78.6 ps at SS where that step's estimate read +16.7
  # ps (long wires behind a BUFx2 with ten loads, and nine hold buffers on
  # g_slice[5].slice_value[17]/D). Hold that this takes is not timed here; the lists
  # were read before it.
  if {[info exists ::env(ECO_FIX_SETUP_MARGIN)]} {
    repair_timing -setup -setup_margin $::env(ECO_FIX_SETUP_MARGIN) -skip_buffering -skip_gate_cloning
    puts "fix: [clear_changed_wires $pins_before $cells_before] wires removed, [read_parasitics $spef] nets estimated"
    report_state "setup repair"
  }

  # Hold, from the lists of the routed 9_eco. The slew repair's resized cells can
  # take some hold from those paths, which the lists do not see.
  set hold_paths {}
  foreach list $::env(ECO_LAUNCH_LISTS) {
    source $list
  }
  puts "fix: [llength $hold_paths] hold paths"

  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R}]
  set added 0
  foreach entry [lsort -real -index 0 $hold_paths] {
    repair_path {*}$entry
  }
  puts "fix: $added delay cells"
  puts "fix: [clear_changed_wires $pins_before $cells_before] wires removed, [read_parasitics $spef] nets estimated"
  report_state "delay cells"
  set moved [legalize_changed_cells $cells_before]
  puts "fix: [clear_changed_wires $pins_before $cells_before] wires removed, [read_parasitics $spef] nets estimated"
  report_state "legalized, $moved moved"

  # Setup given up anywhere beyond the margin
  set lost 0
  dict for {name slack} [setup_slacks] {
    if {[dict exists $setup_before $name]} {
      set before [dict get $setup_before $name]
      if {$slack < min($before, $setup_margin) - 0.5} {
        puts [format "fix: setup at %s %.1f, %.1f before" $name $slack $before]
        incr lost
      }
    }
  }
  puts "fix: $lost endpoints below the setup margin and their slack before"
  report_check_types -max_slew -max_capacitance -violators

  # Only the changed nets lose their wires (above); the others keep them
  puts "fix: [clear_changed_wires $pins_before $cells_before] wires removed"
  global_route_eco $::env(REPORTS_DIR)/congestion_fix.rpt
  orfs_write_db $::env(RESULTS_DIR)/$routed_db.odb
  exit
}

# ----------------------------------------------------------------------------
# route: the changed nets routed among the kept wires, fill, results as 10_eco.*
# ----------------------------------------------------------------------------

if {$step eq "route"} {
  # The router's report (7_eco_drc.rpt, named by detailed_route_eco) is kept as
  # 10_eco_drc.rpt, and that of 7_eco put back
  set report $::env(REPORTS_DIR)/7_eco_drc.rpt
  if {[file exists $report]} {
    file rename -force $report $report.kept
  }
  detailed_route_eco [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  if {[file exists $report]} {
    file rename -force $report $::env(REPORTS_DIR)/${to_db}_drc.rpt
  }
  if {[file exists $report.kept]} {
    file rename -force $report.kept $report
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  set results $::env(RESULTS_DIR)
  orfs_write_db $results/$to_db.odb
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $results/$to_db.def
  write_verilog $results/$to_db.v -remove_cells [find_physical_only_masters]
  file copy -force $results/6_final.sdc $results/$to_db.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/$to_db.spef
  file delete $::env(DESIGN_NAME).totCap
  exit
}
