# ============================================================================
# read_constraints.tcl
# Mode constraints on a database with its grid
# ============================================================================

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

proc read_sdc_signal_ports {path} {
  rename ::set_load ::sdc_set_load
  proc ::set_load {args} {
    sdc_set_load {*}[lrange $args 0 end-1] [signal_ports_only [lindex $args end]]
  }
  read_sdc $path
  rename ::set_load {}
  rename ::sdc_set_load ::set_load
}

# Constraints against a built clock tree
proc read_constraints {path} {
  set ::clock_tree_built 1
  read_sdc_signal_ports $path
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
