# ============================================================================
# top_eco.tcl
# Timing ECO of the routed top
# ============================================================================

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

# tx_fclk is generated in the functional mode, and its latency mixes the corners when
# several are loaded, so the functional steps load one corner each
if {$step in {design hold} && [llength $::env(CORNERS)] != 1} {
  error "top_eco: step $step times one corner, not '$::env(CORNERS)'"
}

set sources {design 6_final hold 7_1_eco shift 7_2_eco route 7_3_eco}
if {$step eq "check"} {
  read_db $::env(ECO_CHECK_ODB)
} else {
  read_db $::env(RESULTS_DIR)/[dict get $sources $step].odb
}
source $::env(SET_RC_TCL)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Reports and repairs
# ----------------------------------------------------------------------------

proc report_state {label} {
  puts [format "eco: %-26s setup %8s tns %10s hold %8s hold fails %5d slew %4d cap %3d" $label \
    [sta::format_time [sta::worst_slack_cmd max] 1] \
    [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1] \
    [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Changed nets unrouted, parasitics read again
proc refresh {label} {
  global pins_before cells_before kept_wires
  set cleared [clear_changed_wires $pins_before $cells_before $kept_wires]
  set estimated [read_parasitics]
  puts "eco: $label, $cleared wires removed, $estimated nets estimated"
  report_state $label
}

# Delay cells at each endpoint below the hold margin, within its setup budget
proc repair_hold {cost_scale} {
  global hold_margin setup_margin setup_left
  set failing [hold_endpoints $hold_margin]
  puts "eco: [llength $failing] hold endpoints below the margin"
  foreach name $failing {
    if {![info exists setup_left($name)]} {
      puts "eco: $name has no functional budget, left as it is"
      continue
    }
    set pin [get_pins $name]
    repair_endpoint $pin [sta::sta_to_db_pin $pin] [expr {$setup_left($name) - $setup_margin}] $cost_scale
  }
}

proc allow_delay_cells {} {
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
}

# Parasitics and constraints of a step, the budget that the steps before it left
# (none for the first), and the pins and cells against which its changes are found
proc start_step {sdc label with_budget} {
  global pins_before cells_before
  read_parasitics
  read_mode $sdc
  report_state $label
  if {$with_budget} {
    uplevel #0 [list source $::env(ECO_BUDGET)]
  }
  set pins_before  [net_pin_table]
  set cells_before [cell_table]
}

# One round of hold repair: delay cells within the budget, legalized, then setup given
# back wherever legalization took more than the budget. A delay cell stepped down
# to BUFx2 is wider than HB1xp67, so the cells are legalized once more: run
# top-eco-21 left two overlaps at u_formatter.shifted[26] and stopped after routing.
proc hold_round {label cost_scale} {
  global cells_before
  allow_delay_cells
  set start [setup_slacks]
  repair_hold $cost_scale
  refresh $label
  set moved [legalize_changed_cells $cells_before]
  refresh "legalized, $moved cells moved"
  settle_budget $start $cost_scale
  refresh "setup budget kept"
  set moved [legalize_changed_cells $cells_before]
  refresh "legalized again, $moved cells moved"
}

set delay_cells {
  BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
}
set delay_prefix eco_${step}_hold
set added        0
set kept_wires   [dict create]

# ----------------------------------------------------------------------------
# Slew, capacitance and hold at SS, functional mode
# ----------------------------------------------------------------------------

if {$step eq "design"} {
  # Fill goes before the estimator is set up, since any later change to the block
  # stops the next repair with EST-0104
  remove_fillers

  # Long clock leaves
  # A leaf net of a clock (register clock pins alone) whose farthest pin lies more
  # than ECO_CLOCK_LEAF_SPAN um from its driver gets a BUFx12 at its pins' centre.
  # In run top-eco-21 the axi_clk leaf from wire4994 (BUFx12f) reached the two
  # u_axi_reset_sync flops 95.8 um away and gave them 66.8 ps of clock slew at TT
  # against 60 ps; the longest leaf that the tree builder made spans 36.9 um. The
  # netlist is changed before the estimator is set up (EST-0104), so the leaves'
  # buffers are legalized here and their nets estimated by the first read.
  set leaf_cells_before [cell_table]
  set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
  set span [ord::microns_to_dbu $::env(ECO_CLOCK_LEAF_SPAN)]
  set leaves 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend loads $iterm
      } else {
        set loads {}
        break
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far 0
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
      incr sum_x $x
      incr sum_y $y
    }
    if {$far <= $span} {
      continue
    }
    set buffer [odb::dbInst_create $block $leaf_master "eco_clock_leaf_$leaves"]
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block "eco_clock_leaf_${leaves}_net"]
    $leaf setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $leaf
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    puts [format "eco: clock leaf %s spans %.1f um, %d pins behind %s" [$net getName] \
      [ord::dbu_to_microns $far] [llength $loads] [$buffer getName]]
    incr leaves
  }
  puts "eco: $leaves long clock leaves buffered, [legalize_changed_cells $leaf_cells_before] cells moved"

  start_step $::env(BF_SDC) 6_final 0
  set setup_before [setup_slacks]

  # Slew and capacitance
  est::set_parasitics_src placement
  set_dont_use $::env(DONT_USE_CELLS)
  set margin $::env(ECO_SLEW_MARGIN)
  repair_design -slew_margin $margin -cap_margin $margin
  refresh "slew repair"

  # Long routed wires
  # The nets left over the limit carry up to four times the wire capacitance per
  # micron of the estimate (29 fF on 40 um between the accumulator RAM columns in run
  # top-route-13), so the repair takes them for short nets. It runs once more with
  # the estimate's signal wire RC tripled.
  set scene      [lindex [sta::scenes] 0]
  set per_micron [sta::distance_ui_sta 1.0]
  set resistance  [sta::resistance_sta_ui [expr {[est::wire_signal_resistance $scene] * $per_micron}]]
  set capacitance [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance $scene] * $per_micron}]]
  set_wire_rc -signal -resistance [expr {3 * $resistance}] -capacitance [expr {3 * $capacitance}]
  repair_design -slew_margin $margin -cap_margin $margin
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  refresh "slew repair, long wires"
  report_check_types -max_slew -max_capacitance -violators

  # Setup at SS
  # Run top-eco-21's routed top missed setup by up to 10.9 ps at four
  # u_beam_path.front_profile endpoints, on paths from u_lane_0/row_valid through two
  # HB4xp67 hold cells (145 and 105 ps). Cells on failing paths are resized, swapped
  # or, for buffers, removed; no buffer is added. Hold that this gives up is repaired
  # by the hold rounds below and in the next steps, within the setup budget.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_REPAIR_MARGIN) \
    -skip_buffering -skip_gate_cloning
  refresh "setup repair"

  # Slew repair against the slack before it
  set lost 0
  dict for {name slack} [setup_slacks] {
    if {[dict exists $setup_before $name]} {
      set before [dict get $setup_before $name]
      if {$slack < min($before, $setup_margin) - 0.5} {
        puts [format "eco: setup at %s %.1f, %.1f before" $name $slack $before]
        incr lost
      }
    }
  }
  puts "eco: $lost endpoints below the setup margin and their slack before"

  # Functional hold
  array set setup_left [setup_slacks]
  hold_round "hold repair at SS" 1.0

  write_setup_budget $::env(ECO_BUDGET) [setup_slacks] $kept_wires
  orfs_write_db $::env(RESULTS_DIR)/7_1_eco.odb
  exit
}

