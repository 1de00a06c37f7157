# ============================================================================
# eco_procs.tcl
# Procedures shared by the timing ECO scripts
# ============================================================================

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# Extracted parasitics for every corner, by default those of 6_final. A net without a
# wire has been changed since extraction, so its SPEF entry no longer matches its pins
# (STA-1651, not printed) and it gets a placement estimate instead. Returns the number
# of nets estimated.
proc read_parasitics {{spef ""}} {
  if {$spef eq ""} {
    set spef $::env(RESULTS_DIR)/6_final.spef
  }
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"} {
      lappend unrouted $net
    }
  }

  # The estimator crashes on a single net until it has estimated the whole block once
  if {![info exists ::block_estimated]} {
    estimate_parasitics -placement
    set ::block_estimated 1
  }

  suppress_message STA 1651
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  unsuppress_message STA 1651
  set estimated 0
  foreach net $unrouted {
    incr estimated [estimate_net $net]
  }
  return $estimated
}

# Placement estimate of one net (dbNet)
proc estimate_net {net} {
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    return 0
  }
  est::estimate_parasitic_net $sta_net
  return 1
}

# Port budgets are taken from the mean clock arrival when the SDC is read. The
# parasitics are read again afterwards, since loads set by the SDC are not seen
# until then.
proc read_mode {sdc} {
  set ::clock_tree_built 1
  read_sdc_signal_ports $sdc
  set_propagated_clock [all_clocks]
  read_parasitics
  puts "eco: port references [array get ::clock_arrival::chosen]"
  report_worst_slack -min
  report_worst_slack -max
}

# ----------------------------------------------------------------------------
# Slack queries
# ----------------------------------------------------------------------------

proc worst_slack_to {pin side} {
  set ends [find_timing_paths -to $pin -path_delay $side]
  if {![llength $ends]} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

# Worst hold slack through a cell's output and the cell's delay on that path
proc hold_through {output} {
  set ends [find_timing_paths -through $output -path_delay min]
  if {![llength $ends]} {
    return {1e9 0}
  }
  set end [lindex $ends 0]
  set previous 0
  set delay 0
  foreach point [get_property $end points] {
    set arrival [get_property $point arrival]
    if {[get_full_name [get_property $point pin]] eq [get_full_name $output]} {
      set delay [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  return [list [get_property $end slack] $delay]
}

# Setup slack of every output, register data pin and macro input, by name
proc setup_slacks {} {
  set slacks [dict create]
  foreach port [all_outputs] {
    dict set slacks [get_full_name $port] [worst_slack_to $port max]
  }
  set pins [all_registers -data_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins {*}[get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    }
  }
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack ne ""} {
      dict set slacks [get_full_name $pin] $slack
    }
  }
  return $slacks
}

# Budget file read by the later sessions, one setup_left entry a pin, and the nets
# whose wires are kept until the last session
proc write_setup_budget {path slacks {kept {}}} {
  set budget [open $path w]
  dict for {name slack} $slacks {
    puts $budget [list set setup_left($name) $slack]
  }
  puts $budget [list set kept_wires $kept]
  close $budget
}

# Endpoints below their hold margin, read out before the first change. Ports are
# left out, since delay cells ahead of a port buffer also move the port's other mode.
proc hold_endpoints {margin} {
  set names {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $margin] {
    set name [get_full_name [get_property $end endpoint]]
    if {![llength [get_ports -quiet $name]]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------

# Input pin of an instance (dbITerm)
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# Delay cells in front of load, a dbITerm, for the hold of endpoint: the shortest that
# meets the hold margin, or else the longest whose setup cost stays within room. The
# setup lost in this session is counted cost_scale times, for a session whose corner is
# faster than the budget's. Returns the room left.
proc repair_endpoint {endpoint load room {cost_scale 1.0}} {
  global delay_cells delay_prefix added hold_margin
  set hold [worst_slack_to $endpoint min]
  set setup [worst_slack_to $endpoint max]
  set left $room
  for {set stage 0} {$stage < 4 && $hold < $hold_margin} {incr stage} {
    set load_cell [$load getInst]
    set driver_net [$load getNet]
    if {[$driver_net getWire] ne "NULL"} {
      dict set ::kept_wires [$driver_net getName] 1
    }
    insert_buffer -buffer_cell [lindex $delay_cells 0] -buffer_name ${delay_prefix}_$added \
      -load_pins [get_pins [$load_cell getName]/[[$load getMTerm] getName]]
    incr added
    set new_net [$load getNet]
    foreach iterm [$new_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set new_cell [$iterm getInst]
      }
    }
    set cell [get_cells [$new_cell getName]]
    set best {}
    foreach master $delay_cells {
      try_delay_cell $cell $master $driver_net $new_net
      set new_hold [worst_slack_to $endpoint min]
      set new_left [expr {$room - $cost_scale * ($setup - [worst_slack_to $endpoint max])}]
      if {$new_left >= 0 && (![llength $best] || $new_hold > [lindex $best 1])} {
        set best [list $master $new_hold $new_left]
      }
      if {$new_left >= 0 && $new_hold >= $hold_margin} {
        break
      }
    }
    if {![llength $best]} {
      remove_buffers [$new_cell getName]
      if {[[$load getNet] getWire] eq "NULL"} {
        estimate_net [$load getNet]
      }
      puts "eco: [get_full_name $endpoint] stage $stage no room, hold $hold"
      break
    }
    lassign $best master hold left
    try_delay_cell $cell $master $driver_net $new_net
    lappend ::delay_chain([get_full_name $endpoint]) [$new_cell getName]
    puts "eco: [get_full_name $endpoint] stage $stage $master hold $hold setup room $left"
    set load [input_of $new_cell]
  }
  return $left
}

# A new master drops the estimates of the nets on the cell's pins, which then time as
# bare pins: a delay cell's setup cost read 85 ps in place of 131. Both nets are
# estimated again before the next timing query, except a routed one, which keeps its
# extracted parasitics.
proc try_delay_cell {cell master input_net output_net} {
  replace_cell $cell $master
  foreach net [list $input_net $output_net] {
    if {[$net getWire] eq "NULL"} {
      estimate_net $net
    }
  }
}

# Setup lost at every endpoint since start (a dict of slacks), times cost_scale, is
# charged to its budget in setup_left once the parasitics have been read again. In
# the repair itself a routed net that gave a load pin to a delay cell times with only
# part of its extracted capacitance (4.1 fF of 13.1 on u_drain_queue.load_data[10]),
# and an endpoint also loses setup to the delay cells of others on a shared net. An
# endpoint over its budget steps its outermost delay cell down by one, or takes it
# out, for up to six rounds. Returns the endpoints still over.
proc settle_budget {start cost_scale} {
  global setup_left setup_margin delay_chain delay_cells
  set block [ord::get_db_block]
  array set budget [array get setup_left]
  for {set round 1} {$round <= 6} {incr round} {
    set over {}
    dict for {name slack} [setup_slacks] {
      if {![dict exists $start $name] || ![info exists budget($name)]} {
        continue
      }
      set left [expr {$budget($name) - $cost_scale * ([dict get $start $name] - $slack)}]
      set setup_left($name) $left
      if {$left < min($budget($name), $setup_margin) - 0.5} {
        lappend over $name
      }
    }
    set changed 0
    foreach name $over {
      if {![info exists delay_chain($name)] || ![llength $delay_chain($name)]} {
        continue
      }
      set cell [$block findInst [lindex $delay_chain($name) end]]
      set nets {}
      foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
      set index [lsearch $delay_cells [[$cell getMaster] getName]]
      puts [format "eco: %s %.1f over, %s %s" $name \
        [expr {min($budget($name), $setup_margin) - $setup_left($name)}] [$cell getName] \
        [expr {$index > 0 ? "to [lindex $delay_cells [expr {$index - 1}]]" : "out"}]]
      if {$index > 0} {
        replace_cell [get_cells [$cell getName]] [lindex $delay_cells [expr {$index - 1}]]
      } else {
        remove_buffers [$cell getName]
        set delay_chain($name) [lrange $delay_chain($name) 0 end-1]
      }
      foreach net_name $nets {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getWire] eq "NULL"} {
          estimate_net $net
        }
      }
      incr changed
    }
    puts "eco: budget round $round, [llength $over] endpoints over, $changed delay cells changed"
    if {!$changed} {
      break
    }
  }
  return $over
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Pins of a net, as instance and terminal names
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}

proc net_pin_table {} {
  set table [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set table [$net getName] [net_pins $net]
  }
  return $table
}

# Place and master of every cell
proc cell_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $table
}

# Wires of every net whose pins changed, or whose cells are new, resized or moved, so
# that the net is estimated and routed again. A net in kept only gave a load pin to a
# delay cell, which stands at the old pin, so it keeps its wire and extracted
# parasitics until the last session. An estimate in its place cost other endpoints
# on such nets up to 32 ps of setup (u_packetizer.next_word[13]). Returns the number
# of wires removed.
proc clear_changed_wires {pins_before cells_before {kept {}}} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getWire] eq "NULL" || [dict exists $kept $name]} {
      continue
    }
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [list [$inst getLocation] [[$inst getMaster] getName]]
      if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne $cell} {
        set changed 1
      }
    }
    if {$changed} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# Only new and resized cells move. Returns the number of cells moved.
