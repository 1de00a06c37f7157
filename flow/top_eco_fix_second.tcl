# ============================================================================
# top_eco_fix_second.tcl
# Second repair pass of the top's last ECO: flow/top_eco_fix.tcl, pin swaps off
# ============================================================================

# The steps and environment are those of flow/top_eco_fix.tcl, run on the first
# pass's routed and extracted layout (13_5_eco to 13_eco). Its setup repair
# (repair_timing -setup) stopped OpenROAD with signal 11 in that step on run
# top-finish-35: SwapPinsMove, dbITerm::disconnect, GlobalRouter::addDirtyNet,
# at the first of 4 endpoints below the margin; with pin swaps off, it stopped
# the same way in UnbufferMove (Resizer::makeBufferedNetGroute,
# GlobalRouter::getPinGridPositions), and with buffer removal off too, in
# VTSwapSpeedMove (dbInst::swapMaster, GRouteDbCbk::instItermsDirty,
# GlobalRouter::addDirtyNet). The sessions that did not stop (this stage's first
# pass, and the same steps on top-finish-34's layout, 14_eco) had run
# repair_design before repair_timing, as they had slew violations; this pass has
# none, so the step skips it. Here repair_design runs ahead of repair_timing in
# every case, with the step's slew margin, and repair_timing runs without pin
# swaps and buffer removal. Why the router's callback fails without it was not
# traced.
rename repair_timing repair_timing_all_moves
proc repair_timing {args} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  repair_timing_all_moves {*}$args -skip_pin_swap -skip_buffer_removal
}
source [file join [file dirname [info script]] top_eco_fix.tcl]
