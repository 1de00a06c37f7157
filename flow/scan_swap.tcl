# ============================================================================
# scan_swap.tcl
# Replace plain flops by their scan twins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable and a tie for the scan inputs
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: port scan_en drives no net"
}
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin    [lindex $::env(TIELO_CELL_AND_PORT) 1]

# Flops to swap
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFFHQN|DFFLQN)(x[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind drive vt]} {
    lappend flops [list [$inst getName] $kind $drive $vt]
  }
}
set flops [lsort -dictionary -index 0 $flops]

# Swap, keeping name, nets and orientation
# The scan inputs share one tie per 16 flops until the chains are stitched. The tie nets
# are left untouched by repair, which would otherwise buffer every one of them.
set twin [dict create DFFHQN SDFH DFFLQN SDFL]
set count 0
set tie_nets {}
foreach flop $flops {
  lassign $flop name kind drive vt
  if {$count % 16 == 0} {
    set tie_net  [odb::dbNet_create $block "scan_tie_net_[expr {$count / 16}]"]
    set tie_inst [odb::dbInst_create $block $tie_master "scan_tie_[expr {$count / 16}]"]
    [$tie_inst findITerm $tie_pin] connect $tie_net
    lappend tie_nets $tie_net
  }
  set inst [$block findInst $name]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set master [$db findMaster "[dict get $twin $kind]${drive}_ASAP7_75t_${vt}"]
  if {$master eq "NULL"} {
    error "scan_swap: no scan twin for [[$inst getMaster] getName]"
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $tie_net
  incr count
}

foreach tie_net $tie_nets {
  $tie_net setDoNotTouch 1
}
puts "scan_swap: $count flops replaced by scan flops, [expr {($count + 15) / 16}] scan ties"

# Test controls as ordinary nets
# Repair leaves nets under case analysis unbuffered, so scan_en would reach every scan
# flop from the port alone, and test_mode every clock multiplexer. The flow's copy of
# the constraints drops the case analysis here; sign-off reads the committed modes.
unset_case_analysis [get_ports {scan_en test_mode}]