# ----------------------------------------------------------------------------
# Hold at FF, functional mode
# ----------------------------------------------------------------------------

# The budget is setup at SS. The kit's delay cells and buffers are 1.9 to 2.4 times
# slower at SS than at FF over the loads met here, so the setup lost in this session
# is counted two and a half times.
if {$step eq "hold"} {
  start_step $::env(BF_SDC) 7_1_eco 1

  # Capacitance and slew
  est::set_parasitics_src placement
  set_dont_use $::env(DONT_USE_CELLS)
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    report_check_types -max_slew -max_capacitance -violators
    set margin $::env(ECO_SLEW_MARGIN)
    repair_design -slew_margin $margin -cap_margin $margin
    refresh "slew repair at FF"
  }

  # Functional hold
  hold_round "hold repair at FF" 2.5

  write_setup_budget $::env(ECO_BUDGET) [array get setup_left] $kept_wires
  orfs_write_db $::env(RESULTS_DIR)/7_2_eco.odb
  exit
}

# ----------------------------------------------------------------------------
# Shift-mode hold, then global routing
# ----------------------------------------------------------------------------

# No clock is generated in this mode, so both corners are loaded. The delay cells sit
# right at each endpoint's pin, so the setup they cost in shift mode is what they
# cost in the functional mode.
if {$step eq "shift"} {
  start_step $::env(BF_SHIFT_SDC) 7_2_eco 1

  # Shift hold
  est::set_parasitics_src placement
  hold_round "shift hold repair" 1.0

  # Global routing of every net
  # Run top-eco-21 kept the wires of the 6_final nets that the ECO left unchanged
  # and routed only the 4,616 others: detailed routing stalled at 697 violations from
  # its fourth pass to its twelfth, 383 of them M1 and M2 spacing between the
  # clock nets (kept, with their CTS non-default rules) and the VDD and VSS rails at
  # the register tree's and the gated clocks' buffers. The routing of 6_final from
  # its own global routing had come down from 941 to 7 in its third pass and to 0.
  # Whether the kept wires or the new cells beside those buffers stall the router was
  # not separated; the ECO's placement is now routed whole, as the flow routes it.
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "eco: $unrouted nets to route"
  global_route_eco $::env(REPORTS_DIR)/congestion_eco.rpt
  orfs_write_db $::env(RESULTS_DIR)/7_3_eco.odb
  exit
}

# ----------------------------------------------------------------------------
# Detailed routing and results
# ----------------------------------------------------------------------------

if {$step eq "route"} {
  detailed_route_eco [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_eco_results
  exit
}

# ----------------------------------------------------------------------------
# Timing of a database, nothing changed
# ----------------------------------------------------------------------------

if {$step eq "check"} {
  set spef [expr {[info exists ::env(ECO_CHECK_SPEF)] ? $::env(ECO_CHECK_SPEF) : ""}]
  read_parasitics $spef
  set ::clock_tree_built 1
  read_sdc_signal_ports $::env(ECO_CHECK_SDC)
  set_propagated_clock [all_clocks]
  puts "eco: [read_parasitics $spef] nets estimated"
  report_state "[file rootname [file tail $::env(ECO_CHECK_ODB)]] $::env(CORNERS)"
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay min -group_path_count 5 -format end -digits 1
  report_checks -path_delay max -group_path_count 5 -format end -digits 1
  exit
}

error "top_eco: unknown ECO_STEP '$step'"
