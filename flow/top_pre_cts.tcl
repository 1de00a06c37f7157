# ============================================================================
# top_pre_cts.tcl
# Top hook before the tree: shared script, lane clocks off
# ============================================================================

source [file join [file dirname [info script]] pre_cts.tcl]

# Lane clock pins off the tree
# The builder would put the lanes on a macro tree of their own and delay the
# register tree by the lanes' inner latency. core_trunk.tcl drives the pins from a
# balanced trunk in the corridor once the tree is built.
set ::lane_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "bf_lane"} {
    continue
  }
  set iterm [$inst findITerm core_clk]
  if {[$iterm getNet] eq "NULL"} {
    continue
  }
  lappend ::lane_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "top_pre_cts: [llength $::lane_clock_pins] lane clock pins taken off the tree"

# The registers' H-tree, and the builder's list of nets
source [file join [file dirname [info script]] register_tree.tcl]
