# ============================================================================
# gate_clones.tcl
# The accumulator slices' clock gates cloned beside their registers
# ============================================================================

# Procedures of the gates part of flow/top_eco_clock.tcl (13_0_gates). Each slice's
# clock gate (ICGx1, one a slice) drives its 32 slice_value flops, spread over
# about 330 um of the column beside the RAMs, through four levels of buffers, which
# clock them last of all core_clk's registers: 742.6 ps at SS against 620.7 ps for
# the latest other register, read on 13_eco of run top-finish-33 with the top's own
# views in a timing session outside the flow, and 707.25 ps in the flat view
# (checks/, same run). Here each gate's registers are split into local groups, each
# group gets a copy of the gate beside it, and the copies take the ungated clock
# from a buffer of their own on the register tree two levels above its leaves, so
# that the gated registers arrive with the tree's other leaves. Copies of a gate
# hold the same enable and scan enable; equivalence takes clock gates as enables.

# Items are lists {x y payload}; they are cut across the longer side of their box at
# the median until each group spans at most span (dbu, half perimeter) and holds at
# most count items
proc split_items {items span count} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($width + $height <= $span && [llength $items] <= $count) || [llength $items] < 2} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_items [lrange $sorted 0 [expr {$half - 1}]] $span $count] \
                 [split_items [lrange $sorted $half end] $span $count]]
}

proc items_centre {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# An instance terminal as an item
proc iterm_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y $iterm]
}

# The net an instance drives, empty where none
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Levels of buffers between a clock net and the registers it reaches: 0 where it
# reaches a register or macro, else one more than the highest net its buffers drive
proc clock_net_height {net} {
  set name [$net getName]
  if {[info exists ::clock_height($name)]} {
    return $::clock_height($name)
  }
  set height -1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      set height [expr {max($height, 0)}]
      continue
    }
    set driven [output_net [$iterm getInst]]
    if {$driven ne ""} {
      set height [expr {max($height, [clock_net_height $driven] + 1)}]
    }
  }
  set ::clock_height($name) $height
  return $height
}

