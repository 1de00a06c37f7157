# ============================================================================
# core_trunk.tcl
# Balanced core_clk trunk to the lanes in the corridor
# ============================================================================

set block [ord::get_db_block]
set ::trunk_block  $block
set ::trunk_cells  {}

# Trunk buffer
# On a 280 um line with two repeaters the f-type buffer was 5 to 18 ps faster at SS
# than BUFx12, BUFx16f or BUFx24. It takes the tree's threshold voltage, so that the
# trunk and the register tree track each other across corners.
regexp {_(L|SL|R)$} [lindex $::env(CTS_BUF_LIST) 0] -> trunk_vt
set ::trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$trunk_vt]

# Repeater spacing
# The same line was slower with every repeater added beyond two (93 um apart). The
# shared script's repair_clock_nets buffers any clock net that runs over 100 um from
# its driver, and does it unevenly, so every net of the trunk stays under 95 um.
set ::trunk_spacing [ord::microns_to_dbu 95]

# ----------------------------------------------------------------------------
# Lane pins and corridor
# ----------------------------------------------------------------------------

# Lane pins, north first
set lane_pins {}
set east_edge 0
foreach entry $::lane_clock_pins {
  set inst_name [lindex $entry 0]
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm core_clk] getAvgXY] found x y
  lappend lane_pins [list $inst_name $x $y]
  set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
}
set lane_pins [lsort -integer -decreasing -index 2 $lane_pins]

# Corridor
# The floorplan keeps it free of logic with a soft blockage that starts at the
# lanes' east edge. The trunk runs down its middle.
set corridor ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box xMin] == $east_edge} {
    set corridor $box
  }
}
if {$corridor eq ""} {
  error "core_trunk: no soft blockage starts at the lanes' east edge ($east_edge)"
}
set ::trunk_x  [expr {([$corridor xMin] + [$corridor xMax]) / 2}]
set middle_y   [expr {([lindex $lane_pins 0 2] + [lindex $lane_pins end 2]) / 2}]
set ::trunk_middle_y $middle_y

