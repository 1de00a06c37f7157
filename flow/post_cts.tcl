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

# Constraints against the built tree
# Once the grid is built, the supply ports match get_ports, and set_load on a supply
# port crashes the timer. The constraints' set_load is applied to signal ports only.
proc signal_ports_only {objects} {
  set kept {}
  foreach object $objects {
    set bterm [[ord::get_db_block] findBTerm [get_name $object]]
    if {$bterm eq "NULL" || [$bterm getSigType] ni {POWER GROUND}} {
      lappend kept $object
    }
  }
  return $kept
}
rename set_load sdc_set_load
proc set_load {args} {
  sdc_set_load {*}[lrange $args 0 end-1] [signal_ports_only [lindex $args end]]
}
set ::clock_tree_built 1
read_sdc $::env(BF_SDC)
rename set_load {}
rename sdc_set_load set_load
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
