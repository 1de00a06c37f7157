# ============================================================================
# top_eco_clock.tcl
# Clock gates cloned, long clock leaves split and slow drivers on the routed top
# ============================================================================

# Reads ECO_CLOCK_FROM (odb and extracted SPEF) and writes ECO_CLOCK_TO (odb, and
# the SPEF without the nets that lost their wires, which the repair steps of
# flow/top_eco_fix.tcl then estimate from placement). ECO_CLOCK_PART is gates (the
# accumulator slices' clock gates cloned, flow/gate_clones.tcl, functional mode at
# SS and FF), clock (the clock tree, at TT) or slew (drivers of signal pins over
# their slew limit, at SS).

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set flow_dir [file dirname [info script]]
source $flow_dir/read_constraints.tcl
source $flow_dir/eco_procs.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
read_db $results/$::env(ECO_CLOCK_FROM).odb
source $::env(SET_RC_TCL)
set block [ord::get_db_block]

# Fill goes before the estimator is set up (EST-0104)
remove_fillers
set pins_before  [net_pin_table]
set cells_before [cell_table]
set ::clock_tree_built 1
read_sdc_signal_ports $::env(BF_SDC)
set_propagated_clock [all_clocks]
if {$::env(ECO_CLOCK_PART) eq "gates"} {
  # The gates are cloned on the extracted parasitics alone: the estimator is not set
  # up until the old gates and their nets are deleted (EST-0104)
  source $flow_dir/gate_clones.tcl
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/$::env(ECO_CLOCK_FROM).spef
  }
  puts "gates: [clone_gates $block $::env(ECO_GATE_PATTERN)] copies"
  puts "gates: [legalize_changed_cells $cells_before] cells legalized"
  puts "gates: [clear_changed_wires $pins_before $cells_before] wires removed"
}
puts "clock: [read_parasitics $results/$::env(ECO_CLOCK_FROM).spef] nets estimated"

# A register's, clock gate's or macro's clock pin
proc clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

# Loads of a leaf cut in two across the longer side of their box, at the median,
# until each group spans at most span (dbu, half perimeter) and holds at most 16
proc clock_groups {loads span} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($width + $height <= $span && [llength $loads] <= 16) || [llength $loads] < 2} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed {}
  foreach load $loads {
    lappend keyed [list $load [lindex [$load getAvgXY] $axis]]
  }
  set sorted {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend sorted [lindex $entry 0]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [clock_groups [lrange $sorted $half end] $span]]
}

# ----------------------------------------------------------------------------
# Slew drivers
# ----------------------------------------------------------------------------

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

# The repair's driver upsizing (flow/top_eco_fix.tcl) stays within a cell's threshold
# voltage, and left _30902_/B at 325.8 ps against 320 ps at SS on 12_eco behind an
# OAI22x1_ASAP7_75t_R, which has no larger size (run top-repair-31). Such a driver
# takes the next lower threshold voltage of the same cell, whose abstract is the
# same, and keeps the first that lowers the count of violations.
proc lower_threshold_drivers {} {
  set fixed 0
  foreach pin_name [slew_violators] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] \
      -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "slew: $pin_name has no single driver"
      continue
    }
    set inst [get_cells -of_objects $driver]
    set ref [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $ref -> stem vt]} {
      puts "slew: $pin_name, driver $ref not swapped"
      continue
    }
    set before [sta::max_slew_violation_count]
    set kept ""
    foreach lower [lrange {R L SL} [expr {[lsearch {R L SL} $vt] + 1}] end] {
      replace_cell $inst $stem$lower
      set count [sta::max_slew_violation_count]
      puts "slew:   $pin_name $ref -> $stem$lower, [get_property [get_pins $pin_name] slew_max] ps, $count violations"
      if {$count < $before} {
        set kept $stem$lower
        break
      }
    }
    if {$kept eq ""} {
      replace_cell $inst $ref
      puts "slew: $pin_name, no threshold of $ref mends it"
    } else {
      puts "slew: $pin_name, [get_full_name $inst] $ref to $kept"
      incr fixed
    }
  }
  return $fixed
}

