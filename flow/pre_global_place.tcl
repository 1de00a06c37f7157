# ============================================================================
# pre_global_place.tcl
# Output link flops fixed beside the east pins
# ============================================================================

set block [ord::get_db_block]

# Forwarded clock net kept out of repair
# tx_fclk carries a generated clock on its output port. Timing-driven placement lost
# that path while rebuffering the port net (RSZ-2006) and then crashed the timer, so
# the net stays as synthesized, driven by the divider's output flop through one inverter.
[[$block findBTerm tx_fclk] getNet] setDoNotTouch 1

# Wirelength-driven placement
# Timing-driven placement of the top aborts (signal 6) in the timer while rebuffering
# a net in its second timing pass, with or without the output link flops fixed. The
# global placement step reads this setting after its pre-placement hook.
set ::env(GPL_TIMING_DRIVEN) 0

# ----------------------------------------------------------------------------
# Free sites on a row
# ----------------------------------------------------------------------------

# Fixed cells, macros and hard blockages occupy sites. Cells placed by this script are
# added as they go, so the search never lands two of them on one site.
set ::link_taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::link_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::link_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc link_site_free {x0 y0 x1 y1} {
  foreach box $::link_taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# Place one cell on the row segment nearest to a pin, as far east as it fits
proc link_place {inst location} {
  lassign $location pin_x y
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y) + abs([$box xMax] - $pin_x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (([$box xMax] - $width - [$box xMin]) / $site) * $site}]
  while {$x >= [$box xMin]} {
    if {[link_site_free $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus LOCKED
      lappend ::link_taken [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]
      return
    }
    set x [expr {$x - $site}]
  }
  error "pre_global_place: no free site for [$inst getName] on row [$row getName]"
}

proc link_pin {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    error "pre_global_place: port $name is not placed"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops whose names match a pattern, in name order
proc link_flops {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]
        && [regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "pre_global_place: no flop matches $pattern"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# ----------------------------------------------------------------------------
# Divider and output flops
# ----------------------------------------------------------------------------

# The output flops copy the divider and the serializer one cycle later. They
# are placed side by side, so the forwarded clock and the data leave the block
# with matched wire delays, while the divider's own fanout stays free. The port
# drivers stay free and global placement puts them between the flops and the pins.
set placed 0
foreach inst [link_flops {u_link_out.tx_fclk*}] {
  link_place $inst [link_pin tx_fclk]
  incr placed
}
# Flat names keep the bus index escaped, as in tx_data\[2\]
foreach inst [link_flops {u_link_out.tx_data*}] {
  if {![regexp {tx_data\\?\[([0-9]+)} [$inst getName] -> bit]} {
    error "pre_global_place: no bit index in [$inst getName]"
  }
  link_place $inst [link_pin "tx_data\[$bit\]"]
  incr placed
}
if {$placed != 5} {
  error "pre_global_place: $placed output link flops found, expected 5"
}
puts "pre_global_place: $placed output link flops locked beside the east pins"
