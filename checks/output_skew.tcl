# ============================================================================
# output_skew.tcl
# Pin-to-pin skew of the output link, one corner
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] arrivals.tcl]

set corner $::env(CHECK_CORNER)
lassign [forwarded_arrival tx_fclk {tx_data[*]}] clock_rise clock_fall

# Each transition on its own, so that a pin's rise-fall difference is no skew
set spreads {}
foreach transition {rise fall} {
  set values [expr {$transition eq "rise" ? $clock_rise : $clock_fall}]
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend values [data_arrival "tx_data\[$bit\]" $transition]
  }
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  puts [format "spread %s %.2f ps" $transition $spread]
  lappend spreads $spread
}
puts [format "FIGURE output_skew_%s %.2f ps" $corner [tcl::mathfunc::max {*}$spreads]]