# Cell centred on (x, y)
proc place_centred {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Repeaters a straight run of the given length needs
proc repeaters {length} {
  return [expr {max(0, int(ceil(double($length) / $::trunk_spacing)) - 1)}]
}

# One buffer, centred on (x, y), driving a net of its own
proc trunk_buffer {name x y input_net} {
  set inst [odb::dbInst_create $::trunk_block $::trunk_master $name]
  place_centred $inst $x $y
  set output [odb::dbNet_create $::trunk_block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $name
  return $output
}

# ----------------------------------------------------------------------------
# Scan clock multiplexer at the port
# ----------------------------------------------------------------------------

# The builder moves the multiplexer that drives the lanes' net to the centre of the
# register tree and buffers the long port net to it. The multiplexer goes back beside
# the port, and the trunk carries its output down the corridor.
set source_net [$block findNet [lindex $::lane_clock_pins 0 1]]
set multiplexer [[$source_net getFirstOutput] getInst]

# Buffers between the clock port and the multiplexer, port first
set port [$block findBTerm [get_full_name [get_property [get_clocks core_clk] sources]]]
set port_buffers {}
set clock_input ""
foreach iterm [$multiplexer getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[lsearch [lmap bterm [$net getBTerms] {$bterm getName}] [$port getName]] >= 0} {
      set port_buffers $found
      set clock_input $iterm
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set found [linsert $found 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
if {$clock_input eq ""} {
  error "core_trunk: [$multiplexer getName] is not reached from the core_clk port"
}

# Port net to the multiplexer alone
$clock_input disconnect
$clock_input connect [$port getNet]
foreach inst $port_buffers {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

# Multiplexer sized up, below the port
# An AO21x1 that drives the carry took 65 ps at SS.
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [[$block getCoreArea] yMax]
$multiplexer swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_$trunk_vt]
set row_height [[$multiplexer getMaster] getHeight]
place_centred $multiplexer $port_x [expr {$port_y - $row_height / 2}]
lappend ::trunk_cells [$multiplexer getName]
puts [format "core_trunk: %d port buffers removed, %s beside the port" [llength $port_buffers] [$multiplexer getName]]

# ----------------------------------------------------------------------------
# Carry down the corridor
# ----------------------------------------------------------------------------

# A buffer goes, and its loads hang on the net given
proc bypass_buffer {inst net} {
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  odb::dbInst_destroy $inst
  foreach load $loads {
    $load connect $net
  }
  odb::dbNet_destroy $output
}

# Wire repeaters that the builder put on the multiplexer's net (named wire* by its
# long-net repair) go, and their loads hang on that net again. Left in, the
# repeaters from the multiplexer at the port to the registers' H-tree root made
# the feed below run back north and down again through seven of them (about 100
# ps at SS, probe on the placement of run top-grt-18).
set removed_repeaters 0
set found 1
while {$found} {
  set found 0
  foreach iterm [$source_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match wire* [$inst getName]]
        || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    bypass_buffer $inst $source_net
    incr removed_repeaters
    set found 1
    break
  }
}
puts "core_trunk: $removed_repeaters wire repeaters removed from [$source_net getName]"

# The tree's loads come off the multiplexer and are fed again from the corridor's
# middle, where the carry ends.
set tree_loads {}
set sum_x 0
set sum_y 0
foreach iterm [$source_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_loads $iterm
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
}
foreach iterm $tree_loads {
  $iterm disconnect
}
set tree_x [expr {$sum_x / [llength $tree_loads]}]
set tree_y [expr {$sum_y / [llength $tree_loads]}]

# A root buffer of the builder that is out of the feed's reach moves halfway towards
# the middle, where it takes the place of a repeater. The registers' H-tree
# (register_tree.tcl) is fixed and stays where it is.
set tree_reach 0
foreach iterm $tree_loads {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {abs($x - $::trunk_x) + abs($y - $middle_y) > $::trunk_spacing && [regexp {^BUF} [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] ne "FIRM"} {
    set x [expr {($x + $::trunk_x) / 2}]
    set y [expr {($y + $middle_y) / 2}]
    $inst setLocation $x $y
  }
  set tree_reach [expr {max($tree_reach, abs($x - $::trunk_x) + abs($y - $middle_y))}]
}

# First buffer beside the multiplexer, then evenly spaced repeaters
# The last repeater's net reaches the middle, where the trunk, the register tree
# feed and the early feed take it.
set carry_top [expr {$port_y - 3 * $row_height / 2}]
set net [trunk_buffer core_carry_0 $port_x $carry_top $source_net]
set count [repeaters [expr {$carry_top - $middle_y}]]
for {set step 1} {$step <= $count} {incr step} {
  set y [expr {$carry_top - ($carry_top - $middle_y) * $step / ($count + 1)}]
  set net [trunk_buffer core_carry_$step $::trunk_x $y $net]
}
set split_net $net
puts [format "core_trunk: %d buffers over %.1f um from %s to the corridor's middle" [expr {$count + 1}] \
  [ord::dbu_to_microns [expr {$carry_top - $middle_y}]] [$multiplexer getName]]

# Register tree feed
# One buffer at the middle drives the wire to the builder's root, with repeaters
# where its farthest load is out of reach.
set net [trunk_buffer core_tree_feed_0 $::trunk_x $middle_y $split_net]
set count [repeaters $tree_reach]
for {set step 1} {$step <= $count} {incr step} {
  set x [expr {$::trunk_x + ($tree_x - $::trunk_x) * $step / ($count + 1)}]
  set y [expr {$middle_y + ($tree_y - $middle_y) * $step / ($count + 1)}]
  set net [trunk_buffer core_tree_feed_$step $x $y $net]
}
set tree_net $net
foreach iterm $tree_loads {
  $iterm connect $tree_net
}

# Early sinks on a buffer of their own at the middle
# The shared script hangs them on the net named here, which then stays off both
# balanced sides.
set early_net [trunk_buffer core_early_feed $::trunk_x $middle_y $split_net]
set early_sinks {}
foreach entry $::early_clock_sinks {
  lassign $entry inst_name net_name
  if {$net_name eq [$source_net getName]} {
    set net_name [$early_net getName]
  }
  lappend early_sinks [list $inst_name $net_name]
}
set ::early_clock_sinks $early_sinks

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Branch over a group of lanes, tapped midway between its outer pins
# Each half of the group hangs on a branch of its own, so every path from the root
# to a pin has the same length and the same loads wherever the pins are evenly spaced.
# The last level drives a pair of pins.
# The lanes' pins named by pin_name hang on it, and its cells take the prefix.
proc trunk_branch {pins input_net parent_y level index {pin_name core_clk} {prefix core_trunk}} {
  set y [expr {([lindex $pins 0 2] + [lindex $pins end 2]) / 2}]
  set count [repeaters [expr {abs($y - $parent_y)}]]
  set net $input_net
  for {set step 1} {$step <= $count} {incr step} {
    set between [expr {$parent_y + ($y - $parent_y) * $step / ($count + 1)}]
    set net [trunk_buffer ${prefix}_${level}_${index}_$step $::trunk_x $between $net]
  }
  set net [trunk_buffer ${prefix}_${level}_$index $::trunk_x $y $net]
  if {[llength $pins] <= 2} {
    foreach pin $pins {
      [[$::trunk_block findInst [lindex $pin 0]] findITerm $pin_name] connect $net
    }
    return
  }
  set half [expr {[llength $pins] / 2}]
  incr level
  trunk_branch [lrange $pins 0 [expr {$half - 1}]] $net $y $level [expr {2 * $index}] $pin_name $prefix
  trunk_branch [lrange $pins $half end] $net $y $level [expr {2 * $index + 1}] $pin_name $prefix
}

trunk_branch $lane_pins $split_net $middle_y 0 0

# ----------------------------------------------------------------------------
# Long nets of the register tree
# ----------------------------------------------------------------------------

# Over the accumulators the builder left nets that run more than 100 um from their
# driver to a leaf, which the shared script's repair_clock_nets then buffers on the
# far side alone (40 registers up to 40 ps late after global routing). Such a driver
# moves towards its loads until the farthest lies within 70 um, since the routed path
# to it is longer than the straight distance, as long as the net that feeds it stays
# within reach.
set tree_reach_limit [ord::microns_to_dbu 70]
proc farthest_load {net x y} {
  set farthest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
    }
  }
  return $farthest
}

set moved 0
set pending [list $tree_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [lsearch $::trunk_cells [[$driver getInst] getName]] >= 0
      || [[$driver getInst] getPlacementStatus] eq "FIRM"} {
    continue
  }
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  if {[farthest_load $net $x $y] <= $tree_reach_limit} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
      incr count
    }
  }
  set input [[$inst findITerm A] getNet]
  lassign [[[$input getFirstOutput] getInst] getLocation] parent_x parent_y
  for {set step 1} {$step <= 10} {incr step} {
    set new_x [expr {$x + ($sum_x / $count - $x) * $step / 10}]
    set new_y [expr {$y + ($sum_y / $count - $y) * $step / 10}]
    $inst setLocation $new_x $new_y
    if {[farthest_load $input $parent_x $parent_y] > $::trunk_spacing} {
      $inst setLocation $x $y
      break
    }
    if {[farthest_load $net $new_x $new_y] <= $tree_reach_limit} {
      incr moved
      break
    }
  }
}
puts "core_trunk: $moved drivers of long register tree nets moved towards their loads"

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# Each memory clock pin gets a leaf buffer of its own, a copy of the nearest register
# leaf fed from the same net and placed halfway to the pin. Hung on that leaf, as the
# shared script does it, a memory's 25 fF clock pin made the memory and the leaf's
# registers up to 25 ps later than the rest. The shared script then finds no pins
# left to hang.

