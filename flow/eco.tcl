# ============================================================================
# eco.tcl
# Timing ECO of the routed lane
# ============================================================================

# ECO_STEP selects the session:
#   budget  functional slacks of 6_final.odb at the ports the repair moves,
#           written to ECO_BUDGET. Nothing is changed.
#   repair  shift-mode hold repair of 6_final.odb within that budget, routed and
#           written to 7_eco.*
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set flow_dir [file dirname [info script]]
source [file join $flow_dir read_constraints.tcl]
source [file join $flow_dir eco_procs.tcl]

set step         $::env(ECO_STEP)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The clock gates' Liberty as sign-off reads it (flow/gate_liberty.tcl). With the
# kit's own, the clock reached only 1,811 of the lane's 6,982 registers in shift mode,
# the port reference was taken among the ungated ones (mean arrival 235 ps at SS
# instead of 386 ps) and the scan hops behind the row gates went untimed.
source [file join $flow_dir gate_liberty.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Latency-balancing delay buffers of the core_clk tree
# ----------------------------------------------------------------------------

# The tree builder balances the latency of the subtrees behind the clock gates
# against the ungated register tree with chains of delay buffers (delaybuf_*, six
# on core_clk in run lane-eco-33). Routed, the subtrees behind them came out the
# latest of the lane: at SS, without derating, the output bins' gate at 255.4 ps
# and four coefficient gates at 252.5 to 253.0 ps, against 247.3 ps for the shadow
# gate that has none and 240.8 ps for the ungated tree, where the plan gives the
# lane 250 ps (ECO_CLOCK_INSERTION) from its core_clk pin. While the latest core_clk
# register lies above that share, the delay buffer nearest to it on its clock path
# goes, its loads on the buffer's input net. The budget step chooses the buffers
# on the extracted parasitics of 6_final and lists them; the repair step removes
# the same ones before its estimator is set up. Each merged net loses its wire, so
# that it is estimated and routed again.

# Clock pin (an STA pin) driver chain back to the core_clk port: the first delay
# buffer met
proc delay_buffer_behind {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco: no database pin for [get_full_name $pin]"
  }
  for {set depth 0} {$depth < 30} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match delaybuf_* [$driver getName]]} {
      return [$driver getName]
    }
    # A buffer passes the clock on A, a clock gate on CLK
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  error "eco: no end to the clock path of [get_full_name $pin]"
}

# Latest core_clk register clock pin, nominal, at the slowest corner loaded
proc latest_core_sink {} {
  set latest {-1 ""}
  foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > [lindex $latest 0]} {
      set latest [list $arrival $pin]
    }
  }
  if {[lindex $latest 1] eq ""} {
    error "eco: core_clk reaches no register"
  }
  return $latest
}

# One delay buffer out, its loads on its input net, which loses its wire
proc bypass_delay_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no delay buffer $name"
  }
  set nets [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]]
  remove_buffers $name
  if {[$block findInst $name] ne "NULL"} {
    error "eco: $name was not removed"
  }
  set merged 0
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr merged
    }
  }
  if {$merged != 1} {
    error "eco: $merged nets left around $name"
  }
}

# Fill goes before the estimator is set up, since any later change to the block stops
# the next repair with EST-0104
if {$step eq "repair"} {
  remove_fillers

  # Delay buffers and drivers of slow routed nets, as the budget step listed them
  source $::env(ECO_BUDGET)
  foreach name $delay_bypass {
    bypass_delay_buffer $name
    puts "eco: delay buffer $name removed"
  }
  foreach entry $slow_drivers {
    lassign $entry cell_name next
    set cell [get_cells -quiet $cell_name]
    if {[llength $cell] != 1} {
      error "eco: no single cell $cell_name to resize"
    }
    replace_cell $cell [lindex [get_lib_cells $next] 0]
    puts "eco: $cell_name resized to $next"
  }
}
source $::env(SET_RC_TCL)

# One set of extracted parasitics for both corners, since the kit has one rule deck
# (read_parasitics, flow/eco_procs.tcl); nets changed by the repair are estimated
read_parasitics

# ----------------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------------

