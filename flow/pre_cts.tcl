# ============================================================================
# pre_cts.tcl
# Clock wire model and memory clock pins
# ============================================================================

# Clock wires on M5
# The platform's clock estimate is 51 ohm/um, M5 has 19.
set_wire_rc -clock -layer M5

# Forwarded clock net released
# Placement kept it from repair, but the tree builder must be free to edit it.
set forwarded [[ord::get_db_block] findBTerm tx_fclk]
if {$forwarded ne "NULL" && [$forwarded getNet] ne "NULL"} {
  [$forwarded getNet] setDoNotTouch 0
}

# Memory clock pins off the tree
# The builder would put memories on a macro tree of their own, clocked well ahead of
# the flops. The pins are hung on the register tree again after the tree is built.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "bf_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL"} {
      continue
    }
    set lib_pin [get_lib_pins -quiet [$master getName]/$pin]
    if {$lib_pin ne "" && [get_property [lindex $lib_pin 0] is_clock]} {
      lappend ::memory_clock_pins [list [$inst getName] $pin [$net getName]]
      $iterm disconnect
    }
  }
}
puts "pre_cts: [llength $::memory_clock_pins] memory clock pins taken off the tree"