# Register leaves of the core_clk tree
# They are found through buffers alone, so that no memory is hung behind a clock gate.
set leaves {}
set pending [list $source_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^BUF} [[$load getMaster] getName]]} {
      lappend pending [[$load findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[$load getMaster] getName]]} {
      set drives_register 1
    }
  }
  if {$drives_register && $driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    lappend leaves [$driver getInst]
  }
}

# Leaf buffer copies
set memory_pins {}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set index [llength $memory_pins]
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_memory_$index]
  set output [odb::dbNet_create $block clknet_memory_$index]
  $output setSigType CLOCK
  lassign [$nearest getLocation] x y
  $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  lappend memory_pins [$iterm getName]
}
set ::memory_clock_pins {}
puts "core_trunk: [llength $memory_pins] memory clock pins on leaf buffers of their own"

# ----------------------------------------------------------------------------
# Lanes matched to the register tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] read_constraints.tcl]
read_constraints $::env(BF_SDC)

# Lane flops lie 224.9 to 254.6 ps behind the lane's core_clk pin at SS (clock_tree
# check of the routed lane, port drive included).
set ::lane_earliest 224.9
set ::lane_latest   254.6

proc lane_pin_mean {} {
  set sum 0.0
  foreach entry $::lane_clock_pins {
    set sum [expr {$sum + [get_property [get_pins [lindex $entry 0]/core_clk] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $::lane_clock_pins]}]
}

# Registers behind clock gates
# They are left out of the reference, as in the shared script, which matches them to
# the register tree afterwards.
set ::gated_registers [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[regexp {^BUF} [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      } else {
        dict set ::gated_registers [$load getName] 1
      }
    }
  }
}

# Reference registers and memories
set ::reference_pins {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [dict exists $::gated_registers [$inst getName]]
      || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins [$clock_pin getName]]
  if {[get_name [get_property $pin clocks]] eq "core_clk"} {
    lappend ::reference_pins $pin
  }
}