# A buffer of cell in front of pins (dbITerms), at their centre; returns it. The
# buffer is found as the driver of the first pin's new net, since the name given is
# not kept as it is.
proc buffer_in_front {pins cell name} {
  insert_buffer -buffer_cell $cell -load_pins [lmap iterm $pins {get_pins [$iterm getName]}] \
    -buffer_name $name -net_name ${name}_net
  set buffer ""
  foreach other [[[lindex $pins 0] getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set buffer [$other getInst]
    }
  }
  if {$buffer eq "" || [[$buffer getMaster] getName] ne $cell} {
    error "gates: no buffer in front of [[lindex $pins 0] getName]"
  }
  lassign [items_centre [lmap iterm $pins {iterm_item $iterm}]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The copies' pins on one of the gate's input nets (enable, scan enable), which
# the single gate had beside its driver, in local groups behind a small buffer each,
# and those behind one large buffer. Returns the number of buffers.
proc buffer_gate_input {pins tag} {
  set groups [split_items [lmap iterm $pins {iterm_item $iterm}] \
                [ord::microns_to_dbu $::env(ECO_GATE_INPUT_SPAN)] $::env(ECO_GATE_INPUT_COUNT)]
  set inputs {}
  set count 0
  foreach group $groups {
    set buffer [buffer_in_front [lmap item $group {lindex $item 2}] $::env(ECO_GATE_INPUT_CELL) \
                  eco_gate_${tag}_$count]
    lappend inputs [$buffer findITerm A]
    incr count
  }
  # The large buffer stands at the groups' centre. Where that is more than
  # ECO_GATE_TRUNK_REACH um from the net's driver, a second one beside the driver
  # feeds it, so that the driver's own net stays short and the span to the centre
  # has a single load. On run top-finish-34 the scan enable trunk hung 150 um from
  # its BUFx24 driver on a net of 39 other loads, and its input read 399 ps of slew
  # at SS routed (limit 320 ps) where the repair's estimate had met the limit; with
  # the large buffer beside the driver instead (a first try of this stage), its
  # span over the groups along the RAM column read up to 866 ps on estimates.
  if {[llength $inputs] > 1} {
    set trunk [buffer_in_front $inputs $::env(ECO_GATE_TRUNK_CELL) eco_gate_${tag}_trunk]
    incr count
    set driver ""
    foreach other [[[$trunk findITerm A] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne ""} {
      lassign [$driver getLocation] driver_x driver_y
      lassign [$trunk getLocation] trunk_x trunk_y
      set distance [expr {abs($driver_x - $trunk_x) + abs($driver_y - $trunk_y)}]
      if {$distance > [ord::microns_to_dbu $::env(ECO_GATE_TRUNK_REACH)]} {
        set feed [buffer_in_front [list [$trunk findITerm A]] $::env(ECO_GATE_TRUNK_CELL) \
                    eco_gate_${tag}_feed]
        $feed setLocation $driver_x $driver_y
        incr count
      }
    }
  }
  return $count
}

# Every gate whose name matches pattern, cloned. Run before the estimator is set up
# (the gates and their buffers are deleted), with the constraints read and the
# extracted parasitics of the database loaded, since the feed pins are chosen by
# their clock arrival. Returns the number of copies.
proc clone_gates {block pattern} {
  set gate_master [[ord::get_db] findMaster $::env(ECO_GATE_CELL)]
  set feed_master [[ord::get_db] findMaster $::env(ECO_GATE_FEED_CELL)]
  if {$gate_master eq "NULL" || $feed_master eq "NULL"} {
    error "gates: no cell $::env(ECO_GATE_CELL) or $::env(ECO_GATE_FEED_CELL)"
  }
  set reach [ord::microns_to_dbu $::env(ECO_GATE_REACH)]

  # Feed pins: input pins on the register tree's nets ECO_GATE_HEIGHT levels above
  # the registers, with their late clock arrival
  set feeds {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match *core_regs_tree* [$net getName]]
        || [clock_net_height $net] != $::env(ECO_GATE_HEIGHT)} {
      continue
    }
    foreach iterm [$net getITerms] {
      set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
      if {$arrival ne ""} {
        lassign [$iterm getAvgXY] found x y
        lappend feeds [list $x $y $net $arrival]
      }
    }
  }
  puts "gates: [llength $feeds] feed pins on the register tree"
  if {![llength $feeds]} {
    error "gates: no feed pin"
  }

  # Each gate's registers in groups, one copy a group; the gate, its buffers and the
  # tree builder's dummy loads are taken down
  set copies {}
  set old {}
  foreach gate [$block getInsts] {
    if {![string match $pattern [$gate getName]]} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set buffers {}
    set registers {}
    set dummies {}
    set front [list $gated]
    while {[llength $front]} {
      set net [lindex $front 0]
      set front [lrange $front 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend registers [iterm_item $iterm]
          continue
        }
        if {[[$inst getMaster] isBlock]} {
          error "gates: a macro behind [$gate getName]"
        }
        set driven [output_net $inst]
        if {$driven eq ""} {
          lappend dummies $inst
        } else {
          lappend buffers $inst
          lappend front $driven
        }
      }
    }
    if {![llength $registers]} {
      error "gates: no register behind [$gate getName]"
    }
    foreach group [split_items $registers [ord::microns_to_dbu $::env(ECO_GATE_SPAN)] $::env(ECO_GATE_COUNT)] {
      lassign [items_centre $group] x y
      lappend copies [list $x $y [list $gate [lmap item $group {lindex $item 2}]]]
    }
    lappend old [list $gate $gated $buffers $dummies]
  }

  # Copies in local clusters, each cluster behind a feed buffer of its own whose
  # input is the feed pin of least arrival plus ECO_GATE_WEIGHT ps a micron of
  # distance, within ECO_GATE_REACH, at most ECO_GATE_PER_NET on one net
  set used [dict create]
  set inputs [dict create]
  set count 0
  set feed_count 0
  foreach cluster [split_items $copies [ord::microns_to_dbu $::env(ECO_GATE_FEED_SPAN)] $::env(ECO_GATE_FEED_COUNT)] {
    lassign [items_centre $cluster] cluster_x cluster_y
    set best ""
    set best_cost 1e18
    foreach feed $feeds {
      lassign $feed x y net arrival
      if {[dict exists $used [$net getName]] && [dict get $used [$net getName]] >= $::env(ECO_GATE_PER_NET)} {
        continue
      }
      set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
      if {$distance > $reach} {
        continue
      }
      set cost [expr {$arrival + $::env(ECO_GATE_WEIGHT) * [ord::dbu_to_microns $distance]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $distance $arrival]
      }
    }
    if {$best eq ""} {
      error "gates: no feed pin within $::env(ECO_GATE_REACH) um of cluster $feed_count"
    }
    lassign $best feed_net distance arrival
    dict incr used [$feed_net getName]
    set feed [odb::dbInst_create $block $feed_master eco_gate_feed_$feed_count]
    $feed setLocation $cluster_x $cluster_y
    $feed setPlacementStatus PLACED
    set feed_out [odb::dbNet_create $block eco_gate_feed_net_$feed_count]
    $feed_out setSigType CLOCK
    [$feed findITerm A] connect $feed_net
    [$feed findITerm Y] connect $feed_out
    foreach copy $cluster {
      lassign $copy x y payload
      lassign $payload gate registers
      set clone [odb::dbInst_create $block $gate_master eco_gate_clone_$count]
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      set gated [odb::dbNet_create $block eco_gate_clone_net_$count]
      $gated setSigType CLOCK
      [$clone findITerm CLK] connect $feed_out
      foreach pin {ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        [$clone findITerm $pin] connect $net
        dict lappend inputs [$net getName] [$clone findITerm $pin]
      }
      [$clone findITerm GCLK] connect $gated
      foreach iterm $registers {
        $iterm disconnect
        $iterm connect $gated
      }
      incr count
    }
    puts [format "gates: feed %d, %d copies, %.1f um from %s (%.1f ps)" $feed_count [llength $cluster] \
      [ord::dbu_to_microns $distance] [$feed_net getName] $arrival]
    incr feed_count
  }

  set old_clocks {}
  foreach entry $old {
    lassign $entry gate gated buffers dummies
    set name [$gate getName]
    lappend old_clocks [[$gate findITerm CLK] getNet]
    set nets [list $gated]
    foreach inst [concat $buffers $dummies] {
      set driven [output_net $inst]
      if {$driven ne ""} {
        lappend nets $driven
      }
    }
    foreach inst [concat $buffers $dummies [list $gate]] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $inst
    }
    foreach net [lsort -unique $nets] {
      if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "gates: [$net getName] still has pins"
      }
      odb::dbNet_destroy $net
    }
    puts "gates: $name taken down with [llength $buffers] buffers and [llength $dummies] dummy loads"
  }

  # Buffers in front of the old gates that now drive nothing go too, up the tree
  # (on 12_eco eco_clock_leaf_16 and 17 drove the gates alone; a net with its driver
  # only stops detailed routing, DRT-0222)
  set pruned 0
  set front [lsort -unique $old_clocks]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || $driver eq "" || [[$driver getMaster] isSequential] || [$driver findITerm A] eq "NULL"} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    puts "gates: [$driver getName] drove nothing and goes"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr pruned
    if {$input ne "NULL"} {
      lappend front $input
    }
  }
  puts "gates: $pruned buffers in front of the old gates taken down"

  set tag 0
  dict for {net pins} $inputs {
    puts "gates: $net, [llength $pins] copies' pins behind [buffer_gate_input $pins input$tag] buffers"
    incr tag
  }
  return $count
}

