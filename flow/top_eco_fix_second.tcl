# ============================================================================
# top_eco_fix_second.tcl
# Second repair pass of the top's last ECO: flow/top_eco_fix.tcl, pin swaps off
# ============================================================================

# The steps and environment are those of flow/top_eco_fix.tcl, run on the first
# pass's routed and extracted layout (13_5_eco to 13_eco). Its setup repair
# (repair_timing -setup) stopped OpenROAD with signal 11 in that step on run
# top-finish-35: SwapPinsMove, dbITerm::disconnect, GlobalRouter::addDirtyNet,
# at the first of 4 endpoints below the margin. Here repair_timing runs without
# pin swaps; its other moves are as in the first pass.
rename repair_timing repair_timing_with_pin_swaps
proc repair_timing {args} {
  repair_timing_with_pin_swaps {*}$args -skip_pin_swap
}
source [file join [file dirname [info script]] top_eco_fix.tcl]