foreach name $memory_pins {
  lappend ::reference_pins [get_pins [string map {\\ ""} $name]]
}

proc register_arrivals {} {
  set arrivals {}
  foreach pin $::reference_pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [lsort -real $arrivals]
}

# Delay buffers ahead of whichever side is early
# The early side is the one whose window of arrivals has the earlier middle. Lanes
# early: buffers ahead of the trunk's root. Registers early: buffers after the
# register tree's feed, placed at the builder's root, which also delays the clock
# gates. The shared script matches the clock gates and the AXI clock to the register
# tree afterwards.
#
# After global routing the register tree's sinks came 10 to 35 ps later against
# the lanes than after the tree (run top-route-15). Buffers therefore go in only
# while the estimated flat skew is over 60 ps, on one side only, until that is met
# or the early side changes. With the registers' H-tree their own window is about
# 45 ps wide (register_tree.tcl), and the lanes' 30 ps.
# One delay buffer ahead of a trunk's root buffer, at the corridor's middle
proc trunk_delay {root_name buffer_name} {
  insert_buffer -buffer_cell [$::trunk_master getName] -load_pins [get_pins $root_name/A] \
    -location [list [ord::dbu_to_microns $::trunk_x] [ord::dbu_to_microns $::trunk_middle_y]] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  set root_input [[$::trunk_block findInst $root_name] findITerm A]
  lappend ::trunk_cells [[[[$root_input getNet] getFirstOutput] getInst] getName]
}

proc flat_window {} {
  set pins [lane_pin_mean]
  set arrivals [register_arrivals]
  return [list [expr {$pins + $::lane_earliest}] [expr {$pins + $::lane_latest}] \
    [lindex $arrivals 0] [lindex $arrivals end]]
}
proc flat_skew {window} {
  lassign $window lane_low lane_high top_low top_high
  return [expr {max($lane_high, $top_high) - min($lane_low, $top_low)}]
}
proc lanes_early {window} {
  lassign $window lane_low lane_high top_low top_high
  return [expr {$lane_low + $lane_high < $top_low + $top_high}]
}

set tree_pins [get_pins [lmap iterm $tree_loads {$iterm getName}]]
set tree_location [list [ord::dbu_to_microns $tree_x] [ord::dbu_to_microns $tree_y]]
set delay_cell [$::trunk_master getName]
set window [flat_window]
set lanes_early [lanes_early $window]
set trunk_delays 0
set tree_delays 0
while {[flat_skew $window] > 60.0 && [lanes_early $window] == $lanes_early
       && $trunk_delays + $tree_delays < 20} {
  puts [format "core_trunk: flat skew %.1f ps, lane flops %.1f to %.1f ps, registers and memories %.1f to %.1f ps" \
    [flat_skew $window] {*}$window]
  if {$lanes_early} {
    trunk_delay core_trunk_0_0 core_trunk_delay_$trunk_delays
    incr trunk_delays
  } else {
    insert_buffer -buffer_cell $delay_cell -load_pins $tree_pins -location $tree_location \
      -buffer_name core_tree_delay_$tree_delays -net_name core_tree_delay_net_$tree_delays
    incr tree_delays
  }
  set window [flat_window]
}
puts "core_trunk: $trunk_delays delay buffers ahead of the trunk, $tree_delays ahead of the register tree"

# ----------------------------------------------------------------------------
# Lanes' scan clock trunk
# ----------------------------------------------------------------------------

# In shift mode a lane's link tree runs from its scan_clk pin and its core tree
# from its core_clk pin, which then carries scan_clk through the root
# multiplexer, and the lane's own sign-off times both pins at one arrival. The
# builder left the eight scan_clk pins on one net of a BUFx24 157 um from the
# scan_clk port (run top-cts-19), and the routed top of run top-route-15 missed
# flat shift hold by 314.6 ps at the lanes' link reset synchronizers, whose
# reset leaves a core_clk flop. The scan_clk pins get a trunk of the core
# trunk's shape from a carry that runs from the scan_clk port along the north
# edge and down the corridor, and delay buffers at its split until their mean
# arrival reaches that of the core_clk pins.
set scan_pins {}
set scan_port_net ""
foreach entry $::lane_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  set iterm [$inst findITerm scan_clk]
  # The scan clock port: through the buffers ahead of the pin
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set net "NULL"
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    error "core_trunk: [$inst getName]/scan_clk is not reached from a port through buffers"
  }
  set scan_port_net $net
  lassign [$iterm getAvgXY] found x y
  lappend scan_pins [list [$inst getName] $x $y]
  $iterm disconnect
}
set scan_pins [lsort -integer -decreasing -index 2 $scan_pins]
set scan_port [lindex [$scan_port_net getBTerms] 0]
set scan_box [[lindex [$scan_port getBPins] 0] getBBox]
set scan_port_x [expr {([$scan_box xMin] + [$scan_box xMax]) / 2}]

