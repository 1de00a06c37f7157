# ============================================================================
# scan_select.tcl
# Scan enables and scan port reach in functional mode
# ============================================================================

# Libraries and netlist
# The kit's files give thousands of warnings on timing groups of output pins
suppress_msg 1212
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_LEVEL)

# Every cell must have a view, except the kit's physical cells, because a black
# box would hide its pins from the walks below
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_lib_cells -quiet -of_objects $cell] eq ""
      && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
    lappend black_boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $black_boxes] > 0} {
  error "scan_select: [llength $black_boxes] cells without a Liberty view, first [lindex $black_boxes 0]"
}

# Functional constraints, with their case analysis
read_sdc $::env(CHECK_SDC)
set lane_level [expr {$::env(CHECK_LEVEL) eq "bf_lane"}]
puts "scan_en at [sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]]"

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc is_scan_flop {cell} {
  return [regexp {^SDF[HL]} [get_property $cell ref_name]]
}

proc is_lane {cell} {
  return [expr {[get_property $cell ref_name] eq "bf_lane"}]
}

proc is_repeater {cell} {
  set library_cell [get_lib_cells -quiet -of_objects $cell]
  return [expr {$library_cell ne "" && ([$library_cell is_buffer] || [$library_cell is_inverter])}]
}

proc cell_pins {cell direction} {
  return [get_pins -quiet -of_objects $cell -filter "direction == $direction"]
}

# OpenSTA's get_nets and get_ports take no -of_objects with ports or nets, so
# nets and pins are walked through its own objects
proc port_net {port} {
  set term [[sta::get_port_pin $port] term]
  if {$term eq "NULL" || [$term net] eq "NULL"} {
    return ""
  }
  return [$term net]
}

proc pin_net {pin} {
  set net [$pin net]
  return [expr {$net eq "NULL" ? "" : $net}]
}

# Leaf pins and port pins of a net, as drivers or loads
proc net_pins {net role} {
  set found {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_hierarchical] && [$pin is_$role]} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

# Output pin functions of "0" or "1" mark tie cells
proc is_tie {pin} {
  set port [$pin liberty_port]
  return [expr {$port ne "NULL" && [$port function] in {0 1}}]
}

proc pin_text {pin} {
  return "[get_full_name $pin] ([get_property [$pin instance] ref_name])"
}

# ----------------------------------------------------------------------------
# Scan enables
# ----------------------------------------------------------------------------

set flops {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" *] {
  if {[is_scan_flop $cell]} {
    lappend flops $cell
  }
}
set enable_zero 0
set enable_other 0
foreach flop $flops {
  set pin [$flop find_pin SE]
  set value [expr {$pin eq "NULL" ? "none" : [sta::pin_sim_logic_value $pin]}]
  if {$value eq "0"} {
    incr enable_zero
  } else {
    if {$enable_other < 50} {
      puts "enable not at 0: [get_full_name $flop]/SE ([get_property $flop ref_name]) at $value"
    }
    incr enable_other
  }
}
puts "FIGURE scan_flops [llength $flops] flops"
puts "FIGURE scan_enable_zero $enable_zero pins"
puts "FIGURE scan_enable_not_zero $enable_other pins"

# The lanes' own flops are checked in the lane, given scan_en at 0 on its pin
if {!$lane_level} {
  set lane_zero 0
  set lane_other 0
  foreach lane [get_cells -quiet -hierarchical -filter "ref_name == bf_lane" *] {
    set pin [$lane find_pin scan_en]
    set value [expr {$pin eq "NULL" ? "none" : [sta::pin_sim_logic_value $pin]}]
    if {$value eq "0"} {
      incr lane_zero
    } else {
      puts "enable not at 0: [get_full_name $lane]/scan_en at $value"
      incr lane_other
    }
  }
  puts "FIGURE lane_scan_enable_zero $lane_zero pins"
  puts "FIGURE lane_scan_enable_not_zero $lane_other pins"
}

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------

