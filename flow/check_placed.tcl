# ============================================================================
# check_placed.tcl
# Constraints, placement and supply checks on a database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set failures 0

proc check_result {item passed detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

# Lines of captured tool output that carry a message of the given level
proc message_lines {text level} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp "^\\\[$level " $line]} {
      lappend found $line
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Tool output is captured in procedures of its own, so its status variables are global.
# Every warning while reading is an error here, since OpenSTA only warns when a
# get_ports, get_pins or get_cells matches nothing and then drops the constraint.
with_output_to_variable sdc_text {
  set ::sdc_status [catch {read_sdc $::env(CHECK_SDC)} ::sdc_error]
}
puts -nonewline $sdc_text
set warnings [message_lines $sdc_text WARNING]
if {$::sdc_status} {
  lappend warnings $::sdc_error
}
check_result "constraints read" [expr {[llength $warnings] == 0}] \
  "[llength $warnings] warnings from [file tail $::env(CHECK_SDC)][expr {[llength $warnings] ? ": [lindex $warnings 0]" : ""}]"

source $::env(SET_RC_TCL)
estimate_parasitics -placement

# Unconstrained endpoints, missing clocks and loops
# check_setup prints nothing when all is well. It lists a forwarded clock's output port
# as an unconstrained endpoint, although the port is the clock's source and its data
# is timed against it, so such ports are taken out of its lists.
set forwarded {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      lappend forwarded [get_full_name $source]
    }
  }
}
with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
    -generated_clocks
}
puts -nonewline $setup_text
set setup_problems {}
set headings [dict create]
set heading ""
foreach line [split $setup_text "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![string match " *" $line]} {
    set heading $line
    dict set headings $heading 0
  } else {
    dict incr headings $heading
    if {[lsearch -exact $forwarded [string trim $line]] < 0} {
      lappend setup_problems "$heading [string trim $line]"
    }
  }
}
# A heading without a list is a problem of its own
dict for {heading items} $headings {
  if {$items == 0} {
    lappend setup_problems $heading
  }
}
check_result "check_setup" [expr {[llength $setup_problems] == 0}] \
  "[llength $setup_problems] problems[expr {[llength $setup_problems] ? ": [lindex $setup_problems 0]" : ""}]"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Standard cells are only globally placed here. They are legalized in this session
# alone, so that check_placement judges the rows, the fixed cells and the macros as the
# flow's own detailed placement will meet them.
set block [ord::get_db_block]
with_output_to_variable placement_text {
  set ::placement_status [catch {
    detailed_placement
    check_placement -verbose
  } ::placement_error]
}
puts -nonewline $placement_text
check_result "placement" [expr {!$::placement_status}] \
  [expr {$::placement_status ? $::placement_error : "[llength [$block getInsts]] instances legal"}]

set macros 0
set outside {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
check_result "macros" [expr {[llength $outside] == 0}] \
  "$macros macros[expr {[llength $outside] ? ", not fixed inside the core: [lrange $outside 0 2]" : ""}]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Cells added by placement repair get their supplies only from the stored global
# connections, which the flow applies at the end. They are applied here first, so a
# pin that no rule reaches is what remains.
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check_result "supply pins" [expr {[llength $unconnected] == 0}] \
  "[llength $unconnected] unconnected[expr {[llength $unconnected] ? ": [lrange $unconnected 0 2]" : ""}]"

foreach ::grid_net {VDD VSS} {
  with_output_to_variable grid_text {
    set ::grid_status [catch {check_power_grid -net $::grid_net} ::grid_error]
  }
  puts -nonewline $grid_text
  set grid_warnings [message_lines $grid_text WARNING]
  if {$::grid_status} {
    lappend grid_warnings $::grid_error
  }
  check_result "supply $::grid_net" [expr {[llength $grid_warnings] == 0}] \
    "[llength $grid_warnings] problems[expr {[llength $grid_warnings] ? ": [lindex $grid_warnings 0]" : ""}]"
}

if {$failures} {
  puts "check_placed: FAILED, $failures check(s)"
  exit 1
}
puts "check_placed: PASSED"
