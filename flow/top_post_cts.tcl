# ============================================================================
# top_post_cts.tcl
# Top hook after the tree: lane trunk, then shared script
# ============================================================================

# The trunk goes in first, so that the shared script's matching of clock gates and
# the AXI clock sees the register tree at its final latency.
source [file join [file dirname [info script]] core_trunk.tcl]
source [file join [file dirname [info script]] post_cts.tcl]
