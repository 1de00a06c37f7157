# ============================================================================
# flat_load.tcl
# One corner and one mode of the flat design, or of the lane alone
# ============================================================================

# One corner a session. With several loaded, a generated clock's latency mixes
# the corners (slow data against a fast strobe).

# Libraries of the corner
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
# The SRAM views are in ns, so a cell library must come first to keep ps
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "flat_load: the session's time unit is not ps"
}

# Netlists
if {$::env(CHECK_DESIGN) eq "flat"} {
  read_verilog $::env(CHECK_TOP_NETLIST)
  read_verilog $::env(CHECK_LANE_NETLIST)
  link_design bf_top
  set lanes {}
  foreach lane $::env(CHECK_LANES) {
    set cell [get_cells -quiet $lane]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "bf_lane"} {
      error "flat_load: no bf_lane instance $lane in the top's netlist"
    }
    lappend lanes $lane
  }
} else {
  read_verilog $::env(CHECK_LANE_NETLIST)
  link_design bf_lane
}
if {[llength [get_lib_cells -quiet */bf_lane]] > 0} {
  error "flat_load: a Liberty view of bf_lane is loaded, so the lanes are not flat"
}

# Parasitics, each lane's under its instance
if {$::env(CHECK_DESIGN) eq "flat"} {
  read_spef $::env(CHECK_TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(CHECK_LANE_SPEF)
  }
} else {
  read_spef $::env(CHECK_LANE_SPEF)
}

# Constraints of the mode, with the tree built
# The SDC's port budgets count from the registers' mean clock arrival, which is
# taken from the propagated tree once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Lane crossings
# The top's SDC times the lanes by their Liberty views, so it holds none of the
# lanes' own exceptions between rx_fclk and core_clk. Those of the lane's SDC of
# the same mode are applied once for each lane, with rx_fclk renamed to that
# lane's link clock. A lane port in -from or -to becomes -through the lane's pin
# of that name (the scan ports' four-period bound). The lane's exception on its
# scan flops' D pins is the top's own in the flat netlist, where the top's SDC
# finds every scan flop of both levels, and its shift-mode bound on its
# functional inputs is left out, because the top drives those pins and its SDC
# times them. Any other kind of lane exception stops the session, so that none
# is dropped unseen.
if {$::env(CHECK_DESIGN) eq "flat"} {
  set file [open $::env(CHECK_LANE_SDC)]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  namespace eval ::lane_sdc {}
  set crossings {}
  set port_option {-(from|to) \[get_ports \{([^\}]+)\}\]}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^set\s+(\w+)\s+([-0-9.eE]+)$} $line -> name value]} {
      set ::lane_sdc::$name $value
    } elseif {$line eq {set_false_path -hold -to $scan_data_pins} || [regexp {\$data_inputs$} $line]} {
      puts "lane exception left to the top's SDC: $line"
    } elseif {[regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_clock_groups)\M} $line]} {
      set rest [regsub -all -- $port_option $line ""]
      if {[regexp {get_(ports|pins|cells|nets)\M} $rest] || ![regexp {get_clocks} $line]} {
        error "flat_load: lane exception with no flat equivalent: $line"
      }
      lappend crossings $line
    }
  }
  foreach lane $lanes {
    regexp {(\d+)$} $lane -> index
    foreach line $crossings {
      set mapped [regsub -all {\mrx_fclk\M} $line "rx_fclk_$index"]
      set mapped [regsub -all -- $port_option $mapped "-through \[get_pins \{$lane/\\2\}\]"]
      puts "lane crossing: $mapped"
      namespace eval ::lane_sdc $mapped
    }
  }
}

# Nominal delays for latency and skew
# The OCV derates widen early against late by 10%, which is margin for slack and
# no part of a tree's own insertion delay or skew.
if {[info exists ::env(CHECK_NOMINAL)] && $::env(CHECK_NOMINAL)} {
  unset_timing_derate
}

sta::find_timing_cmd 1

# Parasitic coverage
# A driver with no load (the tree's dummy loads, unread SRAM outputs and
# address bits) has no wire to extract.
proc has_load {name} {
  if {[llength [get_pins -quiet $name]] == 1} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq "NULL"} {
      return 0
    }
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] != 1} {
    return 1
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set missing [dict create unannotated 0 partially_annotated 0]
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partially_annotated
  } elseif {$section ne "" && [string trim $line] ne ""} {
    set name [string trim $line]
    if {![has_load $name]} {
      continue
    }
    if {[dict get $missing $section] < 5} {
      puts "$section driver: $name"
    }
    dict incr missing $section
  }
}
if {$section eq ""} {
  error "flat_load: no parasitic annotation report"
}
dict for {kind count} $missing {
  puts "FIGURE ${kind}_drivers $count drivers"
}