# ----------------------------------------------------------------------------
# Setup after the move
# ----------------------------------------------------------------------------

# The slice registers now capture up to about 150 ps earlier. The paths into them
# from capture_select held hold buffers that the tree's and the ECOs' hold repairs
# put there while the registers were clocked late; with the earlier clock, hold at
# those pins has that room back.

# Hold delay cells (repair_timing's hold* and the repairs' eco_fix_hold_*) on the
# worst setup path to pin, each driving one pin: {dbInst delay}
proc path_hold_cells {pin} {
  set ends [find_timing_paths -to [get_pins $pin] -path_delay max]
  if {![llength $ends]} {
    return {}
  }
  set cells {}
  set previous 0
  foreach point [get_property [lindex $ends 0] points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $point_pin is_port] && [get_property $point_pin direction] eq "output"} {
      set cell [get_cells -of_objects $point_pin]
      if {[regexp {^(hold[0-9]+|eco_fix_hold_[0-9]+)$} [get_full_name $cell]]} {
        set inst [sta::sta_to_db_inst $cell]
        set net [[$inst findITerm Y] getNet]
        set loads 0
        foreach iterm [$net getITerms] {
          incr loads [$iterm isInputSignal]
        }
        if {$loads == 1 && ![llength [$net getBTerms]] && ![$inst isDoNotTouch]} {
          lappend cells [list $inst [expr {$arrival - $previous}]]
        }
      }
    }
    set previous $arrival
  }
  return $cells
}

