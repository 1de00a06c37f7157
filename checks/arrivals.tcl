# ============================================================================
# arrivals.tcl
# Clock latency at registers and arrival at output ports
# ============================================================================

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Late latency at every register and SRAM clock pin of a clock
# A pin that another clock also reaches is left out, because its arrival can be
# that clock's.
proc sink_latencies {clock_name} {
  set clock [sta::find_clock $clock_name]
  if {$clock eq "NULL"} {
    error "arrivals: no clock $clock_name"
  }
  set shared [dict create]
  foreach other [all_clocks] {
    if {[get_name $other] ne $clock_name} {
      foreach pin [all_registers -clock [get_name $other] -clock_pins] {
        dict set shared [get_full_name $pin] 1
      }
    }
  }
  set latencies [dict create]
  set left_out 0
  foreach edge {rise fall} {
    set edge_time [ps [$clock time $edge]]
    foreach pin [all_registers -${edge}_clock $clock_name -clock_pins] {
      set name [get_full_name $pin]
      if {[dict exists $shared $name]} {
        incr left_out
        continue
      }
      set latency [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
      if {$latency < 0} {
        error "arrivals: $name has a negative latency ($latency ps) on $clock_name"
      }
      if {![dict exists $latencies $name] || $latency > [dict get $latencies $name]} {
        dict set latencies $name $latency
      }
    }
  }
  if {$left_out} {
    puts "arrivals: $left_out register pins that other clocks also reach are left out of $clock_name"
  }
  return $latencies
}

# Late arrival at an output port from the launching edge
# A path's own arrival counts from its clock's first edge, which its tag names.
proc data_arrival {port transition} {
  set ends [find_timing_paths -${transition}_to [get_ports $port] -path_delay max \
              -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    error "arrivals: no $transition path to $port"
  }
  set path [[lindex $ends 0] path]
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock_name mark]} {
    error "arrivals: unparsed tag [$path tag] at $port"
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  set arrival [expr {[ps [$path arrival]] - [ps [[sta::find_clock $clock_name] time $edge]]}]
  puts [format "arrival %-12s %-4s %8.2f ps  launched by %s %s" $port $transition $arrival $clock_name $edge]
  return $arrival
}

# Late arrival of a forwarded clock at its own port
# It is the capture clock of the hold checks on the ports that it times, and its
# latency there runs from the master clock's port through the divider.
proc forwarded_arrival {clock_name ports} {
  set found [dict create]
  foreach end [find_timing_paths -to [get_ports $ports] -path_delay min -group_path_count 1000 \
                 -endpoint_path_count 16] {
    if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock_name} {
      continue
    }
    set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
    set latency [ps [$end target_clk_delay]]
    if {![dict exists $found $edge] || $latency > [dict get $found $edge]} {
      dict set found $edge $latency
    }
  }
  foreach edge {rise fall} {
    if {![dict exists $found $edge]} {
      error "arrivals: no hold check against the $edge edge of $clock_name"
    }
    puts [format "arrival %-12s %-4s %8.2f ps  clock at its port" $clock_name $edge [dict get $found $edge]]
  }
  return [list [dict get $found rise] [dict get $found fall]]
}