proc legalize_changed_cells {cells_before} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set kept {}
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    } else {
      lappend free [list $inst [$inst getLocation]]
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved 0
  foreach entry $free {
    lassign $entry inst location
    incr moved [expr {[$inst getLocation] ne $location}]
  }
  return $moved
}

# ----------------------------------------------------------------------------
# Routing and results
# ----------------------------------------------------------------------------

# The database holds detailed routes only, which the incremental global router cannot
# take up (GRT-0703). A plain global route leaves every routed net as it is and
# guides the rest.
proc global_route_eco {congestion_report} {
  source_env_var_if_exists FASTROUTE_TCL
  source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $congestion_report
}

# A pin whose access is taken by wires kept from the first routing stops the router
# (DRT-1231). The nets on that cell and on its neighbours then lose their wires, get
# guides again, and the routing starts over, up to three times.
proc detailed_route_eco {route_log} {
  set block [ord::get_db_block]
  set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      break
    }
    set pin ""
    if {[file exists $route_log]} {
      set handle [open $route_log]
      set text [read $handle]
      close $handle
      foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set pin $name
      }
    }
    set stuck [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$attempt > 3 || $pin eq "" || $stuck eq "NULL"} {
      error "eco: detailed routing failed ($message)"
    }
    set reach [ord::microns_to_dbu 2.0]
    set box [$stuck getBBox]
    set cleared 0
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach
          || [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    puts "eco: $pin has no access point, $cleared nets around it routed again (attempt $attempt)"
    global_route_eco $::env(REPORTS_DIR)/congestion_eco_$attempt.rpt
  }
}

# 7_eco.odb, .def, .v, .sdc and .spef beside 6_final
proc write_eco_results {} {
  orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $::env(RESULTS_DIR)/7_eco.def
  write_verilog $::env(RESULTS_DIR)/7_eco.v -remove_cells [find_physical_only_masters]
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/7_eco.sdc

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/7_eco.spef
  file delete $::env(DESIGN_NAME).totCap
}
