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

# Early clock sinks off the tree
# Registers named in EARLY_CLOCK_SINKS are clocked from a buffer of their own on the
# root net, ahead of the balanced tree. The builder would otherwise delay them with the
# rest to match the clock-gated branches.
set ::early_clock_sinks {}
if {[info exists ::env(EARLY_CLOCK_SINKS)]} {
  foreach inst [$block getInsts] {
    set matched 0
    foreach pattern $::env(EARLY_CLOCK_SINKS) {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
      }
    }
    set clock_pin [$inst findITerm CLK]
    if {!$matched || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    lappend ::early_clock_sinks [list [$inst getName] [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
  if {[llength $::early_clock_sinks] == 0} {
    error "pre_cts: no register matches EARLY_CLOCK_SINKS ($::env(EARLY_CLOCK_SINKS))"
  }
}
puts "pre_cts: [llength $::early_clock_sinks] early clock sinks taken off the tree"