if {$::env(ECO_CLOCK_PART) eq "gates"} {
  # Functional mode at SS and FF: hold cells on the slice registers' setup paths
  # taken out where hold keeps its margin, then clock steps in front of the copies
  # whose registers still miss setup, up to ECO_GATE_CAP ps
  set legal_before [cell_table]
  report_worst_slack -max
  report_worst_slack -min
  puts "gates: [unbuffer_setup $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_GATE_GUARD)] hold cells taken out"
  puts "gates: [skew_clones $::env(ECO_SETUP_MARGIN) $::env(ECO_GATE_CAP) BUFx2_ASAP7_75t_SL] clock steps"
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
} elseif {$::env(ECO_CLOCK_PART) eq "slew"} {
  set legal_before $cells_before
  puts "slew: [lower_threshold_drivers] drivers swapped"
  report_check_types -max_slew -max_capacitance -violators
} elseif {$::env(ECO_CLOCK_PART) eq "clock"} {
  # Scan clock trunk against the core trunk

  # In shift mode the root multiplexer puts scan_clk on the core trunk, and the scan
  # trunk carries it to each lane's scan_clk pin, which clocks the lane's link tree.
  # The lane is signed off with both pins at one arrival. flow/core_trunk.tcl matched
  # the two trunks' means with delay buffers ahead of the scan trunk on placement
  # estimates. Routed, the scan trunk's lower branch came out later than its upper
  # one, while the core trunk stayed even: on 14_eco of run top-finish-34 at FF the
  # scan_clk pins of lanes 4 to 7 trailed their core_clk pins by 12 to 13 ps and
  # those of lanes 0 to 3 led by 3 to 6 ps, and the flat shift hold of lanes 4 and 5
  # (link_reset_request_n to the link reset synchronizer, core tree to link tree)
  # read -1.31 and -0.89 ps. With one delay buffer fewer (an STA trial on that
  # layout) they read +8.2 and +8.6 ps, and no other flat shift hold path came
  # within 13.6 ps. Here, with a probe clock on the scan port and the test mode
  # set, delay buffers go from the scan trunk's end while any lane's scan_clk pin
  # trails its core_clk pin by more than ECO_SCAN_TRAIL ps on the extracted wires,
  # the merged net estimated.
  create_clock -name scan_trunk_probe -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_trunk_probe]
  set_case_analysis 1 [get_ports test_mode]
  set lane_insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bf_lane"} {
      lappend lane_insts [$inst getName]
    }
  }
  if {[llength $lane_insts] == 0} {
    error "clock: no bf_lane instance"
  }
  proc scan_trail {lane_insts} {
    set worst -1e9
    set lane ""
    foreach name $lane_insts {
      set trail [expr {[get_property [get_pins $name/scan_clk] arrival_max_rise]
                       - [get_property [get_pins $name/core_clk] arrival_max_rise]}]
      if {$trail > $worst} {
        set worst $trail
        set lane $name
      }
    }
    return [list $worst $lane]
  }
  set removed_delays 0
  while {1} {
    lassign [scan_trail $lane_insts] trail lane
    # The delay buffer that drives the trunk's root
    set root_input [[$block findInst scan_trunk_0_0] findITerm A]
    set last [[[$root_input getNet] getFirstOutput] getInst]
    set last_name [$last getName]
    puts [format "clock: scan_clk pin trails core_clk by %.2f ps at most (%s), trunk fed by %s" \
      $trail $lane $last_name]
    if {$trail <= $::env(ECO_SCAN_TRAIL) || ![string match scan_trunk_delay_* $last_name]} {
      break
    }
    set nets [list [[[$last findITerm A] getNet] getName] [[[$last findITerm Y] getNet] getName]]
    remove_buffers $last_name
    if {[$block findInst $last_name] ne "NULL"} {
      error "clock: $last_name was not removed"
    }
    foreach net_name $nets {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        estimate_net $net
      }
    }
    incr removed_delays
  }
  puts "clock: $removed_delays scan trunk delay buffers removed"
  delete_clock [get_clocks scan_trunk_probe]
  set_case_analysis 0 [get_ports test_mode]

  # Long clock leaves

  # The gated accumulator slices' leaves, from the tree builder and from the first
  # ECO, reach flops up to 140 um apart beside the RAM columns, and gave them up to
  # 197 ps of clock slew at TT on 12_eco against 60 ps (run top-repair-31). Every
  # load of a leaf with a clock pin over ECO_CLOCK_SLEW ps moves to a BUFx8 of its
  # own group, placed at the group's centre, so every load of that leaf gets the
  # same one stage more.
  set span [ord::microns_to_dbu $::env(ECO_CLOCK_SPAN)]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads {}
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {[clock_sink $iterm]} {
          set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
        }
      }
    }
    if {$driver ne "" && [llength $loads] && $worst > $::env(ECO_CLOCK_SLEW)} {
      lappend leaves [list $net $loads $worst]
    }
  }

  set buffers 0
  foreach entry $leaves {
    lassign $entry net loads worst
    set groups [clock_groups $loads $span]
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach load $group {
        lassign [$load getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        lappend pins [get_pins [$load getName]]
      }
      # The buffer is found as the driver of the first load's new net, since the
      # name given is not kept as it is
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins $pins \
        -buffer_name eco_clock_split_$buffers -net_name eco_clock_split_net_$buffers
      set buffer ""
      foreach other [[[lindex $group 0] getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set buffer [$other getInst]
        }
      }
      if {$buffer eq "" || [[$buffer getMaster] getName] ne "BUFx8_ASAP7_75t_SL"} {
        error "clock: no buffer in front of [[lindex $group 0] getName]"
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [[lindex $group 0] getNet] setSigType CLOCK
      incr buffers
    }
    puts [format "clock: leaf %s, %d loads, %.1f ps at worst, %d groups" [$net getName] \
      [llength $loads] $worst [llength $groups]]
  }
  puts "clock: [llength $leaves] leaves split, $buffers buffers"

  # Split buffers of the early-clocked flops

  # Each early flop's loads other than its port path hang on a BUFx2 (flow/post_cts.tcl),
  # which placement can put far from the flop. On 12_eco the one of tx_data[1] stood
  # 52 um away, so the flop drove that wire itself and its port switched 60 ps after
  # the other data pins (output skew 67.3 ps at SS, run top-repair-31). A split
  # buffer more than 3 um from its flop is put beside it.
  set legal_before $cells_before
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match early_split_* [$inst getName]]} {
      continue
    }
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [[$inst findITerm A] getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= [ord::microns_to_dbu 3.0]} {
      continue
    }
    $inst setLocation $driver_x $driver_y
    dict unset legal_before [$inst getName]
    puts [format "clock: %s moved %.1f um to %s" [$inst getName] [ord::dbu_to_microns $distance] \
      [$driver getName]]
    incr moved
  }
  puts "clock: $moved split buffers moved"

  # Early tap

  # The output link flops hang on a tap of their own beside the east pins (flow/
  # post_cts.tcl), which 12_eco clocks 240 ps ahead of the register tree's first flop
  # and 420 ps ahead of its last (core skew 421.1 ps at SS, run top-repair-31). The
  # forwarded clock leaves from a flop of the same tap, so a later tap moves the data
  # pins and tx_fclk alike and leaves the output timing as it was. ECO_EARLY_STEPS
  # BUFx2 steps, the register tree's own matching cell, go in front of the tap: nine
  # made about 150 ps at SS on 12_eco's extracted wires with the new nets estimated
  # and left tx_fclk at 566.27 ps against its 714 ps (run top-finish-33), so about
  # 17 ps a step. ECO_EARLY_FLOP names one of the tap's flops.
  proc clock_spread {early_pin} {
    estimate_parasitics -placement
    set latest 0
    foreach pin [all_registers -rise_clock core_clk -clock_pins] {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return [expr {$latest - [get_property $early_pin arrival_max_rise]}]
  }
  set early_pin [lindex [get_pins "$::env(ECO_EARLY_FLOP)*/CLK"] 0]
  if {$early_pin eq ""} {
    error "clock: no flop $::env(ECO_EARLY_FLOP)"
  }
  set tap ""
  foreach iterm [[[sta::sta_to_db_pin $early_pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap [$iterm getInst]
    }
  }
  set tap_input [lindex [get_pins [[$tap findITerm A] getName]] 0]
  lassign [[$tap findITerm A] getAvgXY] found tap_x tap_y
  puts [format "clock: early tap %s, %.1f ps from its flops to the latest register on estimates" \
    [$tap getName] [clock_spread $early_pin]]
  for {set steps 0} {$steps < $::env(ECO_EARLY_STEPS)} {incr steps} {
    set load [sta::sta_to_db_pin $tap_input]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $tap_input \
      -buffer_name eco_early_step_$steps -net_name eco_early_step_net_$steps
    set step ""
    foreach other [[$load getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set step [$other getInst]
      }
    }
    if {$step eq "" || [[$step getMaster] getName] ne "BUFx2_ASAP7_75t_SL"} {
      error "clock: no step in front of [$load getName]"
    }
    $step setLocation $tap_x $tap_y
    $step setPlacementStatus PLACED
    [$load getNet] setSigType CLOCK
  }
  puts [format "clock: %d steps in front of the early tap, %.1f ps on estimates" $steps \
    [clock_spread $early_pin]]

} else {
  error "clock: unknown ECO_CLOCK_PART '$::env(ECO_CLOCK_PART)'"
}

# ----------------------------------------------------------------------------
# Legalization and results
# ----------------------------------------------------------------------------

puts "clock: [legalize_changed_cells $legal_before] cells legalized"

# Nets whose pins or cells changed lose their wires and their extracted parasitics
set cleared {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set cleared [$net getName] 0
  }
}
puts "clock: [clear_changed_wires $pins_before $cells_before] wires removed"
set unrouted {}
dict for {name flag} $cleared {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    dict set unrouted [string map {\\ {}} $name] 1
  }
}
orfs_write_db $results/$::env(ECO_CLOCK_TO).odb

