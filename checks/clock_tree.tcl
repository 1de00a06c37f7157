# ============================================================================
# clock_tree.tcl
# core_clk insertion delay and skew, tx_fclk at its pin
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] arrivals.tcl]

set corner $::env(CHECK_CORNER)

# Registers and SRAM clock pins of core_clk
set latencies [sink_latencies core_clk]
if {[dict size $latencies] == 0} {
  error "clock_tree: core_clk reaches no register"
}

# Sinks by unit, a lane's instance or the top
set units [dict create]
dict for {pin latency} $latencies {
  set unit [lindex [split $pin /] 0]
  if {$::env(CHECK_DESIGN) ne "flat"} {
    set unit bf_lane
  } elseif {[lsearch -exact $::env(CHECK_LANES) $unit] < 0} {
    set unit top
  }
  dict lappend units $unit [list $latency $pin]
}
puts [format "%-10s %7s %9s %9s  %s" unit sinks low_ps high_ps "earliest / latest"]
set sinks {}
foreach unit [lsort [dict keys $units]] {
  set sorted [lsort -real -index 0 [dict get $units $unit]]
  lassign [lindex $sorted 0] unit_low low_pin
  lassign [lindex $sorted end] unit_high high_pin
  puts [format "%-10s %7d %9.2f %9.2f  %s / %s" $unit [llength $sorted] $unit_low $unit_high $low_pin $high_pin]
  lappend sinks {*}$sorted
}
set sinks [lsort -real -index 0 $sinks]
set low [lindex $sinks 0 0]
set high [lindex $sinks end 0]

if {$::env(CHECK_DESIGN) eq "flat"} {
  puts [format "FIGURE core_clk_insertion_%s %.2f ps" $corner $high]
  puts [format "FIGURE core_clk_skew_%s %.2f ps" $corner [expr {$high - $low}]]

  # Forwarded clock at its own port
  lassign [forwarded_arrival tx_fclk {tx_data[*]}] rise fall
  puts [format "FIGURE tx_fclk_insertion_%s %.2f ps" $corner [expr {max($rise, $fall)}]]
} else {
  # The SDC's driving cell on core_clk counts in, as in the lane's own runs
  set first 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets core_clk] -filter "direction == input"] {
    set first [expr {max($first, [get_property $pin arrival_max_rise])}]
  }
  puts [format "core_clk port drive and wire to the first cells: %.2f ps" $first]
  puts [format "FIGURE lane_core_clk_insertion %.2f ps" $high]
  puts [format "FIGURE lane_core_clk_skew_%s %.2f ps" $corner [expr {$high - $low}]]
}
