# ============================================================================
# register_tree.tcl
# Equal-arm H-tree over the top's core_clk registers, built ahead of the tree builder
# ============================================================================

# The builder splits the registers into regions of equal count. The top's
# registers are dense in the middle and sparse along the corridor, so the few
# near the north edge hung on leaves 200 to 300 um from their branch point, up
# to 147 ps behind the rest at SS with the builder alone (4_cts.odb of run
# top-grt-18, placement parasitics). This step splits the registers' bounding box
# in halves along its longer side until a region is at most
# REGISTER_TREE_TAP_SIZE wide and high, drives every region from a tap at its
# centre through arms of equal length, and leaves the builder the taps alone
# (-clk_nets), so that each builds a short tree over one region. Clock gates hang
# REGISTER_TREE_GATE_LEVELS levels above the taps, since their own branch adds a
# cell and a tree of its own, and post_cts.tcl delays only early gated groups to
# the registers. The taps are matched to each other
# once the builder has run (balance_register_taps, from top_post_cts.tcl).
#
# Sourced by top_pre_cts.tcl after the lane, memory and early clock pins are off
# the root net.

set block [ord::get_db_block]

# Buffer of the arms: the trunk's f-type buffer at the tree's threshold voltage
regexp {_(L|SL|R)$} [lindex $::env(CTS_BUF_LIST) 0] -> tree_vt
set ::register_tree_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$tree_vt]
set ::register_tree_block  $block
set ::register_tree_cells  {}
set ::register_tree_nets   {}
set ::register_taps        {}
# Longest arm between two buffers, as for the trunk (core_trunk.tcl)
set ::register_tree_spacing [ord::microns_to_dbu 95]
set tap_size [ord::microns_to_dbu $::env(REGISTER_TREE_TAP_SIZE)]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set root_net [$block findNet [lindex $::lane_clock_pins 0 1]]
set registers {}
set gates {}
set others {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
  if {$pin eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
    lappend registers [list $iterm $x $y]
  } elseif {$pin eq "CLK" && [regexp {^ICG} $master]} {
    lappend gates [list $iterm $x $y]
  } else {
    lappend others "[$inst getName]/$pin"
  }
}
if {[llength $others] > 0} {
  error "register_tree: loads of [$root_net getName] that are neither registers nor clock gates: $others"
}
if {[llength $registers] == 0} {
  error "register_tree: no register on [$root_net getName]"
}

# Bounding box of the registers
set x_min [lindex $registers 0 1]
set x_max $x_min
set y_min [lindex $registers 0 2]
set y_max $y_min
foreach sink [concat $registers $gates] {
  lassign $sink iterm x y
  set x_min [expr {min($x_min, $x)}]
  set x_max [expr {max($x_max, $x)}]
  set y_min [expr {min($y_min, $y)}]
  set y_max [expr {max($y_max, $y)}]
}

# Levels: halve the longer side until a region fits the tap size
set levels 0
set width  [expr {$x_max - $x_min}]
set height [expr {$y_max - $y_min}]
while {max($width, $height) > $tap_size} {
  if {$width >= $height} {
    set width [expr {$width / 2.0}]
  } else {
    set height [expr {$height / 2.0}]
  }
  incr levels
}
set ::register_tree_levels $levels
# Clock gates hang REGISTER_TREE_GATE_LEVELS levels above the taps
set ::register_tree_gate_level [expr {max(0, $levels - $::env(REGISTER_TREE_GATE_LEVELS))}]

# ----------------------------------------------------------------------------
# Arms and taps
# ----------------------------------------------------------------------------

proc register_tree_buffer {name x y input_net} {
  set inst [odb::dbInst_create $::register_tree_block $::register_tree_master $name]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::register_tree_block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  lappend ::register_tree_cells $name
  return $output
}

