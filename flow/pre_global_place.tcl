# ============================================================================
# pre_global_place.tcl
# Forwarded clock net kept out of repair
# ============================================================================

# tx_fclk carries a generated clock on its output port. Timing-driven placement lost
# that path while rebuffering the port net (RSZ-2006) and then crashed the timer, so
# the net stays as synthesized, driven by the divider's output flop.
[[[ord::get_db_block] findBTerm tx_fclk] getNet] setDoNotTouch 1
