# ============================================================================
# scan_stitch.tcl
# Stitch scan flops into chains by clock tree
# ============================================================================

namespace eval scan_stitch {
  variable block
  variable test_ports  {scan_clk test_mode scan_en}
  # About 1,500 flops a chain, with some room for growth
  variable max_length  1600
  variable net_root
  variable net_trees
  variable flop_tree
  variable flop_edge
  variable buffer_master
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc scan_stitch::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_stitch::is_scan_flop {master} {
  return [regexp {^SDF[HL]x} [$master getName]]
}

proc scan_stitch::is_register {master} {
  return [regexp {^(SDF[HL]|DFF|DLL|DHL)} [$master getName]]
}

proc scan_stitch::clock_pin {inst} {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    return [$inst findITerm CLK]
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [regexp -nocase {clk} $name] && $name ne "scan_clk"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc scan_stitch::port_center {name} {
  variable block
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_stitch::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

# A clock net is traced back through buffers, clock gates (CLK pin only) and the
# clock multiplexer's gates to the ports that reach it. The test ports are dropped,
# so each functional tree is named by its own clock port.
proc scan_stitch::clock_root {net} {
  variable net_root
  variable test_ports
  if {[info exists net_root($net)]} {
    return $net_root($net)
  }
  set net_root($net) ""
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $test_ports} {
      lappend roots [$bterm getName]
    }
  }
  set source [driver $net]
  if {$source ne ""} {
    set inst   [$source getInst]
    set master [$inst getMaster]
    set name   [$master getName]
    if {[string match ICG* $name]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[is_register $master] || [$master isBlock]} {
      error "scan_stitch: clock net [$net getName] is driven by register [$inst getName]"
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    foreach iterm $inputs {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL"} {
        lappend roots {*}[clock_root $input_net]
      }
    }
  }
  set net_root($net) [lsort -unique $roots]
  return $net_root($net)
}

# A block whose clock pins reach different ports belongs to no single tree
proc scan_stitch::instance_tree {inst} {
  set roots {}
  foreach pin [clock_pin $inst] {
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend roots {*}[clock_root [$pin getNet]]
    }
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    return ""
  }
  return [lindex $roots 0]
}

# ----------------------------------------------------------------------------
# Crossing receivers
# ----------------------------------------------------------------------------

# Returns the clock trees of the registers that feed a net through logic. A flop
# whose D input is fed from another tree is the first stage of a synchronizer (or
# a qualified receiver), and no chain may end on it.
proc scan_stitch::source_trees {net} {
  variable net_trees
  if {[info exists net_trees($net)]} {
    return $net_trees($net)
  }
  set net_trees($net) {}
  set trees {}
  set source [driver $net]
  if {$source ne ""} {
    set inst   [$source getInst]
    set master [$inst getMaster]
    if {[is_register $master] || [$master isBlock]} {
      set tree [instance_tree $inst]
      if {$tree ne ""} {
        lappend trees $tree
      }
    } elseif {![string match ICG* [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend trees {*}[source_trees [$iterm getNet]]
        }
      }
    }
  }
  set net_trees($net) [lsort -unique $trees]
  return $net_trees($net)
}