# Every register pin below target ps of setup gives up hold cells on its worst path,
# the slowest first, while the hold slack through the cell less its fast delay
# keeps hold_margin plus guard. No -through query is made here: its exception marks
# the pin as constrained, and remove_buffers then keeps the cell. Returns the number
# of cells taken out.
proc unbuffer_setup {target hold_margin guard} {
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -slack_max $target] {
    set endpoint [get_property $end endpoint]
    if {![get_property $endpoint is_port]} {
      lappend ends [get_full_name $endpoint]
    }
  }
  set ends [lsort -unique $ends]
  puts "unbuffer: [llength $ends] register pins below $target ps"
  set removed 0
  foreach pin $ends {
    set before [worst_slack_to [get_pins $pin] max]
    set taken 0
    for {set round 0} {$round < 8} {incr round} {
      if {[worst_slack_to [get_pins $pin] max] >= $target} {
        break
      }
      set best ""
      set best_delay 0
      foreach entry [path_hold_cells $pin] {
        lassign $entry inst delay
        set out [get_pins [[$inst findITerm Y] getName]]
        set in  [get_pins [[$inst findITerm A] getName]]
        set hold [get_property $out slack_min]
        set fast [expr {max([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise],
                            [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}]
        if {$hold - $fast - $guard >= $hold_margin && $delay > $best_delay} {
          set best $inst
          set best_delay $delay
        }
      }
      if {$best eq ""} {
        break
      }
      set load ""
      foreach iterm [[[$best findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set load $iterm
        }
      }
      set name [$best getName]
      set cells_before [llength [[ord::get_db_block] getInsts]]
      remove_buffers $name
      if {[llength [[ord::get_db_block] getInsts]] != $cells_before - 1} {
        error "unbuffer: $name not taken out"
      }
      set net [$load getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      estimate_net $net
      incr removed
      incr taken
    }
    if {$taken} {
      puts [format "unbuffer: %s setup %.1f to %.1f, %d cells out, hold %.1f" $pin $before \
        [worst_slack_to [get_pins $pin] max] $taken [worst_slack_to [get_pins $pin] min]]
    }
  }
  return $removed
}

# ----------------------------------------------------------------------------
# Copies still short of setup
# ----------------------------------------------------------------------------

# Worst setup slack at the data pins of a copy's registers
proc clone_setup {clone} {
  set worst 1e9
  foreach iterm [[[$clone findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set data [[$iterm getInst] findITerm D]
    if {$data ne "NULL"} {
      set worst [expr {min($worst, [worst_slack_to [get_pins [$data getName]] max])}]
    }
  }
  return $worst
}

# Latest clock arrival at a copy's registers
proc clone_latest {clone} {
  set latest 0
  foreach iterm [[[$clone findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set latest [expr {max($latest, [get_property [get_pins [$iterm getName]] arrival_max_rise])}]
    }
  }
  return $latest
}

# A copy whose registers stay below target takes up to six steps of cell in front of
# its clock pin, while its latest register stays at or below cap (ps). Returns the
# number of steps.
proc skew_clones {target cap cell} {
  set steps 0
  foreach clone [[ord::get_db_block] getInsts] {
    if {![string match eco_gate_clone_* [$clone getName]]
        || [[$clone getMaster] getName] ne $::env(ECO_GATE_CELL)} {
      continue
    }
    set before [clone_setup $clone]
    set taken 0
    while {[clone_setup $clone] < $target && $taken < 6} {
      set clock [$clone findITerm CLK]
      lassign [$clock getAvgXY] found x y
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$clock getName]] \
        -buffer_name eco_gate_step_$steps -net_name eco_gate_step_net_$steps
      set step ""
      foreach other [[$clock getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set step [$other getInst]
        }
      }
      if {$step eq "" || [[$step getMaster] getName] ne $cell} {
        error "skew: no step in front of [$clock getName]"
      }
      $step setLocation $x $y
      $step setPlacementStatus PLACED
      [$clock getNet] setSigType CLOCK
      estimate_net [$clock getNet]
      estimate_net [[$step findITerm A] getNet]
      incr steps
      incr taken
      if {[clone_latest $clone] > $cap} {
        remove_buffers [$step getName]
        estimate_net [$clock getNet]
        incr steps -1
        incr taken -1
        break
      }
    }
    if {$taken} {
      puts [format "skew: %s %d steps, setup %.1f to %.1f, latest register %.1f ps" [$clone getName] \
        $taken $before [clone_setup $clone] [clone_latest $clone]]
    }
  }
  return $steps
}
