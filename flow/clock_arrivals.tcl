# ============================================================================
# clock_arrivals.tcl
# Clock arrival of every core_clk register, clock gate and memory of a database
# ============================================================================

# One corner (CORNERS), the functional constraints read after the tree, propagated
# clocks and placement parasitics with clock wires on M5, as the flow balances them. Writes one line a clock pin to ARRIVALS_TSV:
# instance, master, arrival (ps, late, rising), x and y (um), the number of cells
# between the pin and the clock port, and those cells from the port on.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ARRIVALS_ODB)
# The platform's layer resistances first: set_wire_rc -layer takes them from there,
# and without them M5's came from the technology LEF and read the lanes' core_clk
# pins at 189 ps where the flow's own sessions read 361 ps
source $::env(SET_RC_TCL)
source [file join [file dirname [info script]] read_constraints.tcl]
read_constraints $::env(ARRIVALS_SDC)

set block [ord::get_db_block]
set out [open $::env(ARRIVALS_TSV) w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set lib_pin [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]]
    if {$lib_pin ne "" && [get_property [lindex $lib_pin 0] is_clock]} {
      set clock_pin $iterm
      break
    }
  }
  if {$clock_pin eq "" || [$master getName] eq "bf_lane"} {
    continue
  }
  set pin [get_pins [$clock_pin getName]]
  if {[lsearch [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} {
    continue
  }
  set chain {}
  set net [$clock_pin getNet]
  while {$net ne "NULL" && [llength $chain] < 60} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    lappend chain [$cell getName]
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  lassign [$inst getLocation] x y
  puts $out [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%d\t%s" [$inst getName] [$master getName] \
    [get_property $pin arrival_max_rise] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [llength $chain] [join [lreverse $chain] ","]]
  incr count
}
close $out
if {$count == 0} {
  error "clock_arrivals: no core_clk clock pin in $::env(ARRIVALS_ODB)"
}
puts "clock_arrivals: $count clock pins written to $::env(ARRIVALS_TSV)"
