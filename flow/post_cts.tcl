# ============================================================================
# post_cts.tcl
# Memory clocks back on the tree, then timing repair
# ============================================================================

set block [ord::get_db_block]

proc is_clock_buffer {inst} {
  regexp {^(BUF|CLKBUF|INV|CKINV)} [[$inst getMaster] getName]
}

# Leaf nets of the tree below one clock net
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set drives_register 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {![[$inst getMaster] isBlock]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Memory clock pins onto the nearest register leaf
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [clock_leaves [$block findNet $net_name]] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [$block findNet $net_name]
  }
  $iterm connect $best
}
puts "post_cts: [llength $::memory_clock_pins] memory clock pins on register leaves"

# Early clock sinks on a buffer of their own
# One buffer a root net, at the sinks' centre, driven from the net the builder left
# at the root.
set early_groups [dict create]
foreach entry $::early_clock_sinks {
  lassign $entry inst_name net_name
  dict lappend early_groups $net_name $inst_name
}
set early_master [[ord::get_db] findMaster $::env(EARLY_CLOCK_BUFFER)]
set group_index 0
dict for {net_name inst_names} $early_groups {
  set root [$block findNet $net_name]
  set sum_x 0
  set sum_y 0
  foreach inst_name $inst_names {
    lassign [[$block findInst $inst_name] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $inst_names]
  set buffer [odb::dbInst_create $block $early_master "clkbuf_early_$group_index"]
  set early_net [odb::dbNet_create $block "clock_early_$group_index"]
  $early_net setSigType CLOCK
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $early_net
  foreach inst_name $inst_names {
    [[$block findInst $inst_name] findITerm CLK] connect $early_net
  }
  puts "post_cts: $count early sinks on clkbuf_early_$group_index from $net_name"
  incr group_index
}

# Multiplexers beside their ports again, scan clock leg repeated
# The builder takes a multiplexer that drives a tree root back towards the root's
# sinks: pre_cts.tcl put the lane's beside rx_fclk and the built tree had it 46 um
# away again, its capture clock at 154 ps at SS. It goes back beside its port, next
# to the early buffer. Its input from EARLY_CLOCK_SCAN_PORT (through one gate, the
# scan clock enable) then spans the block; that net gets a BUFx12 every
# EARLY_CLOCK_REPEATER_SPACING um, since the tree builder does not see it (the
# functional constraints hold the multiplexer on its functional input). At 174 um
# driven by the AND2x2 alone, the scan clock took 84 ps from that gate to the
# multiplexer's output at FF, and the hold repair padded every link input with
# three HB4xp67 against the later capture clock of shift mode.
set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach entry $::early_multiplexers {
  lassign $entry mux_name port_name
  set mux [$block findInst $mux_name]
  move_to $mux [port_location [$block findBTerm $port_name]]
  set scan_port [$block findBTerm $::env(EARLY_CLOCK_SCAN_PORT)]
  set scan_input ""
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver_iterm [[$iterm getNet] getITerms] {
      if {![$driver_iterm isOutputSignal]} {
        continue
      }
      foreach gate_input [[$driver_iterm getInst] getITerms] {
        if {[$gate_input isInputSignal] && [$gate_input getNet] ne "NULL"} {
          set found [port_behind [$gate_input getNet]]
          if {$found ne "" && [lindex $found 0] eq $scan_port} {
            set scan_input $iterm
            set gate [$driver_iterm getInst]
          }
        }
      }
    }
  }
  if {$scan_input eq ""} {
    error "post_cts: no input of $mux_name comes from $::env(EARLY_CLOCK_SCAN_PORT) through one gate"
  }
  lassign [$gate getLocation] x0 y0
  lassign [$mux getLocation] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set spacing [ord::microns_to_dbu $::env(EARLY_CLOCK_REPEATER_SPACING)]
  set count [expr {max(0, int(ceil(double($length) / $spacing)) - 1)}]
  set net [$scan_input getNet]
  $scan_input disconnect
  for {set index 1} {$index <= $count} {incr index} {
    set repeater [odb::dbInst_create $block $repeater_master "scan_clock_repeater_$index"]
    set fraction [expr {double($index) / ($count + 1)}]
    move_to $repeater [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    set output [odb::dbNet_create $block "scan_clock_repeated_$index"]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    set net $output
  }
  $scan_input connect $net

  # The tree's root buffers, 45 um away, through a buffer beside the multiplexer, so
  # that the multiplexer drives the early buffer and that buffer alone (65 ps at SS
  # into 10.2 fF without it)
  set root [[$mux findITerm Y] getNet]
  set root_buffer [odb::dbInst_create $block $repeater_master "${port_name}_tree_buffer"]
  move_to $root_buffer [port_location [$block findBTerm $port_name]]
  set tree_net [odb::dbNet_create $block "${port_name}_tree"]
  $tree_net setSigType CLOCK
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && ![string match clkbuf_early_* [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $tree_net
    }
  }
  [$root_buffer findITerm A] connect $root
  [$root_buffer findITerm Y] connect $tree_net
  puts [format "post_cts: %s beside port %s, %d repeaters over %.0f um from %s, tree behind %s" \
    $mux_name $port_name $count [ord::dbu_to_microns $length] [$gate getName] [$root_buffer getName]]
}
global_connect

# Constraints against the built tree
source [file join [file dirname [info script]] read_constraints.tcl]
read_constraints $::env(BF_SDC)

# Output paths of early sinks kept as built
# Where an early sink drives a port through buffers and inverters alone (the output
# link), the forwarded clock and its data are matched by structure. Repair would
# treat the clock as data and pad both paths with delay cells, so those nets and
# cells are kept from it.
proc port_path {net} {
  if {[llength [$net getBTerms]] > 0} {
    return [list $net]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set rest [port_path [$pin getNet]]
        if {$rest ne {}} {
          return [concat [list $net $inst] $rest]
        }
      }
    }
  }
  return {}
}
set kept 0
set split 0
foreach entry $::early_clock_sinks {
  set inst [$block findInst [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set path [port_path [$iterm getNet]]
    if {$path eq {}} {
      continue
    }
    # Other loads of the flop (its scan successor, its own next state) move to a
    # buffer of their own, which repair may still pad
    set others {}
    foreach load [[lindex $path 0] getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne [lindex $path 1]} {
        lappend others [get_pins [$load getName]]
      }
    }
    if {[llength $others] > 0} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $others \
        -buffer_name early_split_$split -net_name early_split_net_$split
      incr split
    }
    foreach object $path {
      $object setDoNotTouch 1
      incr kept
    }
  }
}
puts "post_cts: $kept nets and cells on early sinks' port paths kept from repair, $split loads split off"

