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
global_connect

# Constraints against the built tree
source [file join [file dirname [info script]] read_constraints.tcl]
read_constraints $::env(BF_SDC)

# Long wires from a root net to an early buffer
if {[llength $::early_clock_sinks] > 0} {
  repair_clock_nets -max_wire_length 100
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