if {$step eq "budget"} {
  read_mode $::env(BF_SDC)
  set budget [open $::env(ECO_BUDGET) w]

  # Delay buffers off the latest core_clk path, judged without derating as the
  # share is; the mode is read again after them, for its derating and port
  # references, and the merged nets are estimated
  set insertion_share $::env(ECO_CLOCK_INSERTION)
  set delay_bypass {}
  unset_timing_derate
  while {1} {
    lassign [latest_core_sink] latest sink
    set buffer [delay_buffer_behind $sink]
    puts [format "eco: latest core_clk register %s at %.2f ps, delay buffer behind it: %s" \
      [get_full_name $sink] $latest [expr {$buffer eq "" ? "none" : $buffer}]]
    if {$latest <= $insertion_share || $buffer eq ""} {
      break
    }
    bypass_delay_buffer $buffer
    lappend delay_bypass $buffer
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] eq "CLOCK" && [$net getWire] eq "NULL"} {
        estimate_net $net
      }
    }
  }
  puts $budget [list set delay_bypass $delay_bypass]
  puts "eco: [llength $delay_bypass] delay buffers to remove: $delay_bypass"
  read_mode $::env(BF_SDC)

  # Setup left at each output and register data pin, which the shift repair may spend
  foreach port [all_outputs] {
    puts $budget [list set setup_left([get_full_name $port]) [worst_slack_to $port max]]
  }
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack ne ""} {
      puts $budget [list set setup_left([get_full_name $pin]) $slack]
    }
  }

  # Hold buffers to remove from failing setup paths. A buffer goes only if every
  # path through it keeps its hold margin at the fast corner. Path ends do not
  # outlive the next search, so each is read out first.
  set failing {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -slack_max $setup_margin] {
    set previous ""
    set buffers {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set cell [get_cells -of_objects $pin]
      if {$previous ne "" && [sta::pin_direction $pin] eq "output"
          && [string match HB* [get_property $cell ref_name]]} {
        lappend buffers [list [expr {$arrival - $previous}] [get_full_name $cell]]
      }
      set previous $arrival
    }
    lappend failing [list [get_full_name [get_property $end endpoint]] [get_property $end slack] $buffers]
  }

  set removed {}
  foreach end $failing {
    lassign $end endpoint slack buffers
    foreach buffer [lsort -real -decreasing -index 0 $buffers] {
      if {$slack >= $setup_margin} {
        break
      }
      lassign $buffer delay name
      if {$name in $removed} {
        set slack [expr {$slack + $delay}]
        continue
      }
      set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      lassign [hold_through $output] hold fast_delay
      puts "eco: $endpoint setup $slack, $name $delay ps, hold $hold less $fast_delay"
      if {$hold - $fast_delay >= $hold_margin} {
        lappend removed $name
        set slack [expr {$slack + $delay}]
      }
    }
  }
  # Drivers of slow routed nets
  # The slew repair of the repair step reads placement estimates, which run short
  # of the routed nets: run lane-eco-23 left the SE pins of u_capture.rise_frame
  # and fall_frame at 329.5 ps at SS (Liberty's limit is 320 ps), where the
  # placement estimate of their net (a BUFx5 with 65 scan enable loads, 84 fF
  # routed) read 265.6 ps at 4_cts, inside the 10% margin, and a second repair with
  # the estimate's wire RC tripled found nothing either (a trial of this run). Each
  # net whose routed slew, on the extracted parasitics read here, exceeds the limit
  # less the margin at any load has its buffer or inverter driver listed with the
  # smallest larger drive strength that meets the target on the same wires (or the
  # largest tried), which the repair step puts in before its estimator is set up (a
  # later change to the netlist stops its repair with EST-0104).
  set slew_limit 320.0
  set slew_target [expr {$slew_limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  set drive_steps {
    BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24
    INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13
  }
  set slow_nets [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_target} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $slow_nets $name] || [lindex [dict get $slow_nets $name] 0] < $slew} {
      dict set slow_nets $name [list $slew $net]
    }
  }
  set slow_drivers {}
  dict for {name entry} $slow_nets {
    lassign $entry worst net
    set driver_pin [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver_pin] != 1} {
      puts [format "eco: %s at %.1f ps has no single cell driver, left as it is" $name $worst]
      continue
    }
    set cell [get_cells -of_objects $driver_pin]
    set master [get_property $cell ref_name]
    set cell_name [get_full_name $cell]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    # The next drive strengths in turn, up to the first whose loads meet the target
    set next ""
    set reached $worst
    if {[regexp {^((?:BUF|INV)x[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> size suffix]} {
      set family [string range $size 0 2]
      set index [lsearch -exact $drive_steps $size]
      while {$index >= 0 && $index + 1 < [llength $drive_steps] && $reached > $slew_target} {
        incr index
        set step_size [lindex $drive_steps $index]
        if {![string match ${family}* $step_size]
            || [[ord::get_db] findMaster $step_size$suffix] eq "NULL"} {
          break
        }
        set next $step_size$suffix
        replace_cell $cell [lindex [get_lib_cells $next] 0]
        set reached 0.0
        foreach load $loads {
          set reached [expr {max($reached, [get_property $load slew_max])}]
        }
      }
      replace_cell $cell [lindex [get_lib_cells $master] 0]
    }
    if {$next eq ""} {
      puts [format "eco: %s at %.1f ps, driver %s (%s) left as it is" $name $worst $cell_name $master]
      continue
    }
    puts [format "eco: %s at %.1f ps, driver %s to go from %s to %s (%.1f ps on the routed wires)" \
      $name $worst $cell_name $master $next $reached]
    lappend slow_drivers [list $cell_name $next]
  }
  puts $budget [list set slow_drivers $slow_drivers]

  puts $budget [list set removed_buffers $removed]
  close $budget
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

source $::env(ECO_BUDGET)
read_mode $::env(BF_SHIFT_SDC)

set block [ord::get_db_block]

# Pins of every net and places of every cell, to find what the repair touched
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [$inst getLocation]
}
# A resized driver counts as new, so it is legalized and its nets are routed again
foreach entry $slow_drivers {
  dict unset cells_before [lindex $entry 0]
}

set_dont_use $::env(DONT_USE_CELLS)

# Slew and capacitance
# Run lane-eco-20 left two pins at 323.1 and 320.6 ps against the 320 ps limit at
# SS, both loads of u_reader.read_select[105] (an SDFHx1 with eight loads over
# 53 um): the flow's repairs had met the limit on placement estimates, and the
# routed net is slower. They are repaired here on the extracted parasitics, with a
# margin; the new nets are estimated from placement.
est::set_parasitics_src placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)


unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]

# Hold buffers off the failing functional setup paths (cfg_wdata, rx_data)
foreach name $removed_buffers {
  remove_buffers $name
}

# Shift hold
# A delay cell at a hold endpoint also slows the functional paths to it.
# Shift-mode repair_timing put 800 ps of delay cells into the u_fft to u_output
# datapath, whose flops are timed in shift only once their clock gate passes the
# clock. Each endpoint therefore gets cells of its own, right at its pin: the
# shortest that meets the hold margin, or else the longest that its functional
# setup margin allows.
set delay_cells {
  BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
}
set delay_prefix eco_hold
set added 0
set kept_wires [dict create]

# Endpoints are read out before the first change
set failing {}
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $hold_margin] {
  lappend failing [get_full_name [get_property $end endpoint]]
}
puts "eco: [llength $failing] hold endpoints below the margin"

# Functional outputs are left as they are. Delay cells ahead of their port buffers
# met the shift hold of none of them within the functional setup margin, and a check
# with placement estimates on the new nets found functional setup at SS up to 41 ps
# short at row_data where this session had left 10 ps. The scan outputs keep their
# cells ahead of the port buffer: in the functional mode they have the scan bound
# of constraints/bf_lane.func.sdc (about 2.9 ns left on scan_out 2 to 4), and a
# chain that ends on a flop of the link's first clock branch misses their shift
# hold otherwise (-38.7 ps at SS on scan_out[3]).
foreach name [lsort -unique $failing] {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    if {![string match {scan_out\[*} $name] || ![info exists setup_left($name)]} {
      continue
    }
    set port_buffer {}
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set port_buffer [$iterm getInst]
      }
    }
    if {$port_buffer eq {}} {
      error "eco: no cell drives $name"
    }
    # flow/post_cts.tcl keeps the port paths of early clock sinks from repair, for
    # the output link's forwarded clock; a chain that ends on a capture flop gets
    # that keep too, which has no purpose on a scan output. The port buffer and its
    # input net are released for the delay cells and kept again after them.
    set load [input_of $port_buffer]
    set kept_net [[$load getNet] isDoNotTouch]
    set kept_buffer [$port_buffer isDoNotTouch]
    [$load getNet] setDoNotTouch 0
    $port_buffer setDoNotTouch 0
    repair_endpoint $port $load [expr {$setup_left($name) - $setup_margin}]
    [$load getNet] setDoNotTouch $kept_net
    $port_buffer setDoNotTouch $kept_buffer
    continue
  }
  if {![info exists setup_left($name)]} {
    puts "eco: $name has no functional budget, left as it is"
    continue
  }
  set pin [get_pins $name]
  repair_endpoint $pin [sta::sta_to_db_pin $pin] [expr {$setup_left($name) - $setup_margin}]
}

report_worst_slack -min
report_worst_slack -max

# ----------------------------------------------------------------------------
# Legalize and route
# ----------------------------------------------------------------------------

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Only the new cells move
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routes of every net whose pins changed or moved are made again
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $cells_before [$inst getName]]
        || [dict get $cells_before [$inst getName]] ne [$inst getLocation]} {
      set changed 1
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted $changed
}
puts "eco: $rerouted nets to route again"

# The database holds detailed routes only, which the incremental global router cannot
# take up (GRT-0703). A plain global route leaves every routed net as it is and
# guides the rest (global_route_eco and detailed_route_eco, flow/eco_procs.tcl).
global_route_eco $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route_eco [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_eco_results
