# ============================================================================
# pre_global_route.tcl
# Global routing capacity by layer
# ============================================================================

# The platform reserves a quarter of every layer for detailed routing. The lane's
# buffer rows overflowed M2 and M4 with that reserve (run lane-grt-10), so above M2 a
# smaller share is kept back. M2 keeps more, since its pin access is the hardest.
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