# Node of the tree over a box: repeaters from the parent's point, then the
# node's buffer at the box's centre. A leaf is a tap and drives its registers;
# the gate level also drives the clock gates of its box.
proc register_tree_node {box registers gates level name input_net parent_x parent_y} {
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set length [expr {abs($x - $parent_x) + abs($y - $parent_y)}]
  set count [expr {max(0, int(ceil($length / $::register_tree_spacing)) - 1)}]
  set net $input_net
  for {set step 1} {$step <= $count} {incr step} {
    set between_x [expr {$parent_x + ($x - $parent_x) * $step / ($count + 1)}]
    set between_y [expr {$parent_y + ($y - $parent_y) * $step / ($count + 1)}]
    set net [register_tree_buffer ${name}_r$step $between_x $between_y $net]
  }
  set net [register_tree_buffer $name $x $y $net]
  if {$level == $::register_tree_levels} {
    foreach sink $registers {
      [lindex $sink 0] connect $net
    }
    lappend ::register_taps [list $name [lmap sink $registers {[[lindex $sink 0] getInst] getName}]]
    return
  }
  lappend ::register_tree_nets [$net getName]
  if {$level == $::register_tree_gate_level} {
    foreach sink $gates {
      [lindex $sink 0] connect $net
    }
    set gates {}
  }
  # Halves along the longer side; an empty half gets no branch
  if {$x1 - $x0 >= $y1 - $y0} {
    set middle [expr {($x0 + $x1) / 2.0}]
    set boxes [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
    set axis 1
  } else {
    set middle [expr {($y0 + $y1) / 2.0}]
    set boxes [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
    set axis 2
  }
  foreach half {0 1} child_box $boxes {
    set child_registers {}
    set child_gates {}
    foreach sink $registers {
      if {([lindex $sink $axis] >= $middle) == $half} {
        lappend child_registers $sink
      }
    }
    foreach sink $gates {
      if {([lindex $sink $axis] >= $middle) == $half} {
        lappend child_gates $sink
      }
    }
    if {[llength $child_registers] > 0} {
      register_tree_node $child_box $child_registers $child_gates [expr {$level + 1}] ${name}_$half $net $x $y
    } elseif {[llength $child_gates] > 0} {
      # Gates in a box without registers hang where the gates of the level above do
      foreach sink $child_gates {
        [lindex $sink 0] connect $net
      }
    }
  }
}

foreach sink [concat $registers $gates] {
  [lindex $sink 0] disconnect
}
set centre_x [expr {($x_min + $x_max) / 2.0}]
set centre_y [expr {($y_min + $y_max) / 2.0}]
register_tree_node [list $x_min $y_min $x_max $y_max] $registers $gates 0 core_regs_tree $root_net $centre_x $centre_y

# Legal and fixed, so that later legalizations keep the arms equal
detailed_placement
foreach name $::register_tree_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
puts [format "register_tree: %d registers and %d clock gates on %d taps of %.1f x %.1f um, %d levels, %d buffers" \
  [llength $registers] [llength $gates] [llength $::register_taps] [ord::dbu_to_microns [expr {round($width)}]] \
  [ord::dbu_to_microns [expr {round($height)}]] $levels [llength $::register_tree_cells]]

# ----------------------------------------------------------------------------
# Nets for the builder
# ----------------------------------------------------------------------------

# Every net that a clock reaches through buffers, multiplexers and clock gates and
# that clocks a register or a gate, except the arms of this tree. The builder
# takes the names as one string, split at spaces. The
# builder then builds the taps, the gated nets and the other clocks, and leaves
# the arms as they are.
set arms [dict create]
foreach name $::register_tree_nets {
  dict set arms $name 1
}
set clock_nets {}
set seen [dict create]
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [$bterm getIoType] eq "INPUT"} {
      lappend pending [$bterm getNet]
    }
  }
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set has_sink 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      # A lane's clock pin alone is no tree (the builder skips such a net)
      continue
    }
    if {[regexp {^(SDF|DFF|DLL)} [$master getName]]} {
      set has_sink 1
      continue
    }
    if {[regexp {^ICG} [$master getName]]} {
      set has_sink 1
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  if {$has_sink && ![dict exists $arms [$net getName]]} {
    lappend clock_nets [$net getName]
  }
}
# A net driven by a multiplexer gets a root buffer of its own at its sinks' centre,
# and the buffer's net goes on the list. The builder clones a multiplexer whose
# registers lie far apart (the AXI clock's got a clone with 163 of its 179
# registers, probe on the placement of run top-grt-18), and with a list of nets
# it builds no tree on the clone's net, which then drove its registers
# unbuffered, about 330 ps behind the core registers at SS.
set listed {}
set root_index 0
foreach name $clock_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
    lappend listed $name
    continue
  }
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  set output [register_tree_buffer clock_root_$root_index [expr {$sum_x / [llength $loads]}] \
    [expr {$sum_y / [llength $loads]}] $net]
  foreach iterm $loads {
    $iterm connect $output
  }
  lappend listed [$output getName]
  incr root_index
}
set clock_nets $listed
detailed_placement
foreach index [lsearch -all $::register_tree_cells clock_root_*] {
  [$block findInst [lindex $::register_tree_cells $index]] setPlacementStatus FIRM
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets " "]]
puts "register_tree: the builder takes [llength $clock_nets] clock nets, $root_index behind a root buffer of their own"