# The flop that a synchronizer's first stage feeds, directly or through one
# buffer or inverter, when there is exactly one
proc scan_stitch::next_stage {flop} {
  variable flop_tree
  set targets {}
  set nets [list [[$flop findITerm QN] getNet]]
  foreach iterm [[lindex $nets 0] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [info exists flop_tree($inst)]
          && $flop_tree($inst) eq $flop_tree($flop) && $inst ne $flop} {
        lappend targets $inst
      }
    }
  }
  set targets [lsort -unique $targets]
  if {[llength $targets] == 1} {
    return [lindex $targets 0]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------

# Serpentine through horizontal bands. The band height sqrt(3 A / n) balances
# the runs along a band against the steps across it.
proc scan_stitch::serpentine {items area} {
  set count [llength $items]
  if {$count == 0} {
    return {}
  }
  set band [expr {max(1, int(sqrt(3.0 * $area / $count)))}]
  set keyed {}
  foreach item $items {
    lassign [lindex $item 1] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Cut a list of items into pieces of nearly equal flop count
proc scan_stitch::cut {items pieces} {
  set total 0
  foreach item $items {
    incr total [llength [lindex $item 0]]
  }
  set chains {}
  set current {}
  set filled 0
  set index 1
  foreach item $items {
    lappend current $item
    incr filled [llength [lindex $item 0]]
    if {$index < $pieces && $filled >= round(double($total) * $index / $pieces)} {
      lappend chains $current
      set current {}
      incr index
    }
  }
  lappend chains $current
  return $chains
}

# ----------------------------------------------------------------------------
# Stitching procedures
# ----------------------------------------------------------------------------

proc scan_stitch::output_net {iterm name} {
  variable block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc scan_stitch::connect_input {iterm net old_nets_var} {
  upvar $old_nets_var old_nets
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    # The tie nets of unstitched scan inputs are kept from repair by dont_touch
    if {[$old isDoNotTouch]} {
      set source [driver $old]
      if {$source eq "" || ![regexp {^TIE} [[[$source getInst] getMaster] getName]]} {
        error "scan_stitch: [[$iterm getInst] getName]/SI is on dont_touch net [$old getName]"
      }
      $old setDoNotTouch 0
    }
    $iterm disconnect
    lappend old_nets $old
  }
  $iterm connect $net
}

# The net that a chain starts on: the output of the port's input buffer. The flow
# buffers only ports with loads, and a scan input has none before stitching, so a
# buffer is added beside the port where the flow left none.
proc scan_stitch::port_input {port_name} {
  variable block
  variable buffer_master
  set port_net [[$block findBTerm $port_name] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out ne "NULL"} {
        return $out
      }
    }
  }
  set suffix [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$suffix"]
  lassign [port_center $port_name] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_in_net_$suffix"]
  [$buffer findITerm Y] connect $net
  return $net
}

# Drive an output port from a net. A port buffer from the flow is kept and
# rewired, otherwise a buffer is added. The port's tie-off is removed.
proc scan_stitch::drive_port {port_name net near old_nets_var} {
  variable block
  variable buffer_master
  upvar $old_nets_var old_nets
  set bterm    [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set source   [driver $port_net]
  if {$source ne ""} {
    set inst [$source getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^BUF} $name] && [llength [$port_net getITerms]] == 1} {
      set input [$inst findITerm A]
      set tie   [driver [$input getNet]]
      if {$tie eq "" || ![regexp {^TIE} [[[$tie getInst] getMaster] getName]]} {
        error "scan_stitch: $port_name is driven by [$inst getName], which is not tied off"
      }
      connect_input $input $net old_nets
      return
    }
    if {![regexp {^TIE} $name]} {
      error "scan_stitch: $port_name is driven by [$inst getName], not a tie cell"
    }
    $source disconnect
    odb::dbInst_destroy $inst
  }
  if {[llength [$port_net getBTerms]] > 1} {
    $bterm disconnect
    set port_net [odb::dbNet_create $block "scan_port_net_[string map {[ _ ] {}} $port_name]"]
    $bterm connect $port_net
  }
  if {[llength [$port_net getITerms]] > 0} {
    error "scan_stitch: $port_name has loads besides the port"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_[string map {[ _ ] {}} $port_name]"]
  lassign [center $near] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

proc scan_stitch::run {} {
  variable block
  variable flop_tree
  variable flop_edge
  variable max_length
  variable buffer_master

  set block [ord::get_db_block]
  set db    [ord::get_db]

  # Scan flops and their trees
  set flops {}
  set vt_count [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_scan_flop $master]} {
      continue
    }
    set tree [instance_tree $inst]
    if {$tree eq ""} {
      error "scan_stitch: no single clock port reaches [$inst getName]"
    }
    set flop_tree($inst) $tree
    set flop_edge($inst) [expr {[string match SDFL* [$master getName]] ? "fall" : "rise"}]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr vt_count $vt
    lappend flops $inst
  }
  if {[llength $flops] == 0} {
    error "scan_stitch: no scan flops"
  }
  set vt [lindex [lsort -integer -decreasing -stride 2 -index 1 $vt_count] 0]
  set latch_master  [$db findMaster DLLx1_ASAP7_75t_$vt]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt]
  if {$latch_master eq "NULL" || $buffer_master eq "NULL"} {
    error "scan_stitch: no DLLx1 or BUFx2 in flavor $vt"
  }

  # Scan ports
  set scan_ports [dict create]
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> kind index]} {
      dict set scan_ports $index $kind 1
    }
  }
  set indices [lsort -integer [dict keys $scan_ports]]
  foreach index $indices {
    if {[dict size [dict get $scan_ports $index]] != 2} {
      error "scan_stitch: scan_in\[$index\] and scan_out\[$index\] must both exist"
    }
  }

  set old_nets {}
  set report_rows {}

  # Chains through hardened blocks
  # A block's scan_in pin already hangs on a top port through the RTL. Its
  # scan_out pin is joined to the scan_out port of the same index.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> pin_index]} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set source [driver $net]
        if {$source eq "" || ![regexp {^BUF} [[[$source getInst] getMaster] getName]]} {
          break
        }
        set net [[[$source getInst] findITerm A] getNet]
      }
      set port ""
      if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
          regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port
        }
      }
      if {$port eq ""} {
        error "scan_stitch: [$inst getName]/scan_in\[$pin_index\] reaches no scan_in port"
      }
      set out_pin [$inst findITerm "scan_out\[$pin_index\]"]
      set out_net [output_net $out_pin "scan_block_net_${port}"]
      set net [[$block findBTerm "scan_out\[$port\]"] getNet]
      set source [driver $net]
      while {$source ne "" && [regexp {^BUF} [[[$source getInst] getMaster] getName]]} {
        set source [driver [[[$source getInst] findITerm A] getNet]]
      }
      if {$source eq "" || [$source getInst] ne $inst} {
        drive_port "scan_out\[$port\]" $out_net $inst old_nets
      }
      dict unset scan_ports $port
      lappend report_rows [list $port "block [[$inst getMaster] getName]" - 0 \
        "[$inst getName]/scan_in\[$pin_index\]" "[$inst getName]/scan_out\[$pin_index\]" - -]
    }
  }
  set indices [lsort -integer [dict keys $scan_ports]]
  set chain_count [llength $indices]
  if {$chain_count == 0} {
    error "scan_stitch: no scan ports left for [llength $flops] flops"
  }

  # Flops per tree
  set tree_flops [dict create]
  foreach flop $flops {
    dict lappend tree_flops $flop_tree($flop) $flop
  }

  # Receivers and synchronizer pairs
  set receiver [dict create]
  foreach flop $flops {
    set d_net [[$flop findITerm D] getNet]
    if {$d_net eq "NULL"} {
      continue
    }
    foreach tree [source_trees $d_net] {
      if {$tree ne $flop_tree($flop)} {
        dict set receiver $flop 1
      }
    }
  }
  set next_of      [dict create]
  set second_stage [dict create]
  foreach flop $flops {
    if {[dict exists $receiver $flop]} {
      set next [next_stage $flop]
      if {$next ne "" && ![dict exists $receiver $next] && ![dict exists $second_stage $next]} {
        dict set next_of $flop $next
        dict set second_stage $next 1
      }
    }
  }
  set items_by_tree [dict create]
  dict for {tree members} $tree_flops {
    set items {}
    foreach flop $members {
      if {[dict exists $second_stage $flop]} {
        continue
      }
      set group [list $flop]
      if {[dict exists $next_of $flop]} {
        lappend group [dict get $next_of $flop]
      }
      lappend items [list $group [center $flop]]
    }
    dict set items_by_tree $tree $items
  }

  # Chains per tree
  # Trees are grouped only when there are fewer chains than trees. Each group gets
  # chains so that the longest chain is as short as possible.
  set groups {}
  dict for {tree members} $tree_flops {
    lappend groups [list [list $tree] [llength $members]]
  }
  while {[llength $groups] > $chain_count} {
    set groups [lsort -integer -index 1 $groups]
    lassign [lindex $groups 0] trees_a count_a
    lassign [lindex $groups 1] trees_b count_b
    set groups [lreplace $groups 0 1 [list [concat $trees_b $trees_a] [expr {$count_a + $count_b}]]]
  }
  set shares {}
  foreach group $groups {
    lappend shares 1
  }
  for {set spare [expr {$chain_count - [llength $groups]}]} {$spare > 0} {incr spare -1} {
    set worst 0
    for {set index 1} {$index < [llength $groups]} {incr index} {
      set load  [expr {double([lindex $groups $index 1]) / [lindex $shares $index]}]
      set worst_load [expr {double([lindex $groups $worst 1]) / [lindex $shares $worst]}]
      if {$load > $worst_load} {
        set worst $index
      }
    }
    lset shares $worst [expr {[lindex $shares $worst] + 1}]
  }

  # Die area for the band height
  set die  [$block getDieArea]
  set area [expr {double([$die dx]) * [$die dy]}]

  # Order and cut
  set chains {}
  foreach group $groups share $shares {
    set items {}
    set leading  {}
    set trailing {}
    foreach tree [lindex $group 0] {
      set falling 0
      foreach flop [dict get $tree_flops $tree] {
        incr falling [expr {$flop_edge($flop) eq "fall"}]
      }
      if {$falling > 0} {
        lappend leading $tree
      } else {
        lappend trailing $tree
      }
    }
    foreach tree [concat $leading $trailing] {
      set tree_area [expr {$area * [llength [dict get $tree_flops $tree]] / [llength $flops]}]
      lappend items {*}[serpentine [dict get $items_by_tree $tree] $tree_area]
    }
    lappend chains {*}[cut $items $share]
  }

  # Start each chain near its scan_in port and settle its order. A chain that
  # spans trees keeps its tree order.
  set stitched {}
  foreach chain $chains port $indices {
    lassign [port_center "scan_in\[$port\]"] port_x port_y
    lassign [lindex $chain 0 1] first_x first_y
    lassign [lindex $chain end 1] last_x last_y
    set first_tree $flop_tree([lindex $chain 0 0 0])
    set last_tree  $flop_tree([lindex $chain end 0 0])
    if {$first_tree eq $last_tree
        && abs($last_x - $port_x) + abs($last_y - $port_y) < abs($first_x - $port_x) + abs($first_y - $port_y)} {
      set chain [lreverse $chain]
    }
    set order {}
    foreach item $chain {
      lappend order {*}[lindex $item 0]
    }

    # Falling-edge flops lead each tree's segment, so every flop adds one shift
    # cycle. Only the chain's first segment may hold them.
    set segments {}
    set segment {}
    foreach flop $order {
      if {[llength $segment] > 0 && $flop_tree([lindex $segment end]) ne $flop_tree($flop)} {
        lappend segments $segment
        set segment {}
      }
      lappend segment $flop
    }
    lappend segments $segment
    set order {}
    set segment_index 0
    foreach segment $segments {
      set falling {}
      set rising  {}
      foreach flop $segment {
        if {$flop_edge($flop) eq "fall"} {
          lappend falling $flop
        } else {
          lappend rising $flop
        }
      }
      if {$segment_index > 0 && [llength $falling] > 0} {
        error "scan_stitch: falling-edge flops after a lockup latch in chain $port"
      }
      lappend order {*}$falling {*}$rising
      incr segment_index
    }

    # A chain never ends on a receiver
    if {[dict exists $receiver [lindex $order end]]} {
      set moved ""
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        set flop [lindex $order $index]
        if {![dict exists $receiver $flop] && ![dict exists $second_stage $flop]
            && $flop_edge($flop) eq "rise" && $flop_tree($flop) eq $flop_tree([lindex $order end])} {
          set moved $flop
          break
        }
      }
      if {$moved eq ""} {
        error "scan_stitch: chain $port can only end on a receiver"
      }
      set order [lreplace $order $index $index]
      lappend order $moved
    }
    lappend stitched [list $port $order]
  }

  foreach entry $stitched {
    lassign $entry port order
    if {[llength $order] > $max_length} {
      error "scan_stitch: chain $port holds [llength $order] flops, more than $max_length"
    }
  }

  # Stitch
  set latch_total 0
  foreach entry $stitched {
    lassign $entry port order
    set net [port_input "scan_in\[$port\]"]
    set previous ""
    set latches 0
    set trees {}
    foreach flop $order {
      if {$previous ne "" && $flop_tree($previous) ne $flop_tree($flop)} {
        # Lockup latch on the launching tree, open while its clock is low
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${port}_$latches"]
        lassign [center $previous] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block "scan_lockup_net_${port}_$latches"]
        [$latch findITerm Q] connect $net
        incr latches
      }
      if {$flop_tree($flop) ni $trees} {
        lappend trees $flop_tree($flop)
      }
      connect_input [$flop findITerm SI] $net old_nets
      set net [output_net [$flop findITerm QN] "scan_net_[$flop getId]"]
      set previous $flop
    }
    drive_port "scan_out\[$port\]" $net $previous old_nets
    incr latch_total $latches
    set length [llength $order]
    set wire 0
    set points [list [port_center "scan_in\[$port\]"]]
    foreach flop $order {
      lappend points [center $flop]
    }
    lappend points [port_center "scan_out\[$port\]"]
    for {set index 1} {$index < [llength $points]} {incr index} {
      lassign [lindex $points [expr {$index - 1}]] x0 y0
      lassign [lindex $points $index] x1 y1
      incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set wire [expr {round(double($wire) / [$block getDbUnitsPerMicron])}]
    lappend report_rows [list $port [join $trees +] $length $latches \
      [[lindex $order 0] getName] [[lindex $order end] getName] \
      [expr {$length % 2 ? "inverted" : "true"}] $wire]
  }

  # Spent ties
  set removed 0
  foreach net [lsort -unique $old_nets] {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      $net setDoNotTouch 0
      foreach tie $ties {
        odb::dbInst_destroy $tie
        incr removed
      }
      odb::dbNet_destroy $net
    }
  }

  # Report
  set path "$::env(REPORTS_DIR)/scan_chains.txt"
  set file [open $path w]
  puts $file "# Scan chains of [$block getName]"
  puts $file "# parity: inverted when scan_out is the complement of the bit shifted in"
  puts $file [format "%-6s %-24s %7s %8s %-9s %8s  %s" chain tree length latches parity wire_um "first flop / last flop"]
  foreach row [lsort -integer -index 0 $report_rows] {
    lassign $row port tree length latches first last parity wire
    puts $file [format "%-6s %-24s %7s %8s %-9s %8s  %s" $port $tree $length $latches $parity $wire $first]
    puts $file [format "%-6s %-24s %7s %8s %-9s %8s  %s" "" "" "" "" "" "" $last]
  }
  puts $file ""
  puts $file "# receivers of another tree, never last in a chain"
  foreach flop [lsort [lmap flop [dict keys $receiver] {$flop getName}]] {
    puts $file "receiver $flop"
  }
  puts $file ""
  puts $file "# order, from scan_in to scan_out"
  foreach entry $stitched {
    lassign $entry port order
    foreach flop $order {
      puts $file "$port [$flop getName]"
    }
  }
  close $file

  puts "scan_stitch: [llength $flops] flops in $chain_count chains, $latch_total lockup latches,\
    [dict size $receiver] receivers, [dict size $next_of] synchronizer pairs, $removed ties removed"
  foreach row [lsort -integer -index 0 $report_rows] {
    puts "scan_stitch: chain [lindex $row 0] [lindex $row 1] length [lindex $row 2] parity [lindex $row 6]"
  }
}

scan_stitch::run
