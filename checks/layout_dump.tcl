# ============================================================================
# layout_dump.tcl
# Instances, outlines and core of one database
# ============================================================================

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "layout_dump: $::env(CHECK_ODB) holds no block"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {rect} {
  global dbu
  return [format "%.4f %.4f %.4f %.4f" [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] \
    [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}]]
}

set out [open $::env(CHECK_DUMP) w]
puts $out "die [microns [$block getDieArea]]"
puts $out "core [microns [$block getCoreArea]]"

# Name on a line of its own, so that no name can shift the fields
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "inst [$master getName] [$master getType] [$inst getPlacementStatus] [microns [$inst getBBox]]"
  puts $out "name [$inst getName]"
}
puts $out "end"
close $out