# ----------------------------------------------------------------------------
# Nets left without a tree
# ----------------------------------------------------------------------------

# After the builder, no net may still clock more than twice the registers that a
# cluster holds: such a net got no tree (see the root buffers above). The
# builder's own leaves hold up to a few more than a cluster (22 for clusters of
# 20 on the lane views of run lane-eco-20); the unbuilt net held 163.
proc check_clock_nets_built {} {
  set missed {}
  foreach net [$::register_tree_block getNets] {
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && [regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks > 2 * $::env(CTS_CLUSTER_SIZE)} {
      lappend missed "[$net getName] ($sinks)"
    }
  }
  if {[llength $missed] > 0} {
    error "register_tree: clock nets without a tree: $missed"
  }
  puts "register_tree: every clock net has a tree"
}

# ----------------------------------------------------------------------------
# Taps matched after the tree
# ----------------------------------------------------------------------------

# Median clock arrival of a tap's registers, over up to 40 of them
proc register_tap_arrival {instances} {
  set step [expr {max(1, [llength $instances] / 40)}]
  set arrivals {}
  for {set index 0} {$index < [llength $instances]} {incr index $step} {
    set arrival [get_property [get_pins [lindex $instances $index]/CLK] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  return [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
}

# A tap over few registers gets a shorter tree from the builder than one over
# many. Delay buffers go in ahead of each early tap until its median arrival lies
# within half a buffer of the latest tap's. Needs constraints and propagated clocks.
proc balance_register_taps {} {
  set block $::register_tree_block
  set arrivals [dict create]
  foreach tap $::register_taps {
    lassign $tap name instances
    dict set arrivals $name [register_tap_arrival $instances]
  }
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  set low    [tcl::mathfunc::min {*}[dict values $arrivals]]
  set added 0
  foreach tap $::register_taps {
    lassign $tap name instances
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set now [dict get $arrivals $name]
    set count 0
    while {$target - $now > $::env(REGISTER_TREE_TAP_STEP) / 2.0 && $count < 12} {
      insert_buffer -buffer_cell $::env(REGISTER_TREE_DELAY_CELL) -load_pins [get_pins $name/A] \
        -location $location -buffer_name ${name}_delay_$count -net_name ${name}_delay_net_$count
      incr count
      incr added
      set now [register_tap_arrival $instances]
    }
    dict set arrivals $name $now
  }
  set after_low  [tcl::mathfunc::min {*}[dict values $arrivals]]
  set after_high [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts [format "register_tree: tap medians %.1f to %.1f ps before, %.1f to %.1f ps after %d delay buffers" \
    $low $target $after_low $after_high $added]
}