# Loads of each scan_in port through buffers and inverters. A scan input (SI) of a
# scan flop or a lane's scan_in pin ends the walk, and any other load offends.
set in_ports [get_ports -quiet {scan_in[*]}]
set offending 0
set select_loads 0
set lane_loads 0
set repeaters 0
foreach port $in_ports {
  set ends {}
  set pending [list [port_net $port]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [net_pins $net load] {
      if {[$pin is_top_level_port]} {
        puts "offending load of [get_full_name $port]: port [get_full_name $pin]"
        incr offending
        continue
      }
      set cell [$pin instance]
      set name [$pin port_name]
      if {[is_scan_flop $cell] && $name eq "SI"} {
        incr select_loads
        lappend ends [get_full_name $pin]
      } elseif {!$lane_level && [is_lane $cell] && [regexp {^scan_in\[\d+\]$} $name]} {
        incr lane_loads
        lappend ends [get_full_name $pin]
      } elseif {[is_repeater $cell]} {
        incr repeaters
        foreach output [cell_pins $cell output] {
          lappend pending [pin_net $output]
        }
      } else {
        puts "offending load of [get_full_name $port]: [pin_text $pin]"
        incr offending
      }
    }
  }
  puts "[get_full_name $port] to [llength $ends] scan inputs: [join [lrange $ends 0 3] {, }]"
}
puts "scan_in loads: $select_loads SI pins, $lane_loads lane pins, through $repeaters buffers and inverters"
puts "FIGURE scan_in_ports [llength $in_ports] ports"
puts "FIGURE scan_in_select_loads $select_loads pins"
if {!$lane_level} {
  puts "FIGURE scan_in_lane_loads $lane_loads pins"
}
puts "FIGURE scan_in_offending_loads $offending pins"

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# Source of a net back through buffers and inverters, as {kind text}
proc source_of {net depth} {
  if {$net eq ""} {
    return [list undriven "no net"]
  }
  if {$depth > 100} {
    return [list other "a loop of buffers at [get_full_name $net]"]
  }
  set drivers [net_pins $net driver]
  if {[llength $drivers] != 1} {
    return [list other "[llength $drivers] drivers on [get_full_name $net]"]
  }
  set driver [lindex $drivers 0]
  if {[$driver is_top_level_port]} {
    return [list other "input port [get_full_name $driver]"]
  }
  set cell [$driver instance]
  set name [$driver port_name]
  if {[is_scan_flop $cell] && $name in {Q QN}} {
    return [list flop [pin_text $driver] $driver]
  }
  if {[is_lane $cell] && [regexp {^scan_out\[\d+\]$} $name]} {
    return [list lane [get_full_name $driver]]
  }
  if {[is_tie $driver]} {
    return [list tied [pin_text $driver]]
  }
  set inputs [cell_pins $cell input]
  if {[is_repeater $cell] && [llength $inputs] == 1} {
    lassign [source_of [pin_net [lindex $inputs 0]] [expr {$depth + 1}]] kind text flop_pin
    return [list $kind "$text, [get_property $cell ref_name]" $flop_pin]
  }
  return [list other [pin_text $driver]]
}

# Scan inputs reached from a flop's output through buffers and inverters: a
# scan_out port's flop ends its chain only if it feeds none
proc chain_loads {net depth} {
  set found {}
  if {$net eq "" || $depth > 100} {
    return $found
  }
  foreach pin [net_pins $net load] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [$pin instance]
    set name [$pin port_name]
    if {([is_scan_flop $cell] && $name eq "SI") || ([is_lane $cell] && [regexp {^scan_in\[\d+\]$} $name])} {
      lappend found [get_full_name $pin]
    } elseif {[is_repeater $cell]} {
      foreach output [cell_pins $cell output] {
        lappend found {*}[chain_loads [pin_net $output] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set out_ports [get_ports -quiet {scan_out[*]}]
set sources [dict create flop 0 lane 0 tied 0 other 0 undriven 0]
set mid_chain 0
foreach port $out_ports {
  lassign [source_of [port_net $port] 0] kind text flop_pin
  dict incr sources $kind
  puts "[get_full_name $port] from $kind: $text"
  if {$kind eq "flop"} {
    set loads [chain_loads [pin_net $flop_pin] 0]
    if {[llength $loads] > 0} {
      puts "scan_out not at a chain end: [get_full_name $port] from [pin_text $flop_pin], which feeds [join [lrange $loads 0 3] {, }]"
      incr mid_chain
    }
  }
}
puts "FIGURE scan_out_ports [llength $out_ports] ports"
puts "FIGURE scan_out_flop [dict get $sources flop] ports"
if {!$lane_level} {
  puts "FIGURE scan_out_lane [dict get $sources lane] ports"
}
puts "FIGURE scan_out_tied [dict get $sources tied] ports"
puts "FIGURE scan_out_other [expr {[dict get $sources other] + [dict get $sources undriven]}] ports"
puts "FIGURE scan_out_mid_chain $mid_chain ports"
