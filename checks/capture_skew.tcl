# ============================================================================
# capture_skew.tcl
# Link capture skew of each lane, one corner
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] arrivals.tcl]

set corner $::env(CHECK_CORNER)

# Data minus clock at one capture flop
proc data_minus_clock {port data_pin transition} {
  set ends [find_timing_paths -from [get_ports $port] -${transition}_to $data_pin -path_delay max \
              -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    error "capture_skew: no $transition path from $port to [get_full_name $data_pin]"
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set clock [ps [$end target_clk_delay]]
  set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
  return [list $data $clock $edge [get_name [$end target_clk]]]
}

puts [format "%-16s %-34s %-5s %-4s %9s %9s %9s" port "capture pin" edge data data_ps clock_ps minus_ps]
for {set lane 0} {$lane < 8} {incr lane} {
  set values [dict create rise {} fall {}]
  set ports [list rx_frame_$lane]
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend ports "rx_data_$lane\[$bit\]"
  }
  foreach port $ports {
    if {[llength [get_ports -quiet $port]] != 1} {
      error "capture_skew: no port $port"
    }

    # Capture flops of the port
    set data_pins {}
    foreach end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100 \
                   -endpoint_path_count 1] {
      lappend data_pins [get_property $end endpoint]
    }
    set edges {}
    foreach data_pin $data_pins {
      foreach transition {rise fall} {
        lassign [data_minus_clock $port $data_pin $transition] data clock edge clock_name
        if {$clock_name ne "rx_fclk_$lane"} {
          error "capture_skew: [get_full_name $data_pin] is captured by $clock_name, not rx_fclk_$lane"
        }
        dict lappend values $transition [expr {$data - $clock}]
        dict set edges $edge 1
        puts [format "%-16s %-34s %-5s %-4s %9.2f %9.2f %9.2f" $port [get_full_name $data_pin] $edge \
          $transition $data $clock [expr {$data - $clock}]]
      }
    }
    if {[lsort [dict keys $edges]] ne [lsort {rise fall}]} {
      error "capture_skew: $port is not captured on both edges of rx_fclk_$lane ([dict keys $edges])"
    }
  }

  # Each data transition on its own, so that a pin's rise-fall difference is no skew
  set spreads {}
  foreach transition {rise fall} {
    set group [dict get $values $transition]
    lappend spreads [expr {[tcl::mathfunc::max {*}$group] - [tcl::mathfunc::min {*}$group]}]
  }
  set both [concat {*}[dict values $values]]
  puts [format "spread lane %d: rise %.2f ps, fall %.2f ps, both transitions together %.2f ps" $lane \
    {*}$spreads [expr {[tcl::mathfunc::max {*}$both] - [tcl::mathfunc::min {*}$both]}]]
  puts [format "FIGURE capture_skew_lane%d_%s %.2f ps" $lane $corner [tcl::mathfunc::max {*}$spreads]]
}
