# ============================================================================
# top_pre_global_route.tcl
# Top hook before global routing: clock nets on the upper layers
# ============================================================================

# The clock trees are built and balanced on an estimate of clock wires on M5
# (set_wire_rc -clock -layer M5 in pre_cts.tcl and read_constraints.tcl). Left to
# the router, their wires may run on M2 to M4, whose resistance is up to 2.4
# times M5's: on the tree of run top-grt-18's placement, the platform's own
# clock estimate (51 ohm/um against M5's 19) put the lanes' core_clk pins at
# 464 ps from the port against 189 ps. Clock nets are routed from
# MIN_CLOCK_ROUTING_LAYER up, so that the routed tree is the one that was
# balanced.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "top_pre_global_route: clock nets on $::env(MIN_CLOCK_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