# Long wires from a root net to an early buffer
if {[llength $::early_clock_sinks] > 0} {
  repair_clock_nets -max_wire_length 100
  estimate_parasitics -placement
}

# Clock-gated branches matched to the register tree
# The builder balances a clock gate's branch against the registers only coarsely
# (up to 150 ps early at the top, since the register tree is delayed to the lanes'
# inner latency). Each gate whose registers are clocked early gets buffers ahead of
# its clock input until their median arrival reaches that of the ungated registers.
proc register_clock_pins {net} {
  set pins {}
  foreach leaf [clock_leaves $net] {
    foreach iterm [$leaf getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]} {
        lappend pins [$iterm getName]
      }
    }
  }
  return $pins
}
# Median clock arrival over up to 40 of the pins, since a few registers on a
# loaded leaf would pull a mean away
proc mean_arrival {pins} {
  set arrivals {}
  foreach pin [lrange $pins 0 39] {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
}

set gates {}
set gated_pins {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pins [register_clock_pins [[$inst findITerm GCLK] getNet]]
    lappend gates [list $inst $pins]
    lappend gated_pins {*}$pins
  }
}
set gated [dict create]
foreach pin $gated_pins {
  dict set gated $pin 1
}
set early [dict create]
foreach entry $::early_clock_sinks {
  dict set early "[lindex $entry 0]/CLK" 1
}
set reference [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$clock_pin getName]
  if {[dict exists $gated $name] || [dict exists $early $name]} {
    continue
  }
  set clocks [get_name [get_property [get_pins $name] clocks]]
  if {[llength $clocks] == 1} {
    dict lappend reference $clocks $name
  }
}
set register_means [dict create]
dict for {clock pins} $reference {
  set step [expr {max(1, [llength $pins] / 40)}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend sample [lindex $pins $index]
  }
  dict set reference $clock [lrange $sample 0 39]
  dict set register_means $clock [mean_arrival [lrange $sample 0 39]]
}
puts "post_cts: register tree median arrival [dict map {clock value} $register_means {format %.1f $value}]"

set added 0
foreach entry $gates {
  lassign $entry gate pins
  if {[llength $pins] == 0} {
    continue
  }
  set clocks [get_name [get_property [get_pins [lindex $pins 0]] clocks]]
  if {[llength $clocks] != 1 || ![dict exists $register_means $clocks]} {
    continue
  }
  set target [dict get $register_means $clocks]
  set before [mean_arrival $pins]
  set now $before
  set count 0
  while {$now ne "" && $target - $now > 15.0 && $count < 10} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins "[$gate getName]/CLK"] \
      -buffer_name gate_delay_${added} -net_name gate_delay_net_${added}
    incr added
    incr count
    set now [mean_arrival $pins]
  }
  puts [format "post_cts: %-60s %3d flops %7.1f -> %7.1f ps (register tree %.1f), %d buffers" \
    [$gate getName] [llength $pins] $before $now $target $count]
}
puts "post_cts: $added buffers ahead of clock gates"

# Related clocks matched at the root
# Each pair in MATCHED_CLOCKS names a clock whose registers exchange data with those
# of a deeper tree (axi_clk with core_clk), since the builder sizes each tree alone.
# Buffers go in after the clock's multiplexers (the first cells past the port that
# are not buffers), so that shift mode sees them too, until the median arrivals
# agree.
proc cells_past_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_clock_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[cells_past_buffers [$output getNet]]
        }
      }
    } elseif {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
if {[info exists ::env(MATCHED_CLOCKS)]} {
  foreach {clock deeper} $::env(MATCHED_CLOCKS) {
    set pins [dict get $reference $clock]
    set target [dict get $register_means $deeper]
    set roots {}
    foreach mux [cells_past_buffers [[$block findBTerm $clock] getNet]] {
      foreach output [$mux getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend roots [[$output getNet] getName]
        }
      }
    }
    set before [mean_arrival $pins]
    set now $before
    set count 0
    while {$now ne "" && [llength $roots] > 0 && $target - $now > 15.0 && $count < 20} {
      foreach root $roots {
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets $root] \
          -buffer_name root_delay_${clock}_${count}_[lsearch $roots $root] \
          -net_name root_delay_net_${clock}_${count}_[lsearch $roots $root]
      }
      incr count
      set now [mean_arrival $pins]
    }
    puts [format "post_cts: %s registers %.1f -> %.1f ps (%s %.1f), %d buffers after %s" \
      $clock $before $now $deeper $target $count $roots]
  }
}

# Delay cells for hold
# The platform bars every xp cell, the HB delay cells among them, and buffers alone
# ran out before hold was met (RSZ-0060).
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]

# Repair and legalize
repair_timing_helper -max_buffer_percent 100
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
