# ============================================================================
# top_post_cts.tcl
# Top hook after the tree: lane trunk, then shared script
# ============================================================================

# The register taps are matched to each other, then the trunk goes in, so that the
# shared script's matching of clock gates and the AXI clock sees the register tree
# at its final latency.
check_clock_nets_built
source [file join [file dirname [info script]] read_constraints.tcl]
read_constraints $::env(BF_SDC)
balance_register_taps
source [file join [file dirname [info script]] core_trunk.tcl]
source [file join [file dirname [info script]] post_cts.tcl]