# The SPEF maps names to numbers first, and each net's section runs from *D_NET to *END
# Sections of nets deleted here (the gates part) go as well.
set existing {}
foreach net [$block getNets] {
  dict set existing [string map {\\ {}} [$net getName]] 1
}
set source [open $results/$::env(ECO_CLOCK_FROM).spef]
set target [open $results/$::env(ECO_CLOCK_TO).spef w]
set numbers {}
set gone_numbers {}
set dropped 0
set gone 0
set skip 0
while {[gets $source line] >= 0} {
  if {[regexp {^(\*[0-9]+) (\S+)$} $line -> number name] && [dict exists $unrouted [string map {\\ {}} $name]]} {
    dict set numbers $number 1
  } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> number name] && ![dict exists $existing [string map {\\ {}} $name]]} {
    dict set gone_numbers $number 1
  } elseif {[regexp {^\*D_NET (\S+) } $line -> number]} {
    set is_gone [expr {[dict exists $gone_numbers $number]
                       || (![string match {[*]*} $number] && ![dict exists $existing [string map {\\ {}} $number]])}]
    set skip [expr {$is_gone || [dict exists $numbers $number] || [dict exists $unrouted [string map {\\ {}} $number]]}]
    incr dropped [expr {$skip && !$is_gone}]
    incr gone $is_gone
  }
  if {!$skip} {
    puts $target $line
  }
  if {$skip && $line eq "*END"} {
    set skip 0
  }
}
close $source
close $target
if {$dropped != [dict size $unrouted]} {
  error "clock: [dict size $unrouted] nets lost their wires, $dropped left out of the SPEF"
}
puts "clock: $dropped nets left out of $::env(ECO_CLOCK_TO).spef, and $gone deleted nets"

# Clock pins after the split, on placement estimates of every net
if {$::env(ECO_CLOCK_PART) ne "clock"} {
  exit
}
estimate_parasitics -placement
set worst 0
set worst_pin ""
set over 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [clock_sink $iterm]} {
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$iterm getName]
      }
      incr over [expr {$slew > $::env(ECO_CLOCK_SLEW)}]
    }
  }
}
puts [format "clock: estimated clock pin slew %.1f ps at worst (%s), %d pins over %s ps" \
  $worst $worst_pin $over $::env(ECO_CLOCK_SLEW)]
