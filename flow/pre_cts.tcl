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

# Early sinks beside their ports
# With EARLY_CLOCK_SINKS_AT_PORTS set, each early sink whose D input comes from an
# input port through buffers alone is put beside that port with those buffers, and
# the multiplexer that drives the sinks' clock net (the RTL's scan clock
# multiplexer) is sized up and put beside the port that it passes. In run
# lane-eco-20 the placer had left the two frame flops 75 um from their port and the
# AO21x1 multiplexer 45 um from rx_fclk; its 121 ps output slew put the capture
# clock at 171 to 180 ps at SS (47 ps in run lane-cts-10), the hold repair padded
# the link inputs unequally (three HB4xp67 on rx_data[0], one on rx_frame) and the
# lane's capture skew read 173.6 ps against 40 ps.
proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  return [list $x $y]
}

# The input port behind a net through buffers alone, and those buffers
proc port_behind {net} {
  set buffers {}
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
      return [list [lindex $bterms 0] $buffers]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return {}
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc move_to {inst location} {
  lassign $location x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set ::early_multiplexers {}
if {[info exists ::env(EARLY_CLOCK_SINKS_AT_PORTS)] && $::env(EARLY_CLOCK_SINKS_AT_PORTS)} {
  set moved 0
  set roots {}
  foreach entry $::early_clock_sinks {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    lappend roots $net_name
    set found [port_behind [[$inst findITerm D] getNet]]
    if {$found eq ""} {
      puts "pre_cts: $inst_name takes no input port through buffers alone, left in place"
      continue
    }
    lassign $found bterm buffers
    set location [port_location $bterm]
    foreach cell [concat $buffers [list $inst]] {
      move_to $cell $location
      incr moved
    }
  }
  foreach net_name [lsort -unique $roots] {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match AO21x* [[$driver getMaster] getName]]} {
      error "pre_cts: the early sinks' clock net $net_name is not driven by an AO21 multiplexer"
    }
    set clock_port ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach bterm [[$iterm getNet] getBTerms] {
          set clock_port $bterm
        }
      }
    }
    if {$clock_port eq ""} {
      error "pre_cts: multiplexer [$driver getName] takes no port"
    }
    regsub {AO21x[0-9]+} [[$driver getMaster] getName] AO21x2 stronger
    $driver swapMaster [[ord::get_db] findMaster $stronger]
    move_to $driver [port_location $clock_port]
    lappend ::early_multiplexers [list [$driver getName] [$clock_port getName]]
    incr moved
    puts "pre_cts: [$driver getName] ($stronger) beside port [$clock_port getName]"
  }
  detailed_placement
  check_placement
  puts "pre_cts: $moved cells put beside their ports"
}
