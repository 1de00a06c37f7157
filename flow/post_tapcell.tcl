# ============================================================================
# post_tapcell.tcl
# Physical-only cells out of hard blockages
# ============================================================================

# The lane channels are hard blockages, but tap and edge insertion fills every row
# that crosses them, and detailed placement then rejects those cells (DPL-0033).
set block [ord::get_db_block]
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^(TAP_|PHY_EDGE_)} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "post_tapcell: $removed tap and edge cells removed from hard blockages"