# Carry: one buffer at the port, then repeaters evenly spaced on the path along
# the north edge to the corridor and down it to the middle
set scan_top [expr {$port_y - 5 * $row_height / 2}]
set net [trunk_buffer scan_carry_0 $scan_port_x $scan_top $scan_port_net]
set along [expr {abs($::trunk_x - $scan_port_x)}]
set length [expr {$along + $scan_top - $middle_y}]
set count [repeaters $length]
for {set step 1} {$step <= $count} {incr step} {
  set distance [expr {$length * $step / ($count + 1)}]
  if {$distance <= $along} {
    set x [expr {$scan_port_x + ($::trunk_x > $scan_port_x ? $distance : -$distance)}]
    set y $scan_top
  } else {
    set x $::trunk_x
    set y [expr {$scan_top - ($distance - $along)}]
  }
  set net [trunk_buffer scan_carry_$step $x $y $net]
}
set scan_split_net $net

# The port's other loads (its buffer towards the root multiplexers) move to the
# carry buffer nearest to them, so that the port's net stays short and shift
# mode reaches the multiplexers through the carry
foreach iterm [$scan_port_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [$inst getName] eq "scan_carry_0"} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  for {set step 0} {$step <= $count} {incr step} {
    set carry [$block findInst scan_carry_$step]
    lassign [$carry getLocation] carry_x carry_y
    set distance [expr {abs($carry_x - $x) + abs($carry_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $carry
      set nearest_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect [[$nearest findITerm Y] getNet]
  puts "core_trunk: [$inst getName] moved from the scan_clk port to [$nearest getName]"
}

# Buffers that placement put on the way to the multiplexers go (the port buffer,
# a BUFx24 that drove the lane pins and a slew buffer in run top-cts-19), and
# their loads hang on the carry directly
set collapsed 0
set found 1
while {$found} {
  set found 0
  for {set step 0} {$step <= $count && !$found} {incr step} {
    set carry_net [[[$block findInst scan_carry_$step] findITerm Y] getNet]
    foreach iterm [$carry_net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]
          || [lsearch $::trunk_cells [$inst getName]] >= 0} {
        continue
      }
      bypass_buffer $inst $carry_net
      incr collapsed
      set found 1
      break
    }
  }
}
puts "core_trunk: $collapsed buffers removed between the scan carry and the root multiplexers"
trunk_branch $scan_pins $scan_split_net $middle_y 0 0 scan_clk scan_trunk

# Matched to the core_clk pins as shift mode clocks both: a clock on the scan
# port for the measure, and the test mode set, so that the root multiplexer
# passes it to the core trunk
create_clock -name scan_trunk_probe -period 10000 [get_ports [$scan_port getName]]
set_propagated_clock [get_clocks scan_trunk_probe]
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
proc scan_pin_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins [lindex $pin 0]/scan_clk] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set scan_delays 0
set scan_mean [scan_pin_mean $scan_pins]
set core_mean [lane_pin_mean]
set scan_before $scan_mean
while {$core_mean - $scan_mean > 10.0 && $scan_delays < 20} {
  trunk_delay scan_trunk_0_0 scan_trunk_delay_$scan_delays
  incr scan_delays
  set scan_mean [scan_pin_mean $scan_pins]
}
puts [format "core_trunk: shift mode, lanes' scan_clk pins %.1f -> %.1f ps with %d delay buffers, core_clk pins %.1f ps" \
  $scan_before $scan_mean $scan_delays $core_mean]
delete_clock [get_clocks scan_trunk_probe]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Legalize and report
# ----------------------------------------------------------------------------

# The trunk is fixed once legal, so that the later legalizations in the flow
# cannot pull its buffers apart.
detailed_placement
foreach name $::trunk_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
estimate_parasitics -placement

foreach name $::trunk_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "core_trunk: %-24s %-20s %8.3f %8.3f" $name [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach entry $::lane_clock_pins {
  set pin [get_pins [lindex $entry 0]/core_clk]
  puts [format "core_trunk: %-10s core_clk %7.1f ps, slew %5.1f ps" [lindex $entry 0] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
set window [flat_window]
puts [format "core_trunk: flat skew %.1f ps, lane flops %.1f to %.1f ps, registers and memories %.1f to %.1f ps" \
  [flat_skew $window] {*}$window]
